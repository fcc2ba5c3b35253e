// Service-path descriptor table in flip-flops.
module mesolite_descriptors
  import mesolite_pkg::*;
#(
  parameter int PATHS = 64
) (
  input  logic        clk,
  input  logic        rst_i,
  input  logic        scan_en,
  input  logic [6:0]  read_path,
  output descriptor_t read_desc,      // zero for a path of PATHS or more
  input  logic        write_enable,
  input  logic [6:0]  write_path,
  input  descriptor_t write_desc,
  input  logic        clear_enable,   // walk end: clears migrating
  input  logic [6:0]  clear_path
);

  descriptor_t entries [PATHS];

  // ENTRIES
  // The migrating bit is kept apart from the gated group, so that the
  // walk-end clear does not put a hold multiplexer on every other bit.
  for (genvar p = 0; p < PATHS; p++) begin : entry
    logic        entry_write;
    logic        entry_clear;
    logic        gated_clk;
    logic [$bits(descriptor_t)-2:0] settings;  // all fields but migrating
    logic                           migrating;

    assign entry_write = write_enable & (write_path == 7'(p));
    assign entry_clear = clear_enable & (clear_path == 7'(p));

    mesolite_clock_gate gate (
      .clk         (clk),
      .enable      (entry_write | rst_i),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst_i) begin
        settings <= '0;
      end else begin
        settings <= write_desc[$bits(descriptor_t)-1:1];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_i) begin
        migrating <= 1'b0;
      end else if (entry_write) begin
        migrating <= write_desc.migrating;
      end else if (entry_clear) begin
        migrating <= 1'b0;
      end
    end

    assign entries[p] = {settings, migrating};
  end

  // READ
  always_comb begin
    read_desc = '0;
    for (int p = 0; p < PATHS; p++) begin
      read_desc = read_desc | (entries[p] & {$bits(descriptor_t){read_path == 7'(p)}});
    end
  end

endmodule
