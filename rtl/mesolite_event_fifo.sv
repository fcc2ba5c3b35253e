// Four-entry event FIFO with its head on the evt_* ports.
module mesolite_event_fifo
  import mesolite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_i,
  input  logic        scan_en,
  input  logic        walk_push,
  input  logic        stall_push,
  input  logic [6:0]  walk_path,
  input  logic        overflow_valid,
  input  logic [10:0] overflow_set,
  input  logic        evt_ready,
  output logic        evt_valid,
  output logic [15:0] evt_data,
  output logic        event_space,        // a walk-complete event can enter
  output logic        walk_event_queued,
  output logic [2:0]  event_count,
  output logic [15:0] overflow_drops
);

  logic [EVENT_ENTRIES-1:0] valid;         // filled from entry 0 up
  logic [EVENT_ENTRIES-1:0] walk_entry;
  logic [15:0]              words [EVENT_ENTRIES];

  // OCCUPANCY
  logic       pop;
  logic [2:0] kept;
  logic [2:0] overflow_slot;
  logic       overflow_push;

  assign pop = valid[0] & evt_ready;

  always_comb begin
    event_count = '0;
    for (int e = 0; e < EVENT_ENTRIES; e++) begin
      event_count = event_count + 3'(valid[e]);
    end
  end

  assign kept = event_count - 3'(pop);
  assign event_space = (kept != 3'(EVENT_ENTRIES));
  assign walk_event_queued = |(valid & walk_entry);

  // An event of the walking path goes ahead of a set overflow of the same
  // cycle, and the overflow is dropped if that fills the FIFO.
  logic path_push;

  assign path_push = walk_push | stall_push;
  assign overflow_slot = kept + 3'(path_push);
  assign overflow_push = overflow_valid & (overflow_slot != 3'(EVENT_ENTRIES));

  // ENTRIES
  logic [15:0] path_word;
  logic [15:0] overflow_word;

  assign path_word = {stall_push ? EVT_WALK_STALLED : EVT_WALK_DONE, 5'b0, walk_path};
  assign overflow_word = {EVT_SET_OVERFLOW, 1'b0, overflow_set};

  for (genvar e = 0; e < EVENT_ENTRIES; e++) begin : entry
    logic        write_path;
    logic        write_overflow;
    logic        shift_in;
    logic        next_valid;
    logic        next_walk;
    logic [15:0] next_word;
    logic        gated_clk;

    assign write_path = path_push & (kept == 3'(e));
    assign write_overflow = overflow_push & (overflow_slot == 3'(e));

    if (e < EVENT_ENTRIES - 1) begin : upper
      assign shift_in = pop & valid[e+1];
      assign next_word = write_path ? path_word : write_overflow ? overflow_word : words[e+1];
      assign next_walk = write_path ? walk_push : (~write_overflow & walk_entry[e+1]);
      assign next_valid = write_path | write_overflow | (pop ? valid[e+1] : valid[e]);
    end else begin : top
      assign shift_in = 1'b0;
      assign next_word = write_path ? path_word : overflow_word;
      assign next_walk = write_path & walk_push;
      assign next_valid = write_path | write_overflow | (~pop & valid[e]);
    end

    mesolite_clock_gate gate (
      .clk         (clk),
      .enable      (write_path | write_overflow | shift_in | rst_i),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [15:0] stored_word;
    logic        stored_walk;
    logic        stored_valid;

    always_ff @(posedge gated_clk) begin
      if (rst_i) begin
        stored_word <= '0;
        stored_walk <= 1'b0;
      end else begin
        stored_word <= next_word;
        stored_walk <= next_walk;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_i) begin
        stored_valid <= 1'b0;
      end else begin
        stored_valid <= next_valid;
      end
    end

    assign words[e] = stored_word;
    assign walk_entry[e] = stored_walk;
    assign valid[e] = stored_valid;
  end

  assign evt_valid = valid[0];
  assign evt_data = words[0];

  // DROPPED OVERFLOWS
  mesolite_saturating_counter #(
    .WIDTH (16)
  ) drops (
    .clk       (clk),
    .rst_i     (rst_i),
    .scan_en   (scan_en),
    .increment (overflow_valid & ~overflow_push),
    .count     (overflow_drops)
  );

endmodule
