// Write-back queue of changed rows, one entry per row, on two write buses.
module mesolite_writeback_queue
  import mesolite_pkg::*;
#(
  parameter int BUSY_PORTS = 9
) (
  input  logic                             clk,
  input  logic                             rst_i,
  input  logic                             scan_en,
  input  logic                             lookup_write,
  input  logic [10:0]                      lookup_bucket,
  input  logic [255:0]                     lookup_row,
  input  logic                             cursor_write,
  input  logic [10:0]                      cursor_bucket,
  input  logic [255:0]                     cursor_row,
  input  logic [BUSY_PORTS-1:0]            busy_valid,    // row ops in ADDR..MATCH
  input  logic [BUSY_PORTS-1:0][10:0]      busy_bucket,
  input  logic [7:0]                       lookup_banks,  // banks read by the lookup lane
  input  logic [1:0][10:0]                 port_bucket,   // copy select, one port per lane
  output logic [1:0]                       port_hit,
  output logic [1:0][255:0]                port_row,
  output logic [1:0][10:0]                 bus_bucket,
  output logic [1:0][255:0]                bus_row,
  output logic [7:0]                       bus_banks,
  output logic [4:0]                       lookup_entries_next,
  output logic [2:0]                       cursor_entries
);

  logic [QUEUE_ENTRIES-1:0]        valid;
  logic [QUEUE_ENTRIES-1:0][10:0]  bucket;
  logic [QUEUE_ENTRIES-1:0][255:0] row;

  // MERGE OR ALLOCATE
  logic [QUEUE_ENTRIES-1:0] lookup_hit;
  logic [QUEUE_ENTRIES-1:0] cursor_hit;
  logic [QUEUE_ENTRIES-1:0] lookup_alloc;
  logic [QUEUE_ENTRIES-1:0] cursor_alloc;
  logic [QUEUE_ENTRIES-1:0] lookup_load;
  logic [QUEUE_ENTRIES-1:0] cursor_load;

  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : hit
    assign lookup_hit[e] = valid[e] & (bucket[e] == lookup_bucket);
    assign cursor_hit[e] = valid[e] & (bucket[e] == cursor_bucket);
  end

  // Lookup rows take the lowest free lookup entry, cursor rows the lowest
  // free cursor entry.
  always_comb begin
    logic found_lookup;
    logic found_cursor;
    found_lookup = 1'b0;
    found_cursor = 1'b0;
    lookup_alloc = '0;
    cursor_alloc = '0;
    for (int e = 0; e < LOOKUP_ENTRIES; e++) begin
      if (!valid[e] && !found_lookup) begin
        lookup_alloc[e] = 1'b1;
        found_lookup = 1'b1;
      end
    end
    for (int e = LOOKUP_ENTRIES; e < QUEUE_ENTRIES; e++) begin
      if (!valid[e] && !found_cursor) begin
        cursor_alloc[e] = 1'b1;
        found_cursor = 1'b1;
      end
    end
  end

  assign lookup_load = {QUEUE_ENTRIES{lookup_write}} & ((|lookup_hit) ? lookup_hit : lookup_alloc);
  assign cursor_load = {QUEUE_ENTRIES{cursor_write}} & ((|cursor_hit) ? cursor_hit : cursor_alloc);

  // ISSUE
  // An entry waits while an op of its row is between ADDR and MATCH, and
  // while the lookup lane reads its bank.
  logic [QUEUE_ENTRIES-1:0]      ready;
  logic [1:0][QUEUE_ENTRIES-1:0] issue;

  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : readiness
    logic [BUSY_PORTS-1:0] same_row;

    for (genvar p = 0; p < BUSY_PORTS; p++) begin : port
      assign same_row[p] = busy_valid[p] & (busy_bucket[p] == bucket[e]);
    end

    assign ready[e] = valid[e] & ~(|same_row) & ~lookup_banks[bucket[e][2:0]];
  end

  always_comb begin
    logic [1:0] found;
    found = '0;
    issue = '0;
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      for (int b = 0; b < 2; b++) begin
        if (ready[e] && (bucket[e][0] == b[0]) && !found[b]) begin
          issue[b][e] = 1'b1;
          found[b] = 1'b1;
        end
      end
    end
  end

  // Banks written this cycle, decoded per entry to keep the bus multiplexer
  // out of the cursor's arbitration path.
  always_comb begin
    bus_banks = '0;
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      if (issue[0][e] || issue[1][e]) begin
        bus_banks[bucket[e][2:0]] = 1'b1;
      end
    end
  end

  // With no entry selected a bus carries zero.
  always_comb begin
    bus_row = '0;
    bus_bucket = '0;
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        bus_row[b] = bus_row[b] | ({256{issue[b][e]}} & row[e]);
        bus_bucket[b] = bus_bucket[b] | ({11{issue[b][e]}} & bucket[e]);
      end
    end
  end

  // ENTRIES
  logic [QUEUE_ENTRIES-1:0] valid_next;

  assign valid_next = (valid & ~issue[0] & ~issue[1]) | lookup_load | cursor_load;

  always_ff @(posedge clk) begin
    if (rst_i) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : entry
    logic         entry_clock;
    logic [10:0]  entry_bucket;
    logic [255:0] entry_row;

    mesolite_clock_gate gate (
      .clk         (clk),
      .enable      (lookup_load[e] | cursor_load[e] | rst_i),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_bucket <= lookup_load[e] ? lookup_bucket : cursor_bucket;
      entry_row <= lookup_load[e] ? lookup_row : cursor_row;
    end

    assign bucket[e] = entry_bucket;
    assign row[e] = entry_row;
  end

  // COPY PORTS
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [QUEUE_ENTRIES-1:0] match;
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        match[e] = valid[e] & (bucket[e] == port_bucket[p]);
      end
      port_hit[p] = |match;
      port_row[p] = '0;
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        port_row[p] = port_row[p] | ({256{match[e]}} & row[e]);
      end
    end
  end

  // OCCUPANCY
  // Entries freed this cycle are counted one cycle late, which keeps the
  // issue logic out of the bubble decision.
  always_comb begin
    lookup_entries_next = '0;
    for (int e = 0; e < LOOKUP_ENTRIES; e++) begin
      lookup_entries_next = lookup_entries_next + 5'(valid[e] | lookup_load[e]);
    end
    cursor_entries = '0;
    for (int e = LOOKUP_ENTRIES; e < QUEUE_ENTRIES; e++) begin
      cursor_entries = cursor_entries + 3'(valid[e]);
    end
  end

endmodule
