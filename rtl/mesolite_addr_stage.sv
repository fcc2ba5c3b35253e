// ADDR stage: set index, lookup stamp and the write-back bubble.
module mesolite_addr_stage
  import mesolite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_i,
  input  logic        scan_en,
  input  logic        clear_done,
  input  logic        hash_valid,
  input  hash_op_t    hash_op,
  input  logic [4:0]  lookup_entries_next,  // lookup entries in use next cycle
  input  logic [2:0]  writers_ahead,        // may-write ops in BANK, SRAM and READ
  input  logic        head_valid,
  input  logic [7:0]  head_row,
  input  logic        head_macro,
  input  logic [3:0]  head_waiting,
  output lane_op_t    addr_op,
  output logic [47:0] addr_members,
  output logic        advance,
  output logic        takeover,
  output logic        hold
);

  // SET INDEX
  logic [10:0] mask;
  logic [10:0] range_base;
  logic [10:0] bucket;

  assign mask = 11'((12'd1 << hash_op.desc.size) - 12'd1);
  assign range_base = hash_op.desc.base & ~mask;

  always_comb begin
    case (hash_op.kind)
      KIND_LOOKUP,
      KIND_CLOSE:   bucket = range_base | (hash_op.hash_offset & mask);
      KIND_MIGRATE: bucket = range_base;
      default:      bucket = hash_op.cfg_bucket;
    endcase
  end

  // ADDR REGISTER
  lane_op_t incoming;
  lane_op_t addr;
  logic     addr_valid;
  logic     addr_may_stamp;
  logic     stall;
  logic     take;
  logic     addr_clock;
  logic     follows;
  logic     loaded;

  // A lookup or close right behind one of the same bucket reads neither its
  // bank nor the member tables. Its row comes from the MATCH register of the
  // op ahead and its members from that op, so a flow looked up every cycle
  // leaves its bank and member-table macro to the queue and the cursor.
  assign follows = ((hash_op.kind == KIND_LOOKUP) | (hash_op.kind == KIND_CLOSE))
                 & addr_valid
                 & ((addr.kind == KIND_LOOKUP) | (addr.kind == KIND_CLOSE))
                 & (addr.bucket == bucket);

  always_comb begin
    incoming.valid = 1'b1;
    incoming.kind = hash_op.kind;
    incoming.new_flow = hash_op.new_flow;
    incoming.reads_row = (hash_op.kind == KIND_LOOKUP) | (hash_op.kind == KIND_CLOSE) | (hash_op.kind == KIND_ENTRY_READ);
    incoming.may_write = ((hash_op.kind == KIND_LOOKUP) & hash_op.new_flow) | (hash_op.kind == KIND_CLOSE);
    incoming.stamp = 1'b0;
    incoming.follows = follows;
    incoming.tag = hash_op.tag;
    incoming.signature = hash_op.signature;
    incoming.sel = hash_op.desc.sel;
    incoming.epoch = hash_op.desc.epoch;
    incoming.migrating = hash_op.desc.migrating;
    incoming.size = hash_op.desc.size;
    incoming.bucket = bucket;
    incoming.table_select = hash_op.table_select;
    incoming.way = hash_op.cfg_way;
    incoming.status = hash_op.answer_status;
    incoming.data = hash_op.answer_data;
  end

  assign take = hash_valid & clear_done & ~stall;

  always_ff @(posedge clk) begin
    if (rst_i) begin
      addr_valid <= 1'b0;
    end else if (!stall) begin
      addr_valid <= hash_valid & clear_done;
    end
  end

  mesolite_clock_gate addr_gate (
    .clk         (clk),
    .enable      (take | rst_i),
    .test_enable (scan_en),
    .gated_clk   (addr_clock)
  );

  always_ff @(posedge addr_clock) begin
    addr <= incoming;
    addr_may_stamp <= ((hash_op.kind == KIND_LOOKUP) | (hash_op.kind == KIND_CLOSE)) & hash_op.desc.migrating;
    addr_members <= hash_op.cfg_members;
  end

  // An op held at ADDR by a bubble is no longer right behind the op it was
  // compared with, so the follow mark counts only in its first ADDR cycle.
  always_ff @(posedge clk) begin
    if (rst_i) begin
      loaded <= 1'b0;
    end else begin
      loaded <= take;
    end
  end

  // LOOKUP STAMP
  // Only the walking path can hold desc.migrating, so the flag stands in
  // for a path compare.
  logic in_head_group;

  assign in_head_group = head_valid & (addr.bucket[10:3] == head_row) & (addr.bucket[0] == head_macro) & head_waiting[addr.bucket[2:1]];
  assign takeover = advance & addr_may_stamp & in_head_group;

  always_comb begin
    addr_op = addr;
    addr_op.valid = addr_valid;
    addr_op.follows = addr.follows & loaded;
    addr_op.stamp = addr_may_stamp & in_head_group;
    addr_op.may_write = addr.may_write | addr_op.stamp;
  end

  // BUBBLE
  // Any lookup of the walking path is treated as a possible stamp here, so
  // that hold is a few gates from registers on its way to the front end.
  logic       queue_tight;
  logic [2:0] writers_next;

  assign stall = addr_valid & (addr.may_write | addr_may_stamp) & queue_tight;
  assign advance = addr_valid & ~stall;
  assign hold = rst_i | ~clear_done | stall;

  assign writers_next = 3'(advance & addr_op.may_write) + 3'(writers_ahead[0]) + 3'(writers_ahead[1]) + 3'(writers_ahead[2]);

  always_ff @(posedge clk) begin
    if (rst_i) begin
      queue_tight <= 1'b0;
    end else begin
      queue_tight <= (6'(lookup_entries_next) + 6'(writers_next)) >= 6'(LOOKUP_ENTRIES);
    end
  end

endmodule
