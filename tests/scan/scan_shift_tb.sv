`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 200;

  // DESIGN PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic req_valid = 1'b0;
  logic [127:0] req_data = '0;
  logic req_credit;
  logic rsp_valid;
  logic [63:0] rsp_data;
  logic evt_valid;
  logic evt_ready = 1'b0;
  logic [15:0] evt_data;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  // CHAIN SHAPES
  int length [CHAINS];
  int invert [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), length[c]) || length[c] < 1)
        $fatal(1, "scan shift: no length for chain %0d", c);
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", c), invert[c]))
        $fatal(1, "scan shift: no inversion for chain %0d", c);
      if (length[c] > longest)
        longest = length[c];
    end
  end

  // SHIFT AND COMPARE
  logic [CHAINS-1:0] sent [$];
  logic [31:0] pattern = 32'h9e3779b9;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failed_chains;

  initial begin
    #1;
    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      @(negedge clk);

      // Bit n of the history is clocked in at the posedge after negedge n, so the
      // chain's last stage shows it from posedge n + length - 1 to the next one.
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          logic expected;
          expected = sent[cycle - length[c]][c] ^ invert[c][0];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] == 0)
              $display("scan shift: chain %0d, cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
            mismatches[c]++;
          end
        end
      end

      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 17);
      pattern = pattern ^ (pattern << 5);
      scan_in = pattern[CHAINS-1:0];
      sent.push_back(scan_in);
    end

    // VERDICT
    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan shift: chain %0d, %0d stages, %0d bits compared, %0d wrong", c, length[c], checked[c], mismatches[c]);
      if (mismatches[c] != 0 || checked[c] < EXTRA_CYCLES)
        failed_chains++;
    end
    if (failed_chains != 0)
      $fatal(1, "scan shift: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_chain_length_max %0d", longest);
    $display("scan shift: PASS");
    $finish;
  end

endmodule
