// Lemmas of the proof of chip_enable_stuck.patch, bound into both copies.

// A lemma_same_ wire must be equal in the two copies, and a lemma_never_ wire must stay
// low in each. Every lemma is an output of the miter, proved with the ports.

// LANE OPS
module lane_kind_lemma
  import mesolite_pkg::*;
(
  input lane_op_t op
);

  (* keep *) logic lemma_never_row_kind;

  assign lemma_never_row_kind = op.valid
      & ((((op.kind == KIND_LOOKUP) | (op.kind == KIND_CLOSE) | (op.kind == KIND_ENTRY_READ)) != op.reads_row)
         | (op.stamp & ~((op.kind == KIND_LOOKUP) | (op.kind == KIND_CLOSE))));

endmodule

// A stamp is only ever taken by a lookup or close.
module addr_stamp_lemma
  import mesolite_pkg::*;
(
  input logic     addr_may_stamp,
  input lane_op_t addr
);

  (* keep *) logic lemma_never_addr_stamp;

  assign lemma_never_addr_stamp = addr_may_stamp & ~((addr.kind == KIND_LOOKUP) | (addr.kind == KIND_CLOSE));

endmodule

// An op that follows is one stage behind a lookup or close of its own bucket.
module follow_lemma
  import mesolite_pkg::*;
(
  input logic        op_valid,
  input logic        op_follows,
  input logic [10:0] op_bucket,
  input logic        ahead_valid,
  input kind_t       ahead_kind,
  input logic [10:0] ahead_bucket
);

  (* keep *) logic lemma_never_lone_follower;

  assign lemma_never_lone_follower = op_valid & op_follows
      & ~(ahead_valid & ((ahead_kind == KIND_LOOKUP) | (ahead_kind == KIND_CLOSE)) & (ahead_bucket == op_bucket));

endmodule

// MEMBER WORDS OF THE LOOKUP LANE
// Only macro 0 of member table 0 reads in other cycles too. Its word must be equal where a
// lane op reads that macro, and the held words where a following op takes them.
module member_read_lemmas
  import mesolite_pkg::*;
(
  input lane_op_t         bank_op,
  input lane_op_t         sram_op,
  input lane_op_t         read_op,
  input match_op_t        match_op,
  input logic             chip_enable,
  input logic             write_enable,
  input logic             read_pending,
  input logic [63:0]      macro_data,
  input logic [47:0]      read_word,
  input logic [1:0][47:0] held_word
);

  function automatic logic reads_macro(lane_op_t op);
    return op.valid & ~op.follows & ~op.bucket[0]
         & ((op.kind == KIND_LOOKUP) | (op.kind == KIND_CLOSE) | ((op.kind == KIND_MEMBER_READ) & ~op.table_select));
  endfunction

  (* keep *) logic         lemma_never_bank_read;
  (* keep *) logic         lemma_never_sram_read;
  (* keep *) logic [63:0]  lemma_same_sram_data;
  (* keep *) logic [47:0]  lemma_same_read_word;
  (* keep *) logic [95:0]  lemma_same_held_word;
  (* keep *) logic [23:0]  lemma_same_match_members;
  (* keep *) logic [$bits(match_op_t)-25:0] lemma_same_match_fields;

  assign lemma_never_bank_read = reads_macro(bank_op) & (~chip_enable | write_enable);
  assign lemma_never_sram_read = reads_macro(sram_op) & ~read_pending;
  assign lemma_same_sram_data = reads_macro(sram_op) ? macro_data : '0;
  assign lemma_same_read_word = reads_macro(read_op) ? read_word : '0;
  assign lemma_same_held_word = (read_op.valid & read_op.follows) ? held_word : '0;

  assign lemma_same_match_members = (match_op.valid
      & ((match_op.kind == KIND_LOOKUP) | (match_op.kind == KIND_CLOSE) | (match_op.kind == KIND_MEMBER_READ)))
      ? {match_op.member_high, match_op.member_low} : '0;
  assign lemma_same_match_fields = {match_op.valid, match_op.kind, match_op.new_flow, match_op.reads_row,
      match_op.stamp, match_op.sel, match_op.epoch, match_op.migrating, match_op.size, match_op.tag,
      match_op.bucket, match_op.hit, match_op.free_way, match_op.entry, match_op.status, match_op.data};

endmodule

// MATCH ROW
// A reset loads the MATCH row with the word of macro 0, so the row can differ until its
// next load, which comes before any stage takes it.
module match_row_lemmas
  import mesolite_pkg::*;
(
  input match_op_t    match_op,
  input logic         match_changed,
  input logic         lookup_taken,
  input logic         cursor_taken,
  input logic [255:0] match_row
);

  (* keep *) logic [255:0] lemma_same_match_row;
  (* keep *) logic         lemma_never_match_changed;

  assign lemma_same_match_row = ((match_op.valid & match_op.reads_row) | lookup_taken | cursor_taken) ? match_row : '0;
  assign lemma_never_match_changed = match_changed & ~(match_op.valid & match_op.reads_row);

endmodule

// MEMBER WORDS OF THE CURSOR
// A group fetched from macro 0 of table 0 returns three cycles later from that table.
module cursor_fetch_lemmas (
  input logic             head_valid,
  input logic [47:0]      head_word,
  input logic             next_valid,
  input logic [47:0]      next_word,
  input logic             old_table,
  input logic [2:0]       flight_valid,
  input logic [2:0]       flight_macro,
  input logic             chip_enable,
  input logic             write_enable,
  input logic             read_pending,
  input logic [63:0]      macro_data,
  input logic [47:0]      read_word
);

  logic [2:0] from_macro;

  assign from_macro = flight_valid & ~flight_macro & {3{~old_table}};

  (* keep *) logic [47:0] lemma_same_head_word;
  (* keep *) logic [47:0] lemma_same_next_word;
  (* keep *) logic        lemma_never_fetch_enable;
  (* keep *) logic        lemma_never_fetch_pending;
  (* keep *) logic [63:0] lemma_same_fetch_data;
  (* keep *) logic [47:0] lemma_same_fetch_word;

  assign lemma_same_head_word = head_valid ? head_word : '0;
  assign lemma_same_next_word = next_valid ? next_word : '0;
  assign lemma_never_fetch_enable = from_macro[0] & (~chip_enable | write_enable);
  assign lemma_never_fetch_pending = from_macro[1] & ~read_pending;
  assign lemma_same_fetch_data = from_macro[1] ? macro_data : '0;
  assign lemma_same_fetch_word = from_macro[2] ? read_word : '0;

endmodule

// CURSOR LANE
// The member moves down the lane behind every issue, and a reset loads the lane's MATCH row
// with whatever member is in the last stage.
module cursor_lane_lemmas (
  input logic             lookup_taken,
  input logic             cursor_taken,
  input logic [3:0]       stage_valid,
  input logic [2:0][11:0] stage_member,
  input logic             match_changed,
  input logic [255:0]     match_row
);

  (* keep *) logic [35:0]  lemma_same_stage_member;
  (* keep *) logic [255:0] lemma_same_cursor_row;
  (* keep *) logic         lemma_never_cursor_changed;

  for (genvar k = 0; k < 3; k++) begin : stage
    assign lemma_same_stage_member[12*k +: 12] = stage_valid[k] ? stage_member[k] : '0;
  end

  assign lemma_same_cursor_row = (stage_valid[3] | lookup_taken | cursor_taken) ? match_row : '0;
  assign lemma_never_cursor_changed = match_changed & ~stage_valid[3];

endmodule

// WRITE-BACK QUEUE
// A reset loads every entry with the cursor lane's MATCH row.
module queue_row_lemma
  import mesolite_pkg::*;
(
  input logic [QUEUE_ENTRIES-1:0]        valid,
  input logic [QUEUE_ENTRIES-1:0][255:0] row
);

  (* keep *) logic [QUEUE_ENTRIES-1:0][255:0] lemma_same_queue_rows;

  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : entry
    assign lemma_same_queue_rows[e] = valid[e] ? row[e] : '0;
  end

endmodule

// WALK START
// A MIGRATE is accepted only with no walk in progress, and its walk starts when it leaves
// MATCH, so the cursor is idle and no fetch is in flight while one is in the lanes.
module walk_start_lemmas
  import mesolite_pkg::*;
(
  input logic       clear_done,
  input logic       hash_valid,
  input hash_op_t   hash_op,
  input logic       addr_valid,
  input kind_t      addr_kind,
  input lane_op_t   bank_op,
  input lane_op_t   sram_op,
  input lane_op_t   read_op,
  input match_op_t  match_op,
  input logic       walk_active,
  input logic       walk_finished,
  input logic       cursor_active,
  input logic       fetch_pending,
  input logic [2:0] flight_valid,
  input logic       head_valid,
  input logic       next_valid
);

  logic [5:0] migrates;

  assign migrates = {hash_valid & (hash_op.kind == KIND_MIGRATE),
                     addr_valid & (addr_kind == KIND_MIGRATE),
                     bank_op.valid & (bank_op.kind == KIND_MIGRATE),
                     sram_op.valid & (sram_op.kind == KIND_MIGRATE),
                     read_op.valid & (read_op.kind == KIND_MIGRATE),
                     match_op.valid & (match_op.kind == KIND_MIGRATE)};

  (* keep *) logic lemma_never_clearing_busy;
  (* keep *) logic lemma_never_two_migrates;
  (* keep *) logic lemma_never_migrate_busy;
  (* keep *) logic lemma_never_cursor_alone;
  (* keep *) logic lemma_never_finished_active;
  (* keep *) logic lemma_never_idle_cursor;

  assign lemma_never_clearing_busy = ~clear_done
      & (hash_valid | addr_valid | bank_op.valid | sram_op.valid | read_op.valid | match_op.valid | cursor_active);
  assign lemma_never_two_migrates = (migrates & (migrates - 6'd1)) != '0;
  assign lemma_never_migrate_busy = (|migrates) & (~walk_active | walk_finished | cursor_active);
  assign lemma_never_cursor_alone = cursor_active & ~walk_active;
  assign lemma_never_finished_active = walk_finished & cursor_active;
  assign lemma_never_idle_cursor = ~cursor_active & (fetch_pending | (|flight_valid) | head_valid | next_valid);

endmodule

// RESULT WORD
module result_word_lemma (
  input logic        update_valid,
  input logic [63:0] update_data
);

  (* keep *) logic [63:0] lemma_same_update_data;

  assign lemma_same_update_data = update_valid ? update_data : '0;

endmodule

bind mesolite_addr_stage addr_stamp_lemma u_addr_stamp_lemma (.*);
bind mesolite_core lane_kind_lemma u_addr_kind_lemma (.op (addr_op));
bind mesolite_core lane_kind_lemma u_bank_kind_lemma (.op (bank_op));
bind mesolite_core lane_kind_lemma u_sram_kind_lemma (.op (sram_op));
bind mesolite_core lane_kind_lemma u_read_kind_lemma (.op (read_op));
bind mesolite_core follow_lemma u_addr_follow_lemma (
  .op_valid     (addr_op.valid),
  .op_follows   (addr_op.follows),
  .op_bucket    (addr_op.bucket),
  .ahead_valid  (bank_op.valid),
  .ahead_kind   (bank_op.kind),
  .ahead_bucket (bank_op.bucket)
);
bind mesolite_core follow_lemma u_bank_follow_lemma (
  .op_valid     (bank_op.valid),
  .op_follows   (bank_op.follows),
  .op_bucket    (bank_op.bucket),
  .ahead_valid  (sram_op.valid),
  .ahead_kind   (sram_op.kind),
  .ahead_bucket (sram_op.bucket)
);
bind mesolite_core follow_lemma u_sram_follow_lemma (
  .op_valid     (sram_op.valid),
  .op_follows   (sram_op.follows),
  .op_bucket    (sram_op.bucket),
  .ahead_valid  (read_op.valid),
  .ahead_kind   (read_op.kind),
  .ahead_bucket (read_op.bucket)
);
bind mesolite_core follow_lemma u_read_follow_lemma (
  .op_valid     (read_op.valid),
  .op_follows   (read_op.follows),
  .op_bucket    (read_op.bucket),
  .ahead_valid  (match_op.valid),
  .ahead_kind   (match_op.kind),
  .ahead_bucket (match_op.bucket)
);
bind mesolite_core member_read_lemmas u_member_read_lemmas (
  .bank_op      (bank_op),
  .sram_op      (sram_op),
  .read_op      (read_op),
  .match_op     (match_op),
  .chip_enable  (member_table[0].table_macros.macro_channel[0].chip_enable),
  .write_enable (member_table[0].table_macros.macro_channel[0].write_enable),
  .read_pending (member_table[0].table_macros.macro_channel[0].read_pending),
  .macro_data   (member_table[0].table_macros.macro_channel[0].macro_data),
  .read_word    (member_table[0].table_macros.macro_channel[0].read_word),
  .held_word    (lookup_match.held_word)
);
bind mesolite_core match_row_lemmas u_match_row_lemmas (
  .match_op      (match_op),
  .match_changed (match_changed),
  .lookup_taken  (lookup_newest.take_lookup),
  .cursor_taken  (cursor_newest.take_lookup),
  .match_row     (match_row)
);
bind mesolite_core cursor_fetch_lemmas u_cursor_fetch_lemmas (
  .head_valid   (cursor.head_valid),
  .head_word    (cursor.head_word),
  .next_valid   (cursor.next_valid),
  .next_word    (cursor.next_word),
  .old_table    (cursor.old_table),
  .flight_valid (cursor.flight_valid),
  .flight_macro (cursor.flight_macro),
  .chip_enable  (member_table[0].table_macros.macro_channel[0].chip_enable),
  .write_enable (member_table[0].table_macros.macro_channel[0].write_enable),
  .read_pending (member_table[0].table_macros.macro_channel[0].read_pending),
  .macro_data   (member_table[0].table_macros.macro_channel[0].macro_data),
  .read_word    (member_table[0].table_macros.macro_channel[0].read_word)
);
bind mesolite_core cursor_lane_lemmas u_cursor_lane_lemmas (
  .lookup_taken  (lookup_newest.take_cursor),
  .cursor_taken  (cursor_newest.take_cursor),
  .stage_valid   (cursor_valid),
  .stage_member  (cursor_lane.stage_member),
  .match_changed (cursor_changed),
  .match_row     (cursor_row)
);
bind mesolite_writeback_queue queue_row_lemma u_queue_row_lemma (.*);
bind mesolite_spr walk_start_lemmas u_walk_start_lemmas (
  .clear_done    (clear_done),
  .hash_valid    (hash_valid),
  .hash_op       (hash_op),
  .addr_valid    (core.addr_stage.addr_valid),
  .addr_kind     (core.addr_stage.addr.kind),
  .bank_op       (core.bank_op),
  .sram_op       (core.sram_op),
  .read_op       (core.read_op),
  .match_op      (core.match_op),
  .walk_active   (walk_active),
  .walk_finished (walk_finished),
  .cursor_active (core.cursor.walk_active),
  .fetch_pending (core.cursor.fetch_pending),
  .flight_valid  (core.cursor.flight_valid),
  .head_valid    (core.cursor.head_valid),
  .next_valid    (core.cursor.next_valid)
);
bind mesolite_update result_word_lemma u_result_word_lemma (.*);
