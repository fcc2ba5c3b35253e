// Migration cursor: walks the range of the migrating path one member word at a time.
module mesolite_cursor
  import mesolite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_i,
  input  logic                  scan_en,
  input  logic                  walk_accept,    // MIGRATE accepted at HASH
  input  logic                  start,
  input  logic [10:0]           start_base,
  input  logic [3:0]            start_size,
  input  logic                  start_sel,
  input  logic                  start_epoch,
  input  logic [1:0][1:0]       member_busy,    // [table][macro] taken by the lookup lane
  input  logic [1:0][1:0][47:0] member_words,   // [table][macro] read registers
  input  logic [7:0]            bank_busy,      // lookup reads and queue writes
  input  logic                  takeover,
  input  logic [1:0]            takeover_lane,
  input  logic                  lookup_valid,   // lookup-lane row op leaving ADDR
  input  logic [10:0]           lookup_bucket,
  input  logic [2:0]            cursor_entries,
  input  logic [3:0]            lane_ops,       // cursor ops in BANK, SRAM, READ, MATCH
  input  logic                  lookup_stamps,  // stamping lookups in BANK..MATCH
  output logic                  head_valid,
  output logic [7:0]            head_row,
  output logic                  head_macro,
  output logic [3:0]            head_waiting,
  output logic                  walk_epoch,
  output logic [1:0][1:0]       fetch_read,
  output logic [7:0]            fetch_row,
  output logic                  issue,
  output logic [10:0]           issue_bucket,
  output logic [11:0]           issue_member,
  output logic                  walk_finished,
  output logic                  walk_advance,   // walk_progress moves at the next edge
  output logic [11:0]           walk_progress
);

  // WALK RANGE
  logic        walk_active;
  logic        old_table;
  logic [10:0] first;
  logic [10:0] mask;
  logic [10:0] last;
  logic        range_clock;

  mesolite_clock_gate range_gate (
    .clk         (clk),
    .enable      (start | rst_i),
    .test_enable (scan_en),
    .gated_clk   (range_clock)
  );

  always_ff @(posedge range_clock) begin
    old_table <= ~start_sel;
    walk_epoch <= start_epoch;
    first <= start_base;
    mask <= 11'((12'd1 << start_size) - 12'd1);
  end

  assign last = first | mask;

  // GROUP BUFFER
  // The head group issues its buckets while the next word is on its way.
  logic        next_valid;
  logic [7:0]  next_row;
  logic        next_macro;
  logic [3:0]  next_waiting;
  logic [47:0] next_word;
  logic [47:0] head_word;

  // FETCH POINTER
  logic       fetch_pending;
  logic [7:0] fetch_macro_row;
  logic       fetch_macro;
  logic       fetch;
  logic [1:0] slots_used;

  logic [2:0]      flight_valid;   // BANK, SRAM, READ
  logic [2:0][7:0] flight_row;
  logic [2:0]      flight_macro;

  assign slots_used = 2'(head_valid) + 2'(next_valid) + 2'(flight_valid[0]) + 2'(flight_valid[1]) + 2'(flight_valid[2]);
  assign fetch = walk_active & fetch_pending & (slots_used < 2'd2) & ~member_busy[old_table][fetch_macro];

  for (genvar t = 0; t < 2; t++) begin : fetch_table
    for (genvar m = 0; m < 2; m++) begin : fetch_macro_select
      assign fetch_read[t][m] = fetch & (old_table == t[0]) & (fetch_macro == m[0]);
    end
  end

  assign fetch_row = fetch_macro_row;

  always_ff @(posedge clk) begin
    if (rst_i) begin
      fetch_pending <= 1'b0;
    end else if (start) begin
      fetch_pending <= 1'b1;
      fetch_macro_row <= start_base[10:3];
      fetch_macro <= start_base[0];
    end else if (fetch) begin
      if (fetch_macro != last[0]) begin
        fetch_macro <= 1'b1;
      end else begin
        fetch_macro <= first[0];
        fetch_macro_row <= fetch_macro_row + 1'b1;
        fetch_pending <= (fetch_macro_row != last[10:3]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_i) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], fetch};
    end
  end

  always_ff @(posedge clk) begin
    flight_row <= {flight_row[1:0], fetch_macro_row};
    flight_macro <= {flight_macro[1:0], fetch_macro};
  end

  // RETURNED GROUP
  logic        push;
  logic [7:0]  push_row;
  logic        push_macro;
  logic [3:0]  push_waiting;
  logic [47:0] push_word;

  assign push = flight_valid[2];
  assign push_row = flight_row[2];
  assign push_macro = flight_macro[2];
  assign push_word = member_words[old_table][push_macro];

  for (genvar l = 0; l < 4; l++) begin : lane_range
    assign push_waiting[l] = ((({push_row, 2'(l), push_macro}) & ~mask) == first);
  end

  // HEAD GROUP
  // A lookup that follows one of the same bucket leaves its bank free, so
  // the cursor also stays off the lookup's own bucket to keep two ops on one
  // set out of one stage.
  logic [3:0] lookup_here;
  logic [3:0] candidate;
  logic [3:0] issue_lane;
  logic [3:0] taken;
  logic [3:0] waiting_after;
  logic       place_free;
  logic       head_done;

  for (genvar l = 0; l < 4; l++) begin : lane_issue
    assign lookup_here[l] = lookup_valid & (lookup_bucket == {head_row, 2'(l), head_macro});
    assign candidate[l] = head_waiting[l] & ~bank_busy[{2'(l), head_macro}] & ~lookup_here[l];
  end

  assign place_free = (4'(lane_ops[0]) + 4'(lane_ops[1]) + 4'(lane_ops[2]) + 4'(lane_ops[3]) + 4'(cursor_entries)) < 4'd4;
  assign issue = head_valid & place_free & (|candidate);

  always_comb begin
    logic found;
    found = 1'b0;
    issue_lane = '0;
    for (int l = 0; l < 4; l++) begin
      if (candidate[l] && !found) begin
        issue_lane[l] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    issue_bucket = {head_row, 2'b00, head_macro};
    issue_member = '0;
    for (int l = 0; l < 4; l++) begin
      if (issue_lane[l]) begin
        issue_bucket[2:1] = 2'(l);
        issue_member = head_word[12*l +: 12];
      end
    end
  end

  assign taken = takeover ? (4'b0001 << takeover_lane) : 4'b0000;
  assign waiting_after = head_waiting & ~(issue ? issue_lane : 4'b0000) & ~taken;
  assign head_done = head_valid & (waiting_after == 4'b0000);

  // GROUP UPDATE
  // A finished head group is loaded from the buffer one cycle later, which
  // keeps the bank arbitration out of the head register's gate enable.
  logic head_load;
  logic next_load;
  logic head_clock;
  logic next_clock;

  assign head_load = ~head_valid & (next_valid | push);
  assign next_load = push & (head_valid | next_valid);

  always_ff @(posedge clk) begin
    if (rst_i || start) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (!head_valid) begin
      head_valid <= next_valid | push;
      head_waiting <= next_valid ? next_waiting : push_waiting;
      next_valid <= next_valid & push;
    end else begin
      head_valid <= ~head_done;
      head_waiting <= waiting_after;
      next_valid <= next_valid | push;
    end
  end

  mesolite_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load | rst_i),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_row <= next_valid ? next_row : push_row;
    head_macro <= next_valid ? next_macro : push_macro;
    head_word <= next_valid ? next_word : push_word;
  end

  mesolite_clock_gate next_gate (
    .clk         (clk),
    .enable      (next_load | rst_i),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_row <= push_row;
    next_macro <= push_macro;
    next_waiting <= push_waiting;
    next_word <= push_word;
  end

  // WALK END
  // Progress counts a bucket one cycle after its issue or takeover, to keep
  // the adder off the arbitration path. It clears when HASH accepts the
  // MIGRATE, about six cycles before the start reaches the cursor, because
  // STATE shows the new walk from that cycle on.
  logic all_issued;
  logic issued;
  logic taken_over;

  assign all_issued = ~fetch_pending & ~head_valid & ~next_valid & ~(|flight_valid);

  always_ff @(posedge clk) begin
    if (rst_i) begin
      walk_active <= 1'b0;
      walk_finished <= 1'b0;
      walk_progress <= '0;
      issued <= 1'b0;
      taken_over <= 1'b0;
    end else begin
      walk_finished <= walk_active & all_issued & ~(|lane_ops) & ~lookup_stamps;
      issued <= issue;
      taken_over <= takeover;
      if (start) begin
        walk_active <= 1'b1;
      end else if (walk_active && all_issued && !(|lane_ops) && !lookup_stamps) begin
        walk_active <= 1'b0;
      end
      if (walk_accept) begin
        walk_progress <= '0;
      end else begin
        walk_progress <= walk_progress + 12'(issued) + 12'(taken_over);
      end
    end
  end

  assign walk_advance = issued | taken_over;

endmodule
