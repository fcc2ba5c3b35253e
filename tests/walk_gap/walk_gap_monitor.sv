// Longest run of cycles with a walk active and no advance, seen inside mesolite_spr.

// The run restarts when walk_progress (STATE[11:0]) changes, which follows
// every advance by one cycle, and at each walk start. The block's own stall
// counter is not used, so a fault in it does not hide here.

`timescale 1ns/1ps

module walk_gap_monitor #(
  parameter int LIMIT = 4096
) (
  input logic        clk,
  input logic        walk_active,
  input logic [11:0] walk_progress
);

  int          run;
  int          gap_max;
  longint      advances;
  longint      walks;
  longint      active_cycles;
  bit          was_active;
  logic [11:0] last_progress;

  initial begin
    run = 0;
    gap_max = 0;
    advances = 0;
    walks = 0;
    active_cycles = 0;
    was_active = 0;
    last_progress = '0;
  end

  always @(posedge clk) begin
    if (walk_active === 1'b1 && !$isunknown(walk_progress)) begin
      active_cycles++;
      if (!was_active) begin
        walks++;
        run = 0;
      end else if (walk_progress != last_progress) begin
        advances++;
        run = 0;
      end else begin
        run++;
        if (run > gap_max) begin
          gap_max = run;
        end
      end
      was_active = 1;
    end else begin
      was_active = 0;
    end
    last_progress = walk_progress;
  end

  final begin
    $display("walk_gap: %0d walks, %0d active cycles, %0d advances, longest run without an advance %0d cycles",
             walks, active_cycles, advances, gap_max);
    $display("FIGURE walk_gap_max_cycles %0d", gap_max);
    if (advances == 0) begin
      $error("walk_gap: FAIL, no walk advance seen");
    end else if (gap_max >= LIMIT) begin
      $error("walk_gap: FAIL, %0d cycles without an advance, limit %0d", gap_max, LIMIT);
    end else begin
      $display("walk_gap: PASS");
    end
  end

endmodule

bind mesolite_spr walk_gap_monitor u_walk_gap_monitor (
  .clk           (clk),
  .walk_active   (walk_active),
  .walk_progress (walk_progress)
);
