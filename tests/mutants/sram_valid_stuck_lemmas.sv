// Lemmas of the proof of sram_valid_stuck.patch, bound into both copies.

// A lemma_same_ wire must be equal in the two copies, and a lemma_never_ wire must stay
// low in each. Every lemma is an output of the miter, proved with the ports.

module row_op_lemma
  import mesolite_pkg::*;
(
  input lane_op_t op
);

  (* keep *) logic lemma_never_row_op;

  assign lemma_never_row_op = op.valid
      & ((((op.kind == KIND_LOOKUP) | (op.kind == KIND_CLOSE) | (op.kind == KIND_ENTRY_READ)) != op.reads_row)
         | (op.stamp & ~op.reads_row));

endmodule

module addr_stamp_lemma
  import mesolite_pkg::*;
(
  input logic     addr_valid,
  input logic     addr_may_stamp,
  input lane_op_t addr
);

  (* keep *) logic lemma_never_addr_stamp;

  assign lemma_never_addr_stamp = addr_valid & addr_may_stamp & ~((addr.kind == KIND_LOOKUP) | (addr.kind == KIND_CLOSE));

endmodule

module lane_lemmas
  import mesolite_pkg::*;
(
  input lane_op_t  addr_op,
  input lane_op_t  bank_op,
  input lane_op_t  sram_op,
  input lane_op_t  read_op,
  input match_op_t match_op
);

  row_op_lemma addr_lemma (.op (addr_op));
  row_op_lemma bank_lemma (.op (bank_op));
  row_op_lemma sram_lemma (.op (sram_op));
  row_op_lemma read_lemma (.op (read_op));

  // MATCH FIELDS OF A ROW OP
  (* keep *) logic                        lemma_never_match_row_op;
  (* keep *) logic [$bits(entry_t)+1:0] lemma_same_match_fields;

  assign lemma_never_match_row_op = match_op.valid & ~match_op.reads_row
      & ((match_op.kind == KIND_LOOKUP) | (match_op.kind == KIND_CLOSE) | (match_op.kind == KIND_ENTRY_READ));
  assign lemma_same_match_fields = (match_op.valid & match_op.reads_row) ? {match_op.hit, match_op.free_way, match_op.entry} : '0;

endmodule

// LOOKUP-LANE ROWS
// The copy register and the MATCH row may differ only where no stage takes them. A reset
// loads the MATCH row from a stale copy, so that row too can differ until its next load.
module lookup_row_lemmas
  import mesolite_pkg::*;
(
  input lane_op_t     read_op,
  input match_op_t    match_op,
  input logic         match_changed,
  input logic         copy_taken,
  input logic [255:0] copy_row,
  input logic         lookup_taken,
  input logic         cursor_taken,
  input logic [255:0] match_row
);

  (* keep *) logic [255:0] lemma_same_copy_row;
  (* keep *) logic [255:0] lemma_same_match_row;
  (* keep *) logic         lemma_never_match_changed;

  assign lemma_same_copy_row = (copy_taken & read_op.valid & read_op.reads_row) ? copy_row : '0;
  assign lemma_same_match_row = ((match_op.valid & match_op.reads_row) | lookup_taken | cursor_taken) ? match_row : '0;
  assign lemma_never_match_changed = match_changed & ~(match_op.valid & match_op.reads_row);

endmodule

// RESULT WORD
module update_lemma (
  input logic        update_valid,
  input logic [63:0] update_data
);

  (* keep *) logic [63:0] lemma_same_update_data;

  assign lemma_same_update_data = update_valid ? update_data : '0;

endmodule

bind mesolite_addr_stage addr_stamp_lemma u_addr_stamp_lemma (.*);
bind mesolite_core lane_lemmas u_lane_lemmas (.*);
bind mesolite_core lookup_row_lemmas u_lookup_row_lemmas (
  .read_op       (read_op),
  .match_op      (match_op),
  .match_changed (match_changed),
  .copy_taken    (lookup_newest.take_copy),
  .copy_row      (lookup_newest.copy_row),
  .lookup_taken  (lookup_newest.take_lookup),
  .cursor_taken  (cursor_newest.take_lookup),
  .match_row     (match_row)
);
bind mesolite_update update_lemma u_update_lemma (.*);
