`timescale 1ns/1ps

module walk_order_tb;

  localparam real PERIOD_NS = 0.889;
  localparam int RESET_CYCLES = 6;
  localparam int CLEAR_LIMIT = 300;
  localparam int ANSWER_LIMIT = 64;
  localparam int READ_CYCLES = 24;
  localparam int REQUEST_CYCLES = 60;
  localparam int SHORT_WALK_LIMIT = 200;
  localparam int LONG_WALK_LIMIT = 6000;

  // PACKET CODES
  localparam bit [1:0] OP_LOOKUP = 2'd0;
  localparam bit [1:0] OP_CONFIG = 2'd2;
  localparam bit [3:0] CMD_DESC_WRITE = 4'd0;
  localparam bit [3:0] CMD_MEMBER_WRITE = 4'd2;
  localparam bit [3:0] CMD_MIGRATE = 4'd4;
  localparam bit [3:0] CMD_STATUS_READ = 4'd6;
  localparam bit [3:0] ST_INSERTED = 4'd2;
  localparam bit [3:0] ST_DONE = 4'd8;
  localparam bit [3:0] ST_BUSY = 4'd9;
  localparam bit [3:0] EVT_WALK_DONE = 4'd1;

  // PATHS
  localparam int PATH_P = 5;
  localparam int PATH_Q = 9;
  localparam int PATH_WHOLE = 17;
  localparam bit [10:0] BASE_P = 11'h200;
  localparam bit [10:0] BASE_SMALL_P = 11'h100;
  localparam bit [10:0] BASE_Q = 11'h600;

  // DESIGN PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         req_valid;
  logic [127:0] req_data;
  logic         req_credit;
  logic         rsp_valid;
  logic [63:0]  rsp_data;
  logic         evt_valid;
  logic         evt_ready;
  logic [15:0]  evt_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  mesolite_spr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_credit (req_credit),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (evt_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // LINK STATE
  typedef struct {
    bit [127:0] data;
    longint     sent;
    bit [63:0]  result;
    longint     answered;
  } request_t;

  typedef struct {
    bit [15:0] data;
    longint    cycle;
  } event_t;

  longint     cycle;
  longint     origin;
  int         credits;
  bit         link_up;
  bit [127:0] send_queue [$];
  request_t   requests [$];
  int         answered;
  event_t     events [$];

  string      case_name;
  int         case_errors;
  int         cases_failed;
  int         cases_run;

  event stepped;

  // CYCLE STEP
  // Outputs are sampled and inputs driven at the falling edge. The tag of a
  // request is its index in requests, so results are matched in order.
  bit clock_started = 1'b0;

  always @(posedge clk) clock_started <= 1'b1;

  always @(negedge clk) begin
    if (clock_started) begin
      step();
      ->stepped;
    end
  end

  task automatic step();
    int tag;

    cycle++;
    if (link_up) begin
      if ($isunknown({req_credit, rsp_valid, evt_valid})) begin
        $fatal(1, "walk_order: unknown control output in cycle %0d", cycle - origin);
      end
      if (rsp_valid) begin
        tag = rsp_data[63:48];
        if (answered >= requests.size() || tag != answered) begin
          $fatal(1, "walk_order: result with tag %0d in cycle %0d where tag %0d was due", tag,
                 cycle - origin, answered);
        end
        requests[tag].result = rsp_data;
        requests[tag].answered = cycle;
        answered++;
      end
      if (evt_valid && evt_ready) begin
        events.push_back('{evt_data, cycle});
      end
    end

    // SEND
    if (rst_n && credits > 0 && send_queue.size() > 0) begin
      req_data = send_queue.pop_front();
      req_valid = 1'b1;
      requests[req_data[111:96]].sent = cycle;
      credits--;
    end else begin
      req_valid = 1'b0;
    end
    if (rst_n && req_credit === 1'b1) begin
      credits++;
    end
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  task automatic wait_answers();
    longint start = cycle;
    while (answered < requests.size()) begin
      @(stepped);
      if (cycle - start > ANSWER_LIMIT + requests.size()) begin
        $fatal(1, "walk_order: %s: %0d of %0d results after %0d cycles", case_name, answered,
               requests.size(), cycle - start);
      end
    end
  endtask

  task automatic wait_sent(int index);
    while (requests[index].sent < 0) begin
      @(stepped);
    end
  endtask

  // Cycle in which the first WALK_DONE of the path after cycle after was on evt_valid, or -1
  function automatic longint walk_done(int path, longint after);
    foreach (events[i]) begin
      if (events[i].cycle > after && events[i].data[15:12] == EVT_WALK_DONE &&
          events[i].data[6:0] == path) begin
        return events[i].cycle;
      end
    end
    return -1;
  endfunction

  task automatic wait_walk_done(int path, longint after, longint deadline, output longint seen);
    seen = walk_done(path, after);
    while (seen < 0 && cycle < deadline) begin
      @(stepped);
      seen = walk_done(path, after);
    end
  endtask

  // RESET AND CLEARING
  task automatic reset_block();
    longint start;

    link_up = 1'b0;
    rst_n = 1'b0;
    req_valid = 1'b0;
    credits = 0;
    send_queue.delete();
    requests.delete();
    events.delete();
    answered = 0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;

    start = cycle;
    while (credits < 8) begin
      @(stepped);
      if (cycle - start > CLEAR_LIMIT) begin
        $fatal(1, "walk_order: %0d credits %0d cycles after reset", credits, cycle - start);
      end
    end
    link_up = 1'b1;
  endtask

  // PACKETS
  function automatic bit [31:0] crc32c(bit [95:0] key);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 96; i++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ key[i]) ? 32'h82F6_3B78 : 32'h0);
    end
    return ~crc;
  endfunction

  function automatic int send(bit [1:0] opcode, bit new_flow, int path, bit [95:0] key);
    request_t request;
    request.data = {opcode, new_flow, 7'(path), 6'b0, 16'(requests.size()), key};
    request.sent = -1;
    request.answered = -1;
    requests.push_back(request);
    send_queue.push_back(request.data);
    return requests.size() - 1;
  endfunction

  function automatic int send_config(int path, bit [3:0] command, bit [91:0] fields = '0);
    return send(OP_CONFIG, 1'b0, path, {command, fields});
  endfunction

  function automatic void describe(int path, bit [10:0] base, bit [3:0] size);
    bit [91:0] fields = '0;
    fields[91] = 1'b1;
    fields[90:80] = base;
    fields[79:76] = size;
    void'(send_config(path, CMD_DESC_WRITE, fields));
  endfunction

  function automatic bit [91:0] member_write(bit table_select, bit [10:0] bucket, bit [11:0] member);
    bit [91:0] fields = '0;
    fields[91] = table_select;
    fields[90:80] = bucket;
    fields[47:0] = {4{member}};
    return fields;
  endfunction

  // One new flow in each of the four buckets of a size-2 path
  function automatic void insert_flows(int path);
    bit [95:0] key = 96'h5EED_0000;
    for (int lane = 0; lane < 4; lane++) begin
      while (crc32c(key) % 4 != lane) begin
        key++;
      end
      void'(send(OP_LOOKUP, 1'b1, path, key));
    end
  endfunction

  // CHECKS
  function automatic void fail(longint at, string message);
    case_errors++;
    $error("walk_order: %s cycle %0d: %s", case_name, at - origin, message);
  endfunction

  function automatic bit [3:0] status(int index);
    return requests[index].result[47:44];
  endfunction

  function automatic bit [31:0] answer(int index);
    return requests[index].result[31:0];
  endfunction

  function automatic void expect_status(int index, bit [3:0] expected);
    if (status(index) != expected) begin
      fail(requests[index].answered, $sformatf("status %0d for %h, expected %0d", status(index),
           requests[index].data, expected));
    end
  endfunction

  function automatic void expect_all(int first, int last, bit [3:0] expected);
    for (int i = first; i <= last; i++) begin
      expect_status(i, expected);
    end
  endfunction

  function automatic void check_events();
    foreach (events[i]) begin
      if (events[i].data[15:12] != EVT_WALK_DONE || events[i].data[11:7] != 0) begin
        fail(events[i].cycle, $sformatf("unexpected event %04h", events[i].data));
      end
    end
  endfunction

  task automatic begin_case(string name);
    case_name = name;
    case_errors = 0;
    cases_run++;
    reset_block();
    origin = cycle;
  endtask

  function automatic void check_config_answers();
    foreach (requests[i]) begin
      if (requests[i].data[127:126] == OP_CONFIG && (requests[i].result[43:32] != 0 ||
          (status(i) != ST_DONE && answer(i) != 0))) begin
        fail(requests[i].answered, $sformatf("answer %h to %h", requests[i].result, requests[i].data));
      end
    end
  endfunction

  function automatic void end_case();
    check_events();
    check_config_answers();
    if (case_errors == 0) begin
      $display("walk_order: %s PASS", case_name);
    end else begin
      $display("walk_order: %s FAIL, %0d errors", case_name, case_errors);
      cases_failed++;
    end
  endfunction

  // STATE COUNT
  // The count of a new walk starts from zero at its MIGRATE, never falls and
  // rises by at most two a cycle, whatever the walk before it left.
  task automatic run_state_count(string name, int first, bit [10:0] base, bit [3:0] size, int walk_limit);
    int      migrate;
    int      read;
    int      previous;
    longint  previous_cycle;
    bit      active;
    longint  done;
    string   counts = "";
    bit [31:0] state;

    begin_case(name);
    describe(first, base, size);
    describe(PATH_Q, BASE_Q, 4'd2);
    wait_answers();
    expect_all(0, 1, ST_DONE);

    // first walk
    migrate = send_config(first, CMD_MIGRATE);
    wait_answers();
    expect_status(migrate, ST_DONE);
    wait_walk_done(first, requests[migrate].sent, requests[migrate].sent + walk_limit, done);
    if (done < 0) begin
      fail(cycle, $sformatf("no WALK_DONE of path %0d within %0d cycles", first, walk_limit));
    end
    $display("walk_order: %s WALK_DONE of the first walk %0d cycles after its MIGRATE", case_name,
             done - requests[migrate].sent);
    read = send_config(PATH_Q, CMD_STATUS_READ);
    wait_answers();
    expect_status(read, ST_DONE);
    state = answer(read);
    if (state[31] || state[11:0] != 12'(1 << size)) begin
      fail(requests[read].sent, $sformatf("STATE %h after the first walk, expected [31]=0, count %0d",
           state, 1 << size));
    end

    // second walk with a read a cycle
    migrate = send_config(PATH_Q, CMD_MIGRATE);
    for (int i = 0; i < READ_CYCLES; i++) begin
      void'(send_config(PATH_Q, CMD_STATUS_READ));
    end
    wait_answers();
    origin = requests[migrate].sent;
    expect_status(migrate, ST_DONE);
    expect_all(migrate + 1, migrate + READ_CYCLES, ST_DONE);

    // The MIGRATE itself counts as a read of zero.
    previous = 0;
    previous_cycle = origin;
    active = 1'b1;
    for (int i = migrate + 1; i <= migrate + READ_CYCLES; i++) begin
      state = answer(i);
      counts = {counts, $sformatf(" %0d%s", state[11:0], state[31] ? "" : "i")};
      if (state[29:23] != PATH_Q || state[31] != active && (state[31] || i == migrate + 1)) begin
        fail(requests[i].sent, $sformatf("STATE %h does not show the walk of path Q", state));
      end
      if (state[11:0] < previous ||
          state[11:0] > previous + 2 * (requests[i].sent - previous_cycle)) begin
        fail(requests[i].sent, $sformatf("STATE %h, count %0d after %0d read %0d cycles before",
             state, state[11:0], previous, requests[i].sent - previous_cycle));
      end
      active = state[31];
      previous = state[11:0];
      previous_cycle = requests[i].sent;
    end
    $display("walk_order: %s counts after the MIGRATE in cycle 0 (i: walk inactive):%s", case_name,
             counts);

    wait_walk_done(PATH_Q, origin, origin + SHORT_WALK_LIMIT, done);
    if (done < 0) begin
      fail(cycle, $sformatf("no WALK_DONE of path Q within %0d cycles", SHORT_WALK_LIMIT));
    end
    end_case();
  endtask

  // MEMBER WRITE BUSY
  // The WALK_DONE must come while the writes still go in, and after every
  // BUSY answer.
  task automatic run_write_busy();
    int      migrate;
    int      first;
    int      busy;
    int      last_busy;
    longint  done;

    begin_case("write_busy");
    describe(PATH_P, BASE_SMALL_P, 4'd2);
    describe(PATH_Q, BASE_Q, 4'd2);
    insert_flows(PATH_P);
    wait_answers();
    expect_all(0, 1, ST_DONE);
    expect_all(2, 5, ST_INSERTED);

    migrate = send_config(PATH_P, CMD_MIGRATE);
    first = migrate + 1;
    // The writes go under Q's header, so they do not read P's descriptor and
    // only the BUSY rule can hold the WALK_DONE behind them.
    for (int i = 1; i <= REQUEST_CYCLES; i++) begin
      void'(send_config(PATH_Q, CMD_MEMBER_WRITE, member_write(1'b0, BASE_SMALL_P | 11'(i % 4), 12'(i))));
    end
    wait_sent(migrate);
    origin = requests[migrate].sent;
    wait_walk_done(PATH_P, origin, origin + REQUEST_CYCLES, done);
    wait_answers();
    expect_status(migrate, ST_DONE);
    if (done < 0) begin
      fail(cycle, $sformatf("no WALK_DONE of path P by cycle %0d", REQUEST_CYCLES));
    end

    // answers: BUSY while the walk runs, DONE after
    busy = 0;
    last_busy = -1;
    for (int i = first; i < first + REQUEST_CYCLES; i++) begin
      if (answer(i) != 0 || !(status(i) inside {ST_DONE, ST_BUSY})) begin
        fail(requests[i].answered, $sformatf("answer %h to a MEMBER_WRITE", requests[i].result));
      end
      if (status(i) == ST_BUSY) begin
        busy++;
        last_busy = i;
        if (i > first && status(i - 1) == ST_DONE) begin
          fail(requests[i].answered, "BUSY after a DONE answer");
        end
        if (done >= 0 && requests[i].answered >= done) begin
          fail(requests[i].answered, $sformatf("BUSY answer to the write of cycle %0d after WALK_DONE in cycle %0d",
                                               requests[i].sent - origin, done - origin));
        end
      end
    end
    if (status(first) != ST_BUSY || status(first + REQUEST_CYCLES - 1) != ST_DONE) begin
      fail(requests[first].answered, "writes were not BUSY during the walk and DONE after it");
    end
    if (last_busy >= 0) begin
      $display("walk_order: write_busy WALK_DONE in cycle %0d, %0d BUSY answers, the last to the write of cycle %0d in cycle %0d",
               done - origin, busy, requests[last_busy].sent - origin,
               requests[last_busy].answered - origin);
    end
    end_case();
  endtask

  // MIGRATE BUSY
  // A MIGRATE refused while a walk was active (the STATE read after it shows
  // [31]=1) must be answered before that walk's WALK_DONE. Refusals after the
  // walk ended may be answered later.
  task automatic run_migrate_busy();
    int        migrate;
    int        first;
    int        refused;
    int        late;
    longint    done;
    longint    walk_end;
    longint    accepted;
    bit [31:0] state_before;
    bit [31:0] state_after;
    string     taken = "";

    begin_case("migrate_busy");
    describe(PATH_P, BASE_SMALL_P, 4'd2);
    describe(PATH_Q, BASE_Q, 4'd2);
    insert_flows(PATH_P);
    wait_answers();
    expect_all(0, 1, ST_DONE);
    expect_all(2, 5, ST_INSERTED);

    migrate = send_config(PATH_P, CMD_MIGRATE);
    first = migrate + 1;
    for (int i = 0; i < REQUEST_CYCLES / 2; i++) begin
      void'(send_config(PATH_Q, CMD_MIGRATE));
      void'(send_config(PATH_Q, CMD_STATUS_READ));
    end
    wait_sent(migrate);
    origin = requests[migrate].sent;
    wait_walk_done(PATH_P, origin, origin + REQUEST_CYCLES, done);
    wait_answers();
    expect_status(migrate, ST_DONE);
    if (done < 0) begin
      fail(cycle, $sformatf("no WALK_DONE of path P by cycle %0d", REQUEST_CYCLES));
    end

    accepted = -1;
    for (int i = first; i < first + REQUEST_CYCLES; i += 2) begin
      if (status(i) == ST_DONE) begin
        accepted = requests[i].sent;
        taken = {taken, $sformatf(" %0d", accepted - origin)};
      end
    end
    if (accepted >= 0) begin
      wait_walk_done(PATH_Q, accepted, accepted + SHORT_WALK_LIMIT, walk_end);
      if (walk_end < 0) begin
        fail(cycle, $sformatf("no WALK_DONE of path Q within %0d cycles", SHORT_WALK_LIMIT));
      end
    end

    // answers against the STATE reads around them
    refused = 0;
    late = 0;
    state_before = 32'hFFFF_FFFF;
    for (int i = first; i < first + REQUEST_CYCLES; i += 2) begin
      expect_status(i + 1, ST_DONE);
      state_after = answer(i + 1);
      if (answer(i) != 0 || !(status(i) inside {ST_DONE, ST_BUSY})) begin
        fail(requests[i].answered, $sformatf("answer %h to a MIGRATE", requests[i].result));
      end
      if (status(i) == ST_DONE && !(state_after[31] && state_after[29:23] == PATH_Q)) begin
        fail(requests[i + 1].sent, $sformatf("MIGRATE of Q taken, STATE %h after it", state_after));
      end
      if (status(i) == ST_BUSY && !state_before[31] && !state_before[30] && state_before[22:20] == 0) begin
        fail(requests[i].answered, $sformatf("MIGRATE BUSY after an idle STATE %h", state_before));
      end
      if (status(i) == ST_BUSY && state_after[31]) begin
        refused++;
        walk_end = walk_done(state_after[29:23], requests[i].sent);
        if (walk_end >= 0 && requests[i].answered >= walk_end) begin
          late++;
          fail(requests[i].answered, $sformatf("BUSY answer to the MIGRATE of cycle %0d after WALK_DONE of path %0d in cycle %0d",
               requests[i].sent - origin, state_after[29:23], walk_end - origin));
        end
      end
      state_before = state_after;
    end
    if (refused == 0) begin
      fail(cycle, "no MIGRATE was refused during the walk");
    end
    $display("walk_order: migrate_busy WALK_DONE of P in cycle %0d, %0d MIGRATEs refused in a walk, %0d late, Q taken in cycles%s",
             done - origin, refused, late, taken);
    end_case();
  endtask

  // MAIN
  initial begin
    string selected;

    rst_n = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    evt_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    origin = 0;
    link_up = 1'b0;
    cases_run = 0;
    cases_failed = 0;

    if (crc32c(96'h0123456789abcdef01234567) != 32'h023693E3 || crc32c(96'h0) != 32'h2B60B55D) begin
      $fatal(1, "walk_order: CRC-32C check values do not match");
    end
    if (!$value$plusargs("case=%s", selected)) begin
      selected = "all";
    end

    if (selected == "all" || selected == "state_count") begin
      run_state_count("state_count", PATH_P, BASE_P, 4'd5, SHORT_WALK_LIMIT);
    end
    if (selected == "all" || selected == "state_count_long") begin
      run_state_count("state_count_long", PATH_WHOLE, 11'h000, 4'd11, LONG_WALK_LIMIT);
    end
    if (selected == "all" || selected == "write_busy") begin
      run_write_busy();
    end
    if (selected == "all" || selected == "migrate_busy") begin
      run_migrate_busy();
    end

    // VERDICT
    if (cases_run == 0) begin
      $fatal(1, "walk_order: no case named %s", selected);
    end
    if (cases_failed == 0) begin
      $display("walk_order: PASS");
    end else begin
      $display("walk_order: FAIL, %0d of %0d cases failed", cases_failed, cases_run);
    end
    $finish;
  end

endmodule
