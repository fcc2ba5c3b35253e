// Internal reset, taken from rst_n through two registers.
module mesolite_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_i
);

  logic reset_sampled;  // placed at the south edge

  always_ff @(posedge clk) begin
    reset_sampled <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    rst_i <= reset_sampled;
  end

endmodule
