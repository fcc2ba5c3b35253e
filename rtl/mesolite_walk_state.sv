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
  // waits until no such op is left in HASH or in the core.
  assign walk_push = walk_pending & ~hash_migrating & ~mig_in_flight & event_space;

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

endmodule
