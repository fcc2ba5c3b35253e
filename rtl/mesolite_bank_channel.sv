// One affinity-table bank with the registers placed beside its two macros.
module mesolite_bank_channel (
  input  logic         clk,
  input  logic         rst_i,
  input  logic         scan_en,
  input  logic         clear,
  input  logic [7:0]   clear_row,
  input  logic         lookup_read,
  input  logic [7:0]   lookup_row,
  input  logic         queue_write,
  input  logic [7:0]   queue_row,
  input  logic [255:0] queue_data,
  input  logic         cursor_read,
  input  logic [7:0]   cursor_row,
  output logic [255:0] read_data
);

  // SLOT PRIORITY
  logic       write;
  logic       access;
  logic [7:0] row;

  assign write = clear | queue_write;
  assign access = write | lookup_read | cursor_read;

  always_comb begin
    if (clear) begin
      row = clear_row;
    end else if (lookup_read) begin
      row = lookup_row;
    end else if (queue_write) begin
      row = queue_row;
    end else begin
      row = cursor_row;
    end
  end

  // BANK REGISTERS
  logic         chip_enable;
  logic         write_enable;
  logic         read_pending;
  logic [7:0]   address;
  logic [255:0] write_data;
  logic         write_clock;

  always_ff @(posedge clk) begin
    if (rst_i) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      chip_enable <= access;
      write_enable <= write;
      read_pending <= chip_enable & ~write_enable;
    end
  end

  always_ff @(posedge clk) begin
    address <= row;
  end

  mesolite_clock_gate write_gate (
    .clk         (clk),
    .enable      (write | rst_i),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  // The queue bus is zero while clearing, because the queue is empty then,
  // so the clearing writes need no data multiplexer here.
  always_ff @(posedge write_clock) begin
    write_data <= queue_data;
  end

  // MACROS
  logic [255:0] macro_data;

  mesolite_sram_256x128 low_ways (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[127:0]),
    .read_data    (macro_data[127:0])
  );

  mesolite_sram_256x128 high_ways (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[255:128]),
    .read_data    (macro_data[255:128])
  );

  // READ REGISTER
  logic read_clock;

  mesolite_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_pending | rst_i),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

endmodule
