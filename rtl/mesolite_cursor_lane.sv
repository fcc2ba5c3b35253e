// Cursor lane from BANK to MATCH: stamps one set per operation.
module mesolite_cursor_lane (
  input  logic                clk,
  input  logic                rst_i,
  input  logic                scan_en,
  input  logic                issue,
  input  logic [10:0]         issue_bucket,
  input  logic [11:0]         issue_member,
  input  logic                walk_epoch,
  input  logic [255:0]        copy_row,       // newest copy of the set at READ
  output logic [3:0]          stage_valid,    // BANK, SRAM, READ, MATCH
  output logic [3:0][10:0]    stage_bucket,
  output logic                match_changed,
  output logic [255:0]        match_row
);

  // BANK, SRAM AND READ
  logic [2:0][11:0] stage_member;

  always_ff @(posedge clk) begin
    if (rst_i) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_bucket <= {stage_bucket[2:0], issue_bucket};
    stage_member <= {stage_member[1:0], issue_member};
  end

  // STAMP
  logic [255:0] stamped_row;
  logic         stamp_changed;

  mesolite_row_stamp row_stamp (
    .enable      (1'b1),
    .epoch       (walk_epoch),
    .member      (stage_member[2]),
    .row         (copy_row),
    .stamped_row (stamped_row),
    .changed     (stamp_changed)
  );

  // MATCH REGISTER
  logic row_clock;

  always_ff @(posedge clk) begin
    if (rst_i) begin
      match_changed <= 1'b0;
    end else begin
      match_changed <= stage_valid[2] & stamp_changed;
    end
  end

  mesolite_clock_gate row_gate (
    .clk         (clk),
    .enable      (stage_valid[2] | rst_i),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    match_row <= stamped_row;
  end

endmodule
