// Event counter that stops at its largest value.
module mesolite_saturating_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_i,
  input  logic             scan_en,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  logic gated_clk;

  mesolite_clock_gate gate (
    .clk         (clk),
    .enable      ((increment & ~&count) | rst_i),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst_i) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

endmodule
