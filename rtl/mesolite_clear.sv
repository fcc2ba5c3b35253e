// Writes zero into every row of all macros after reset.
module mesolite_clear (
  input  logic       clk,
  input  logic       rst_i,
  output logic       clearing,
  output logic [7:0] clear_row,
  output logic       clear_done
);

  always_ff @(posedge clk) begin
    if (rst_i) begin
      clear_row <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_row <= clear_row + 1'b1;
      clear_done <= (clear_row == 8'd255);
    end
  end

  assign clearing = ~clear_done;

endmodule
