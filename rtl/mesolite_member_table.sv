// One member table of two macros, each with its own channel registers.
module mesolite_member_table (
  input  logic             clk,
  input  logic             rst_i,
  input  logic             scan_en,
  input  logic             clear,
  input  logic [7:0]       clear_row,
  input  logic [1:0]       lookup_access,   // one bit per macro
  input  logic             lookup_write,
  input  logic [7:0]       lookup_row,
  input  logic [47:0]      write_members,   // lane l in bits [12l+11:12l]
  input  logic [1:0]       cursor_read,
  input  logic [7:0]       cursor_row,
  output logic [1:0][47:0] read_members
);

  // WRITE DATA
  logic        write;
  logic [47:0] write_data;
  logic        write_clock;

  assign write = clear | lookup_write;

  mesolite_clock_gate write_gate (
    .clk         (clk),
    .enable      (write | rst_i),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= clear ? '0 : write_members;
  end

  // MACRO CHANNELS
  for (genvar m = 0; m < 2; m++) begin : macro_channel
    logic        chip_enable;
    logic        write_enable;
    logic        read_pending;
    logic [7:0]  address;
    logic [63:0] macro_data;
    logic        read_clock;
    logic [47:0] read_word;

    always_ff @(posedge clk) begin
      if (rst_i) begin
        chip_enable <= 1'b0;
        write_enable <= 1'b0;
        read_pending <= 1'b0;
      end else begin
        chip_enable <= clear | lookup_access[m] | cursor_read[m];
        write_enable <= clear | (lookup_access[m] & lookup_write);
        read_pending <= chip_enable & ~write_enable;
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        address <= clear_row;
      end else if (lookup_access[m]) begin
        address <= lookup_row;
      end else begin
        address <= cursor_row;
      end
    end

    mesolite_sram_256x64 macro (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   ({4'b0, write_data[47:36], 4'b0, write_data[35:24],
                      4'b0, write_data[23:12], 4'b0, write_data[11:0]}),
      .read_data    (macro_data)
    );

    // READ REGISTER
    mesolite_clock_gate read_gate (
      .clk         (clk),
      .enable      (read_pending | rst_i),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
      read_word <= {macro_data[59:48], macro_data[43:32], macro_data[27:16], macro_data[11:0]};
    end

    assign read_members[m] = read_word;
  end

endmodule
