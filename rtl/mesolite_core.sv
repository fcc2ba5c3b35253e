// Datapath core from the ADDR stage to the result registers.
module mesolite_core
  import mesolite_pkg::*;
#(
  parameter int PATHS = 64
) (
  input  logic        clk,
  input  logic        rst_i,
  input  logic        scan_en,
  input  logic        hash_valid,
  input  hash_op_t    hash_op,
  input  logic        migrate_accept,
  output logic        hold,
  output logic        clear_done,
  output logic        rsp_valid,
  output logic [63:0] rsp_data,
  output logic        overflow_valid,
  output logic [10:0] overflow_set,
  output logic        walk_finished,
  output logic        mig_in_flight,
  output logic        walk_advance,
  output logic [11:0] walk_progress
);

  // CLEARING
  logic       clearing;
  logic [7:0] clear_row;

  mesolite_clear clear (
    .clk        (clk),
    .rst_i      (rst_i),
    .clearing   (clearing),
    .clear_row  (clear_row),
    .clear_done (clear_done)
  );

  // ADDR
  lane_op_t    addr_op;
  logic [47:0] addr_members;
  logic        advance;
  logic        takeover;
  logic [4:0]  lookup_entries_next;
  logic [2:0]  writers_ahead;
  logic        head_valid;
  logic [7:0]  head_row;
  logic        head_macro;
  logic [3:0]  head_waiting;

  mesolite_addr_stage addr_stage (
    .clk                 (clk),
    .rst_i               (rst_i),
    .scan_en             (scan_en),
    .clear_done          (clear_done),
    .hash_valid          (hash_valid),
    .hash_op             (hash_op),
    .lookup_entries_next (lookup_entries_next),
    .writers_ahead       (writers_ahead),
    .head_valid          (head_valid),
    .head_row            (head_row),
    .head_macro          (head_macro),
    .head_waiting        (head_waiting),
    .addr_op             (addr_op),
    .addr_members        (addr_members),
    .advance             (advance),
    .takeover            (takeover),
    .hold                (hold)
  );

  // LOOKUP-LANE ACCESS
  logic [7:0]      lookup_banks;
  logic [1:0][1:0] member_access;   // [table][macro]
  logic [1:0]      member_write;
  logic            reads_members;
  logic            member_command;

  assign reads_members = ((addr_op.kind == KIND_LOOKUP) | (addr_op.kind == KIND_CLOSE)) & ~addr_op.follows;
  assign member_command = (addr_op.kind == KIND_MEMBER_READ) | (addr_op.kind == KIND_MEMBER_WRITE);

  for (genvar k = 0; k < BANKS; k++) begin : bank_access
    assign lookup_banks[k] = advance & addr_op.reads_row & ~addr_op.follows & (addr_op.bucket[2:0] == 3'(k));
  end

  for (genvar t = 0; t < 2; t++) begin : table_access
    logic table_selected;

    assign table_selected = reads_members | (member_command & (addr_op.table_select == t[0]));
    assign member_write[t] = advance & (addr_op.kind == KIND_MEMBER_WRITE) & (addr_op.table_select == t[0]);

    for (genvar m = 0; m < 2; m++) begin : macro_access
      assign member_access[t][m] = advance & table_selected & (addr_op.bucket[0] == m[0]);
    end
  end

  // LOOKUP LANE BANK, SRAM AND READ
  lane_op_t bank_op;
  lane_op_t sram_op;
  lane_op_t read_op;

  always_ff @(posedge clk) begin
    bank_op <= addr_op;
    bank_op.valid <= advance & ~rst_i;
    sram_op <= bank_op;
    sram_op.valid <= bank_op.valid & ~rst_i;
    read_op <= sram_op;
    read_op.valid <= sram_op.valid & ~rst_i;
  end

  assign writers_ahead = {read_op.valid & read_op.may_write, sram_op.valid & sram_op.may_write, bank_op.valid & bank_op.may_write};

  // QUEUE BUSES
  logic [1:0][10:0]  bus_bucket;
  logic [1:0][255:0] bus_row;
  logic [7:0]        queue_banks;
  logic [7:0]        bank_busy;

  assign bank_busy = lookup_banks | queue_banks;

  // CURSOR
  match_op_t             match_op;
  logic [1:0][1:0][47:0] member_words;
  logic [2:0]            cursor_entries;
  logic [3:0]            cursor_valid;
  logic [3:0][10:0]      cursor_bucket;
  logic                  lookup_stamps;
  logic                  walk_epoch;
  logic [1:0][1:0]       fetch_read;
  logic [7:0]            fetch_row;
  logic                  issue;
  logic [10:0]           issue_bucket;
  logic [11:0]           issue_member;

  assign lookup_stamps = (bank_op.valid & bank_op.stamp) | (sram_op.valid & sram_op.stamp) | (read_op.valid & read_op.stamp) | (match_op.valid & match_op.stamp);

  mesolite_cursor cursor (
    .clk            (clk),
    .rst_i          (rst_i),
    .scan_en        (scan_en),
    .walk_accept    (migrate_accept),
    .start          (match_op.valid & (match_op.kind == KIND_MIGRATE)),
    .start_base     (match_op.bucket),
    .start_size     (match_op.size),
    .start_sel      (match_op.sel),
    .start_epoch    (match_op.epoch),
    .member_busy    (member_access),
    .member_words   (member_words),
    .bank_busy      (bank_busy),
    .takeover       (takeover),
    .takeover_lane  (addr_op.bucket[2:1]),
    .lookup_valid   (advance & addr_op.reads_row),
    .lookup_bucket  (addr_op.bucket),
    .cursor_entries (cursor_entries),
    .lane_ops       (cursor_valid),
    .lookup_stamps  (lookup_stamps),
    .head_valid     (head_valid),
    .head_row       (head_row),
    .head_macro     (head_macro),
    .head_waiting   (head_waiting),
    .walk_epoch     (walk_epoch),
    .fetch_read     (fetch_read),
    .fetch_row      (fetch_row),
    .issue          (issue),
    .issue_bucket   (issue_bucket),
    .issue_member   (issue_member),
    .walk_finished  (walk_finished),
    .walk_advance   (walk_advance),
    .walk_progress  (walk_progress)
  );

  // CURSOR LANE
  logic [255:0] cursor_copy;
  logic         cursor_changed;
  logic [255:0] cursor_row;

  mesolite_cursor_lane cursor_lane (
    .clk           (clk),
    .rst_i         (rst_i),
    .scan_en       (scan_en),
    .issue         (issue),
    .issue_bucket  (issue_bucket),
    .issue_member  (issue_member),
    .walk_epoch    (walk_epoch),
    .copy_row      (cursor_copy),
    .stage_valid   (cursor_valid),
    .stage_bucket  (cursor_bucket),
    .match_changed (cursor_changed),
    .match_row     (cursor_row)
  );

  // BANKS
  logic [BANKS-1:0][255:0] bank_rows;

  for (genvar k = 0; k < BANKS; k++) begin : bank
    mesolite_bank_channel channel (
      .clk         (clk),
      .rst_i       (rst_i),
      .scan_en     (scan_en),
      .clear       (clearing),
      .clear_row   (clear_row),
      .lookup_read (lookup_banks[k]),
      .lookup_row  (addr_op.bucket[10:3]),
      .queue_write (queue_banks[k]),
      .queue_row   (bus_bucket[k % 2][10:3]),
      .queue_data  (bus_row[k % 2]),
      .cursor_read (issue & (issue_bucket[2:0] == 3'(k))),
      .cursor_row  (issue_bucket[10:3]),
      .read_data   (bank_rows[k])
    );
  end

  // MEMBER TABLES
  for (genvar t = 0; t < 2; t++) begin : member_table
    mesolite_member_table table_macros (
      .clk           (clk),
      .rst_i         (rst_i),
      .scan_en       (scan_en),
      .clear         (clearing),
      .clear_row     (clear_row),
      .lookup_access (member_access[t]),
      .lookup_write  (member_write[t]),
      .lookup_row    (addr_op.bucket[10:3]),
      .write_members (addr_members),
      .cursor_read   (fetch_read[t]),
      .cursor_row    (fetch_row),
      .read_members  (member_words[t])
    );
  end

  // WRITE-BACK QUEUE
  // Busy ports: ADDR, then BANK, SRAM, READ and MATCH of each lane.
  logic                  match_changed;
  logic [255:0]          match_row;
  logic                  match_reads_row;
  logic [8:0]            busy_valid;
  logic [8:0][10:0]      busy_bucket;
  logic [1:0]            port_hit;
  logic [1:0][255:0]     port_row;

  assign match_reads_row = match_op.valid & match_op.reads_row;

  assign busy_valid = {cursor_valid,
                       match_reads_row,
                       read_op.valid & read_op.reads_row,
                       sram_op.valid & sram_op.reads_row,
                       bank_op.valid & bank_op.reads_row,
                       addr_op.valid & addr_op.reads_row};
  assign busy_bucket = {cursor_bucket,
                        match_op.bucket,
                        read_op.bucket,
                        sram_op.bucket,
                        bank_op.bucket,
                        addr_op.bucket};

  mesolite_writeback_queue queue (
    .clk                 (clk),
    .rst_i               (rst_i),
    .scan_en             (scan_en),
    .lookup_write        (match_changed),
    .lookup_bucket       (match_op.bucket),
    .lookup_row          (match_row),
    .cursor_write        (cursor_changed),
    .cursor_bucket       (cursor_bucket[3]),
    .cursor_row          (cursor_row),
    .busy_valid          (busy_valid),
    .busy_bucket         (busy_bucket),
    .lookup_banks        (lookup_banks),
    .port_bucket         ({cursor_bucket[1], sram_op.bucket}),
    .port_hit            (port_hit),
    .port_row            (port_row),
    .bus_bucket          (bus_bucket),
    .bus_row             (bus_row),
    .bus_banks           (queue_banks),
    .lookup_entries_next (lookup_entries_next),
    .cursor_entries      (cursor_entries)
  );

  // NEWEST COPY
  logic [255:0] lookup_copy;

  mesolite_newest_copy lookup_newest (
    .clk                  (clk),
    .scan_en              (scan_en),
    .rst_i                (rst_i),
    .sram_valid           (sram_op.valid & sram_op.reads_row),
    .sram_bucket          (sram_op.bucket),
    .lookup_read_valid    (read_op.valid & read_op.reads_row),
    .lookup_read_bucket   (read_op.bucket),
    .cursor_read_valid    (cursor_valid[2]),
    .cursor_read_bucket   (cursor_bucket[2]),
    .lookup_match_valid   (match_reads_row),
    .lookup_match_changed (match_changed),
    .lookup_match_bucket  (match_op.bucket),
    .lookup_match_row     (match_row),
    .cursor_match_valid   (cursor_valid[3]),
    .cursor_match_changed (cursor_changed),
    .cursor_match_bucket  (cursor_bucket[3]),
    .cursor_match_row     (cursor_row),
    .queue_hit            (port_hit[0]),
    .queue_row            (port_row[0]),
    .bank_rows            (bank_rows),
    .read_bank            (read_op.bucket[2:0]),
    .row                  (lookup_copy)
  );

  mesolite_newest_copy cursor_newest (
    .clk                  (clk),
    .scan_en              (scan_en),
    .rst_i                (rst_i),
    .sram_valid           (cursor_valid[1]),
    .sram_bucket          (cursor_bucket[1]),
    .lookup_read_valid    (read_op.valid & read_op.reads_row),
    .lookup_read_bucket   (read_op.bucket),
    .cursor_read_valid    (cursor_valid[2]),
    .cursor_read_bucket   (cursor_bucket[2]),
    .lookup_match_valid   (match_reads_row),
    .lookup_match_changed (match_changed),
    .lookup_match_bucket  (match_op.bucket),
    .lookup_match_row     (match_row),
    .cursor_match_valid   (cursor_valid[3]),
    .cursor_match_changed (cursor_changed),
    .cursor_match_bucket  (cursor_bucket[3]),
    .cursor_match_row     (cursor_row),
    .queue_hit            (port_hit[1]),
    .queue_row            (port_row[1]),
    .bank_rows            (bank_rows),
    .read_bank            (cursor_bucket[2][2:0]),
    .row                  (cursor_copy)
  );

  // MATCH
  mesolite_lookup_match lookup_match (
    .clk           (clk),
    .rst_i         (rst_i),
    .scan_en       (scan_en),
    .read_op       (read_op),
    .copy_row      (lookup_copy),
    .member_words  (member_words),
    .match_op      (match_op),
    .match_changed (match_changed),
    .match_row     (match_row)
  );

  // UPDATE AND OUT
  logic update_migrating;
  logic out_migrating;

  mesolite_update update (
    .clk              (clk),
    .rst_i            (rst_i),
    .match_op         (match_op),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .overflow_valid   (overflow_valid),
    .overflow_set     (overflow_set),
    .update_migrating (update_migrating),
    .out_migrating    (out_migrating)
  );

  assign mig_in_flight = (addr_op.valid & addr_op.migrating)
                       | (bank_op.valid & bank_op.migrating)
                       | (sram_op.valid & sram_op.migrating)
                       | (read_op.valid & read_op.migrating)
                       | (match_op.valid & match_op.migrating)
                       | update_migrating
                       | out_migrating;

endmodule
