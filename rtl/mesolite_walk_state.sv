// Migration walk state and walk-complete event timing.
module mesolite_walk_state
  import mesolite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_i,
  input  logic        scan_en,
  input  logic        migrate_accept,
  input  logic [6:0]  migrate_path,
  input  descriptor_t migrate_desc,        // after the flip
  input  logic        walk_finished,
  input  logic        walk_advance,
  input  logic        hash_migrating,      // valid op in HASH read migrating as 1
  input  logic        mig_in_flight,
  input  logic        event_space,
  input  logic        walk_event_queued,
  output logic        walk_active,
  output logic        walk_pending,
  output logic [6:0]  walk_path,
  output logic [10:0] walk_base,
  output logic [3:0]  walk_size,
  output logic        walk_sel,
  output logic        walk_push,
  output logic        stall_push,
  output logic        walk_stalled,
  output logic        migrate_busy
);

  // WALKING PATH
  logic gated_clk;

  mesolite_clock_gate gate (
    .clk         (clk),
    .enable      (migrate_accept | rst_i),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst_i) begin
      walk_path <= '0;
      walk_base <= '0;
      walk_size <= '0;
      walk_sel <= 1'b0;
    end else begin
      walk_path <= migrate_path;
      walk_base <= migrate_desc.base;
      walk_size <= migrate_desc.size;
      walk_sel <= migrate_desc.sel;
    end
  end

  // WALK AND EVENT FLAGS
  // WALK_DONE must follow every result that read migrating as 1, so it
  // waits until no such op is left in HASH or in the core. It also waits
  // behind a WALK_STALLED of the same walk.
  logic stall_waiting;

  assign walk_push = walk_pending & ~hash_migrating & ~mig_in_flight & event_space & ~stall_waiting;

  always_ff @(posedge clk) begin
    if (rst_i) begin
      walk_active <= 1'b0;
      walk_pending <= 1'b0;
    end else begin
      if (migrate_accept) begin
        walk_active <= 1'b1;
      end else if (walk_finished) begin
        walk_active <= 1'b0;
      end
      if (walk_finished) begin
        walk_pending <= 1'b1;
      end else if (walk_push) begin
        walk_pending <= 1'b0;
      end
    end
  end

  assign migrate_busy = walk_active | walk_pending | walk_event_queued;

  // STALL WATCH
  // The STATE bit holds until the next accepted MIGRATE, not until the walk
  // moves again: a status read frees a slot for the cursor, so a bit that
  // cleared on progress would never be seen by a control plane that polls.
  logic [11:0] stall_count;
  logic        stall_found;

  assign stall_found = walk_active & ~walk_advance & ~walk_stalled & (stall_count == 12'(STALL_CYCLES - 1));
  assign stall_push = stall_waiting & event_space;

  always_ff @(posedge clk) begin
    if (rst_i) begin
      stall_count <= '0;
      stall_waiting <= 1'b0;
      walk_stalled <= 1'b0;
    end else begin
      if (walk_active && !walk_advance) begin
        stall_count <= stall_count + 1'b1;
      end else begin
        stall_count <= '0;
      end
      if (stall_found) begin
        stall_waiting <= 1'b1;
      end else if (stall_push) begin
        stall_waiting <= 1'b0;
      end
      if (stall_found) begin
        walk_stalled <= 1'b1;
      end else if (migrate_accept) begin
        walk_stalled <= 1'b0;
      end
    end
  end

endmodule
