// Digests of what mesolite_spr drives, to compare a mutant's run with the original's.

// One digest covers every result, credit and event that the interface defines. The other
// covers only rsp_data in cycles with rsp_valid low, which the interface leaves free.

`timescale 1ns/1ps

module port_digest_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        req_credit,
  input logic        rsp_valid,
  input logic [63:0] rsp_data,
  input logic        evt_valid,
  input logic [15:0] evt_data
);

  longint unsigned defined_digest;
  longint unsigned idle_digest;
  longint unsigned cycles;
  longint unsigned idle_cycles;
  longint unsigned idle_changes;
  logic [63:0]     last_data;

  initial begin
    defined_digest = 0;
    idle_digest = 0;
    cycles = 0;
    idle_cycles = 0;
    idle_changes = 0;
    last_data = '0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;
      defined_digest = defined_digest * 64'd1099511628211 + {req_credit, rsp_valid, evt_valid};
      if (rsp_valid === 1'b1) begin
        defined_digest = defined_digest * 64'd1099511628211 + rsp_data;
      end else begin
        idle_cycles++;
        idle_digest = idle_digest * 64'd1099511628211 + rsp_data;
        if (rsp_data !== last_data) begin
          idle_changes++;
        end
      end
      if (evt_valid === 1'b1) begin
        defined_digest = defined_digest * 64'd1099511628211 + evt_data;
      end
      last_data = rsp_data;
    end
  end

  final begin
    $display("port_digest: %0d cycles, %0d with rsp_valid low, rsp_data changed in %0d of them",
             cycles, idle_cycles, idle_changes);
    $display("port_digest: defined %016h idle %016h", defined_digest, idle_digest);
  end

endmodule

bind mesolite_spr port_digest_monitor u_port_digest_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .req_credit (req_credit),
  .rsp_valid  (rsp_valid),
  .rsp_data   (rsp_data),
  .evt_valid  (evt_valid),
  .evt_data   (evt_data)
);
