`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS = 0.889;
  localparam int RESET_CYCLES = 6;
  localparam int FIRST_CREDIT_CYCLE = 259;
  localparam int IDLE_CYCLES = 100;

  // DESIGN PORTS
  logic clk = 1'b0;
  logic rst_n;
  logic req_valid;
  logic [127:0] req_data;
  logic req_credit;
  logic rsp_valid;
  logic [63:0] rsp_data;
  logic evt_valid;
  logic evt_ready;
  logic [15:0] evt_data;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  mesolite_spr dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_credit(req_credit),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // CONTROL OUTPUTS
  // Edge 0 is the first that samples rst_n low. The two reset registers and the
  // clearing edge after them leave the outputs unknown until edge 2, so every
  // cycle from edge 2 on is checked.
  int edges;
  int checked;
  int unknown_cycles;
  int credits;

  initial begin
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    evt_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    edges = 0;
    checked = 0;
    unknown_cycles = 0;
    credits = 0;

    // RESET
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      edges++;
    end
    @(negedge clk);
    rst_n = 1'b1;

    // CLEARING AND IDLE
    repeat (FIRST_CREDIT_CYCLE + IDLE_CYCLES) begin
      @(posedge clk);
      edges++;
    end
    @(negedge clk);

    // VERDICT
    $display("xcheck: %0d cycles checked, %0d with an unknown control output, %0d credits", checked, unknown_cycles, credits);
    $display("FIGURE xcheck_unknown_cycles %0d", unknown_cycles);
    if (unknown_cycles != 0 || checked < FIRST_CREDIT_CYCLE + IDLE_CYCLES)
      $fatal(1, "xcheck: FAIL");
    $display("xcheck: PASS");
    $finish;
  end

  always @(negedge clk) begin
    if (edges > 2) begin
      checked++;
      if ($isunknown({req_credit, rsp_valid, evt_valid, scan_out})) begin
        if (unknown_cycles == 0)
          $display("xcheck: after edge %0d: req_credit %b, rsp_valid %b, evt_valid %b, scan_out %b",
                   edges - 1, req_credit, rsp_valid, evt_valid, scan_out);
        unknown_cycles++;
      end
      if (req_credit === 1'b1)
        credits++;
    end
  end

endmodule
