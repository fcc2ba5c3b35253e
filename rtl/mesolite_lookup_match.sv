// Lookup-lane MATCH stage: way compare, free way, new row and member read.
module mesolite_lookup_match
  import mesolite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_i,
  input  logic                  scan_en,
  input  lane_op_t              read_op,
  input  logic [255:0]          copy_row,       // newest copy of the set
  input  logic [1:0][1:0][47:0] member_words,   // [table][macro]
  output match_op_t             match_op,
  output logic                  match_changed,
  output logic [255:0]          match_row
);

  // MEMBERS
  // An op that follows one of the same bucket read no member words and takes
  // those of the op ahead, held here.
  logic [1:0][47:0] held_word;
  logic [1:0][47:0] table_word;
  logic [1:0][11:0] lane_member;
  logic [11:0]      new_member;
  logic [11:0]      old_member;
  logic [23:0]      half_word;

  for (genvar t = 0; t < 2; t++) begin : member_lane
    assign table_word[t] = read_op.follows ? held_word[t] : member_words[t][read_op.bucket[0]];
    assign lane_member[t] = table_word[t][12*read_op.bucket[2:1] +: 12];
  end

  assign new_member = lane_member[read_op.sel];
  assign old_member = lane_member[~read_op.sel];
  assign half_word = table_word[read_op.table_select][24*read_op.bucket[2] +: 24];

  // STAMP
  logic [255:0] stamped_row;
  logic         stamp_changed;

  mesolite_row_stamp row_stamp (
    .enable      (read_op.stamp),
    .epoch       (read_op.epoch),
    .member      (old_member),
    .row         (copy_row),
    .stamped_row (stamped_row),
    .changed     (stamp_changed)
  );

  // WAY COMPARE
  logic            is_lookup;
  logic            is_close;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_free;
  logic [WAYS-1:0] first_free;
  logic [WAYS-1:0] pick;
  logic            hit;
  logic            free_way;
  logic            insert;
  logic            remove;
  entry_t          picked;

  assign is_lookup = (read_op.kind == KIND_LOOKUP);
  assign is_close = (read_op.kind == KIND_CLOSE);

  for (genvar w = 0; w < WAYS; w++) begin : way
    entry_t entry;

    assign entry = copy_row[32*w +: 32];
    assign way_hit[w] = entry.valid & (entry.signature == read_op.signature);
    assign way_free[w] = ~entry.valid;
  end

  always_comb begin
    logic found;
    found = 1'b0;
    first_free = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_free[w] && !found) begin
        first_free[w] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign hit = |way_hit;
  assign free_way = |way_free;
  assign insert = is_lookup & read_op.new_flow & ~hit & free_way;
  assign remove = is_close & hit;

  // A flow matches at most one way, so the hit vector selects directly.
  assign pick = (read_op.kind == KIND_ENTRY_READ) ? WAYS'(1) << read_op.way : way_hit;

  always_comb begin
    picked = '0;
    for (int w = 0; w < WAYS; w++) begin
      picked = picked | ({32{pick[w]}} & copy_row[32*w +: 32]);
    end
  end

  // NEW ROW
  entry_t       inserted;
  logic [255:0] new_row;

  always_comb begin
    inserted = '0;
    inserted.valid = 1'b1;
    inserted.epoch = read_op.epoch;
    inserted.signature = read_op.signature;
  end

  for (genvar w = 0; w < WAYS; w++) begin : new_way
    always_comb begin
      if (remove && way_hit[w]) begin
        new_row[32*w +: 32] = '0;
      end else if (insert && first_free[w]) begin
        new_row[32*w +: 32] = inserted;
      end else begin
        new_row[32*w +: 32] = stamped_row[32*w +: 32];
      end
    end
  end

  // MATCH REGISTER
  logic row_clock;

  always_ff @(posedge clk) begin
    if (rst_i) begin
      match_op.valid <= 1'b0;
      match_changed <= 1'b0;
    end else begin
      match_op.valid <= read_op.valid;
      match_changed <= read_op.valid & (insert | remove | stamp_changed);
    end
  end

  always_ff @(posedge clk) begin
    match_op.kind <= read_op.kind;
    match_op.new_flow <= read_op.new_flow;
    match_op.reads_row <= read_op.reads_row;
    match_op.stamp <= read_op.stamp;
    match_op.sel <= read_op.sel;
    match_op.epoch <= read_op.epoch;
    match_op.migrating <= read_op.migrating;
    match_op.size <= read_op.size;
    match_op.tag <= read_op.tag;
    match_op.bucket <= read_op.bucket;
    match_op.hit <= hit;
    match_op.free_way <= free_way;
    match_op.entry <= picked;
    match_op.member_high <= (read_op.kind == KIND_MEMBER_READ) ? half_word[23:12] : old_member;
    match_op.member_low <= (read_op.kind == KIND_MEMBER_READ) ? half_word[11:0] : new_member;
    match_op.status <= read_op.status;
    match_op.data <= read_op.data;
  end

  mesolite_clock_gate row_gate (
    .clk         (clk),
    .enable      ((read_op.valid & read_op.reads_row) | rst_i),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    match_row <= new_row;
    held_word <= table_word;
  end

endmodule
