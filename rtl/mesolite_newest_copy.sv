// Newest-copy select of one lane, chosen a cycle before MATCH.
module mesolite_newest_copy (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                rst_i,
  input  logic                sram_valid,           // lane op at SRAM reads its row
  input  logic [10:0]         sram_bucket,
  input  logic                lookup_read_valid,    // ops one BANK edge ahead
  input  logic [10:0]         lookup_read_bucket,
  input  logic                cursor_read_valid,
  input  logic [10:0]         cursor_read_bucket,
  input  logic                lookup_match_valid,   // ops two BANK edges ahead
  input  logic                lookup_match_changed,
  input  logic [10:0]         lookup_match_bucket,
  input  logic [255:0]        lookup_match_row,
  input  logic                cursor_match_valid,
  input  logic                cursor_match_changed,
  input  logic [10:0]         cursor_match_bucket,
  input  logic [255:0]        cursor_match_row,
  input  logic                queue_hit,
  input  logic [255:0]        queue_row,
  input  logic [7:0][255:0]   bank_rows,
  input  logic [2:0]          read_bank,            // lane op at READ
  output logic [255:0]        row
);

  // SELECT AT SRAM
  // The op two ahead enters the queue at the end of this cycle, so its row
  // stands in for the queue entry it is about to write.
  logic ahead_lookup;
  logic ahead_cursor;
  logic two_ahead_lookup;
  logic two_ahead_cursor;
  logic from_queue;

  assign ahead_lookup = lookup_read_valid & (lookup_read_bucket == sram_bucket);
  assign ahead_cursor = cursor_read_valid & (cursor_read_bucket == sram_bucket);
  assign two_ahead_lookup = lookup_match_valid & lookup_match_changed & (lookup_match_bucket == sram_bucket);
  assign two_ahead_cursor = cursor_match_valid & cursor_match_changed & (cursor_match_bucket == sram_bucket);
  assign from_queue = ~ahead_lookup & ~ahead_cursor & (two_ahead_lookup | two_ahead_cursor | queue_hit);

  logic take_lookup;
  logic take_cursor;
  logic take_copy;

  always_ff @(posedge clk) begin
    take_lookup <= ahead_lookup;
    take_cursor <= ahead_cursor;
    take_copy <= from_queue;
  end

  // COPY REGISTER
  logic [255:0] copy_row;
  logic         copy_clock;

  mesolite_clock_gate copy_gate (
    .clk         (clk),
    .enable      ((sram_valid & from_queue) | rst_i),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (two_ahead_lookup) begin
      copy_row <= lookup_match_row;
    end else if (two_ahead_cursor) begin
      copy_row <= cursor_match_row;
    end else begin
      copy_row <= queue_row;
    end
  end

  // MERGE AT READ
  always_comb begin
    if (take_lookup) begin
      row = lookup_match_row;
    end else if (take_cursor) begin
      row = cursor_match_row;
    end else if (take_copy) begin
      row = copy_row;
    end else begin
      row = bank_rows[read_bank];
    end
  end

endmodule
