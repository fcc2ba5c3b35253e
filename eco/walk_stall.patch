diff --git a/design.json b/design.json
index 2867b70..4b98cb1 100644
--- a/design.json
+++ b/design.json
@@ -58,7 +58,8 @@
       "+test=bubbles +seed=8",
       "+test=mixed +seed=9",
       "+test=mixed +seed=10",
-      "+test=stamp_merge +seed=11"
+      "+test=stamp_merge +seed=11",
+      "+test=hot_bank +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/mesolite_core.sv b/rtl/mesolite_core.sv
index fbb99c5..8d6ca22 100644
--- a/rtl/mesolite_core.sv
+++ b/rtl/mesolite_core.sv
@@ -17,6 +17,7 @@ module mesolite_core
   output logic [10:0] overflow_set,
   output logic        walk_finished,
   output logic        mig_in_flight,
+  output logic        walk_advance,
   output logic [11:0] walk_progress
 );
 
@@ -159,6 +160,7 @@ module mesolite_core
     .issue_bucket   (issue_bucket),
     .issue_member   (issue_member),
     .walk_finished  (walk_finished),
+    .walk_advance   (walk_advance),
     .walk_progress  (walk_progress)
   );
 
diff --git a/rtl/mesolite_cursor.sv b/rtl/mesolite_cursor.sv
index c34bc1b..25a898f 100644
--- a/rtl/mesolite_cursor.sv
+++ b/rtl/mesolite_cursor.sv
@@ -31,6 +31,7 @@ module mesolite_cursor
   output logic [10:0]           issue_bucket,
   output logic [11:0]           issue_member,
   output logic                  walk_finished,
+  output logic                  walk_advance,   // walk_progress moves at the next edge
   output logic [11:0]           walk_progress
 );
 
@@ -268,4 +269,6 @@ module mesolite_cursor
     end
   end
 
+  assign walk_advance = issued | taken_over;
+
 endmodule
diff --git a/rtl/mesolite_event_fifo.sv b/rtl/mesolite_event_fifo.sv
index 7cb41e1..3a3b2cb 100644
--- a/rtl/mesolite_event_fifo.sv
+++ b/rtl/mesolite_event_fifo.sv
@@ -6,6 +6,7 @@ module mesolite_event_fifo
   input  logic        rst_i,
   input  logic        scan_en,
   input  logic        walk_push,
+  input  logic        stall_push,
   input  logic [6:0]  walk_path,
   input  logic        overflow_valid,
   input  logic [10:0] overflow_set,
@@ -41,20 +42,23 @@ module mesolite_event_fifo
   assign event_space = (kept != 3'(EVENT_ENTRIES));
   assign walk_event_queued = |(valid & walk_entry);
 
-  // The walk-complete event goes ahead of a set overflow of the same
+  // An event of the walking path goes ahead of a set overflow of the same
   // cycle, and the overflow is dropped if that fills the FIFO.
-  assign overflow_slot = kept + 3'(walk_push);
+  logic path_push;
+
+  assign path_push = walk_push | stall_push;
+  assign overflow_slot = kept + 3'(path_push);
   assign overflow_push = overflow_valid & (overflow_slot != 3'(EVENT_ENTRIES));
 
   // ENTRIES
-  logic [15:0] walk_word;
+  logic [15:0] path_word;
   logic [15:0] overflow_word;
 
-  assign walk_word = {EVT_WALK_DONE, 5'b0, walk_path};
+  assign path_word = {stall_push ? EVT_WALK_STALLED : EVT_WALK_DONE, 5'b0, walk_path};
   assign overflow_word = {EVT_SET_OVERFLOW, 1'b0, overflow_set};
 
   for (genvar e = 0; e < EVENT_ENTRIES; e++) begin : entry
-    logic        write_walk;
+    logic        write_path;
     logic        write_overflow;
     logic        shift_in;
     logic        next_valid;
@@ -62,24 +66,24 @@ module mesolite_event_fifo
     logic [15:0] next_word;
     logic        gated_clk;
 
-    assign write_walk = walk_push & (kept == 3'(e));
+    assign write_path = path_push & (kept == 3'(e));
     assign write_overflow = overflow_push & (overflow_slot == 3'(e));
 
     if (e < EVENT_ENTRIES - 1) begin : upper
       assign shift_in = pop & valid[e+1];
-      assign next_word = write_walk ? walk_word : write_overflow ? overflow_word : words[e+1];
-      assign next_walk = write_walk | (~write_overflow & walk_entry[e+1]);
-      assign next_valid = write_walk | write_overflow | (pop ? valid[e+1] : valid[e]);
+      assign next_word = write_path ? path_word : write_overflow ? overflow_word : words[e+1];
+      assign next_walk = write_path ? walk_push : (~write_overflow & walk_entry[e+1]);
+      assign next_valid = write_path | write_overflow | (pop ? valid[e+1] : valid[e]);
     end else begin : top
       assign shift_in = 1'b0;
-      assign next_word = write_walk ? walk_word : overflow_word;
-      assign next_walk = write_walk;
-      assign next_valid = write_walk | write_overflow | (~pop & valid[e]);
+      assign next_word = write_path ? path_word : overflow_word;
+      assign next_walk = write_path & walk_push;
+      assign next_valid = write_path | write_overflow | (~pop & valid[e]);
     end
 
     mesolite_clock_gate gate (
       .clk         (clk),
-      .enable      (write_walk | write_overflow | shift_in | rst_i),
+      .enable      (write_path | write_overflow | shift_in | rst_i),
       .test_enable (scan_en),
       .gated_clk   (gated_clk)
     );
diff --git a/rtl/mesolite_hash_stage.sv b/rtl/mesolite_hash_stage.sv
index 65f717d..4877d4a 100644
--- a/rtl/mesolite_hash_stage.sv
+++ b/rtl/mesolite_hash_stage.sv
@@ -26,6 +26,7 @@ module mesolite_hash_stage
   input  logic        migrate_busy,
   input  logic [2:0]  event_count,
   input  logic [11:0] walk_progress,
+  input  logic        walk_stalled,
   input  logic [15:0] overflow_drops,
   output logic        hash_valid,
   output hash_op_t    hash_op
@@ -86,7 +87,7 @@ module mesolite_hash_stage
   logic [31:0] state_word;
   logic [15:0] bubbles;
 
-  assign state_word = {walk_active, walk_pending, walk_path, event_count, 8'b0, walk_progress};
+  assign state_word = {walk_active, walk_pending, walk_path, event_count, 7'b0, walk_stalled, walk_progress};
 
   // DECODE
   kind_t       kind;
diff --git a/rtl/mesolite_pkg.sv b/rtl/mesolite_pkg.sv
index eb0301a..2cd41fd 100644
--- a/rtl/mesolite_pkg.sv
+++ b/rtl/mesolite_pkg.sv
@@ -35,6 +35,7 @@ package mesolite_pkg;
   // EVENT TYPES
   localparam logic [3:0] EVT_WALK_DONE    = 4'd1;
   localparam logic [3:0] EVT_SET_OVERFLOW = 4'd2;
+  localparam logic [3:0] EVT_WALK_STALLED = 4'd3;
 
   // SIZES
   localparam int BANKS         = 8;
@@ -90,6 +91,7 @@ package mesolite_pkg;
   // FRONT END
   localparam int RECEIVER_ENTRIES = 8;
   localparam int EVENT_ENTRIES    = 4;
+  localparam int STALL_CYCLES     = 4096;   // cycles without progress before WALK_STALLED
 
   // STATUS REGISTERS
   localparam logic [3:0] REG_STATE          = 4'd0;
diff --git a/rtl/mesolite_spr.sv b/rtl/mesolite_spr.sv
index 1c1fde6..f0f12cf 100644
--- a/rtl/mesolite_spr.sv
+++ b/rtl/mesolite_spr.sv
@@ -86,6 +86,7 @@ module mesolite_spr
   logic        migrate_busy;
   logic [2:0]  event_count;
   logic [11:0] walk_progress;
+  logic        walk_stalled;
   logic [15:0] overflow_drops;
 
   mesolite_hash_stage #(
@@ -113,6 +114,7 @@ module mesolite_spr
     .migrate_busy    (migrate_busy),
     .event_count     (event_count),
     .walk_progress   (walk_progress),
+    .walk_stalled    (walk_stalled),
     .overflow_drops  (overflow_drops),
     .hash_valid      (hash_valid),
     .hash_op         (hash_op)
@@ -122,7 +124,9 @@ module mesolite_spr
   logic mig_in_flight;
   logic event_space;
   logic walk_event_queued;
+  logic walk_advance;
   logic walk_push;
+  logic stall_push;
 
   mesolite_walk_state walk_state (
     .clk               (clk),
@@ -132,6 +136,7 @@ module mesolite_spr
     .migrate_path      (request.path),
     .migrate_desc      (migrate_desc),
     .walk_finished     (walk_finished),
+    .walk_advance      (walk_advance),
     .hash_migrating    (hash_valid & hash_op.desc.migrating),
     .mig_in_flight     (mig_in_flight),
     .event_space       (event_space),
@@ -143,6 +148,8 @@ module mesolite_spr
     .walk_size         (walk_size),
     .walk_sel          (walk_sel),
     .walk_push         (walk_push),
+    .stall_push        (stall_push),
+    .walk_stalled      (walk_stalled),
     .migrate_busy      (migrate_busy)
   );
 
@@ -155,6 +162,7 @@ module mesolite_spr
     .rst_i             (rst_i),
     .scan_en           (scan_en),
     .walk_push         (walk_push),
+    .stall_push        (stall_push),
     .walk_path         (walk_path),
     .overflow_valid    (overflow_valid),
     .overflow_set      (overflow_set),
@@ -184,6 +192,7 @@ module mesolite_spr
     .overflow_set   (overflow_set),
     .walk_finished  (walk_finished),
     .mig_in_flight  (mig_in_flight),
+    .walk_advance   (walk_advance),
     .walk_progress  (walk_progress)
   );
 
diff --git a/rtl/mesolite_walk_state.sv b/rtl/mesolite_walk_state.sv
index 3e038f2..740299b 100644
--- a/rtl/mesolite_walk_state.sv
+++ b/rtl/mesolite_walk_state.sv
@@ -9,6 +9,7 @@ module mesolite_walk_state
   input  logic [6:0]  migrate_path,
   input  descriptor_t migrate_desc,        // after the flip
   input  logic        walk_finished,
+  input  logic        walk_advance,
   input  logic        hash_migrating,      // valid op in HASH read migrating as 1
   input  logic        mig_in_flight,
   input  logic        event_space,
@@ -20,6 +21,8 @@ module mesolite_walk_state
   output logic [3:0]  walk_size,
   output logic        walk_sel,
   output logic        walk_push,
+  output logic        stall_push,
+  output logic        walk_stalled,
   output logic        migrate_busy
 );
 
@@ -49,8 +52,11 @@ module mesolite_walk_state
 
   // WALK AND EVENT FLAGS
   // WALK_DONE must follow every result that read migrating as 1, so it
-  // waits until no such op is left in HASH or in the core.
-  assign walk_push = walk_pending & ~hash_migrating & ~mig_in_flight & event_space;
+  // waits until no such op is left in HASH or in the core. It also waits
+  // behind a WALK_STALLED of the same walk.
+  logic stall_waiting;
+
+  assign walk_push = walk_pending & ~hash_migrating & ~mig_in_flight & event_space & ~stall_waiting;
 
   always_ff @(posedge clk) begin
     if (rst_i) begin
@@ -72,4 +78,38 @@ module mesolite_walk_state
 
   assign migrate_busy = walk_active | walk_pending | walk_event_queued;
 
+  // STALL WATCH
+  // The STATE bit holds until the next accepted MIGRATE, not until the walk
+  // moves again: a status read frees a slot for the cursor, so a bit that
+  // cleared on progress would never be seen by a control plane that polls.
+  logic [11:0] stall_count;
+  logic        stall_found;
+
+  assign stall_found = walk_active & ~walk_advance & ~walk_stalled & (stall_count == 12'(STALL_CYCLES - 1));
+  assign stall_push = stall_waiting & event_space;
+
+  always_ff @(posedge clk) begin
+    if (rst_i) begin
+      stall_count <= '0;
+      stall_waiting <= 1'b0;
+      walk_stalled <= 1'b0;
+    end else begin
+      if (walk_active && !walk_advance) begin
+        stall_count <= stall_count + 1'b1;
+      end else begin
+        stall_count <= '0;
+      end
+      if (stall_found) begin
+        stall_waiting <= 1'b1;
+      end else if (stall_push) begin
+        stall_waiting <= 1'b0;
+      end
+      if (stall_found) begin
+        walk_stalled <= 1'b1;
+      end else if (migrate_accept) begin
+        walk_stalled <= 1'b0;
+      end
+    end
+  end
+
 endmodule
diff --git a/tb/mesolite_ref_model.sv b/tb/mesolite_ref_model.sv
index ab2a69d..3eaa564 100644
--- a/tb/mesolite_ref_model.sv
+++ b/tb/mesolite_ref_model.sv
@@ -4,6 +4,7 @@ package mesolite_ref_model;
 
   localparam int PATHS   = 64;
   localparam int BUCKETS = 2048;
+  localparam int STALL_CYCLES = 4096;
 
   // WALK STATE
   // A running walk may already have ended inside the block. Any answer that
@@ -53,6 +54,17 @@ package mesolite_ref_model;
     bit [10:0]   overflow_expected [$];
     int          overflow_dropped;
 
+    // WALK STALL (release 1.2)
+    // A walk stalls only where the bench sets stalls_allowed. The event is
+    // judged in the cycle it first stands on evt_valid, since STATE[12] is set
+    // before then and a waiting event may be taken much later. With
+    // stall_exact the bench knows that the FIFO had space, so the event stands
+    // on evt_valid two cycles after the stall cycle.
+    bit          stalls_allowed;
+    bit          stall_exact;
+    int          stall_events;      // WALK_STALLED events of the open walk
+    longint      stall_offer_cycle; // first cycle on evt_valid, -1 while none since the last MIGRATE
+
     status_expect_t status_expect [int];
 
     // STATISTICS
@@ -83,6 +95,10 @@ package mesolite_ref_model;
       overflow_expected.delete();
       overflow_dropped = 0;
       status_expect.delete();
+      stalls_allowed = 0;
+      stall_exact = 0;
+      stall_events = 0;
+      stall_offer_cycle = -1;
     endfunction
 
     // HASH AND RANGES
@@ -176,6 +192,35 @@ package mesolite_ref_model;
       walk_state = WALK_ENDED;
     endfunction
 
+    // A WALK_STALLED of the open walk, at most one a walk, never after its
+    // WALK_DONE, and no earlier than the 4,096th cycle with the walk active:
+    // the MIGRATE is hashed eight cycles before its answer, the walk is active
+    // from the next cycle, and the event stands on evt_valid two cycles after
+    // the stall cycle at the earliest.
+    function bit offer_walk_stalled(int path, longint cycle, output string message);
+      message = "";
+      if (!stalls_allowed) begin
+        message = $sformatf("WALK_STALLED of path %0d where no walk can stall", path);
+        return 0;
+      end
+      if (walk_state == WALK_IDLE || walk_path != path) begin
+        message = $sformatf("WALK_STALLED of path %0d, but no walk of that path is open", path);
+        return 0;
+      end
+      if (stall_events > 0) begin
+        message = $sformatf("second WALK_STALLED of the walk of path %0d", path);
+        return 0;
+      end
+      stall_events++;
+      stall_offer_cycle = cycle;
+      if (cycle < walk_start_cycle - 8 + STALL_CYCLES + 2) begin
+        message = $sformatf("WALK_STALLED of path %0d on evt_valid %0d cycles after the MIGRATE answer",
+                            path, cycle - walk_start_cycle);
+        return 0;
+      end
+      return 1;
+    endfunction
+
     function bit take_walk_done(int path, longint cycle, output string message);
       message = "";
       if (walk_state == WALK_IDLE || walk_path != path) begin
@@ -224,10 +269,27 @@ package mesolite_ref_model;
 
     // A walk that ended while the read was in flight may still show as
     // active, so the taken cycle of its WALK_DONE is compared with the send.
-    function bit state_ok(bit [31:0] value, longint send_cycle);
-      bit walk_possible;
+    // STATE[12] is set at the end of the stall cycle and cleared by the next
+    // accepted MIGRATE; its event stands on evt_valid two or more cycles after
+    // the stall cycle, so a read hashed from the cycle before that on sees 1.
+    function bit state_ok(bit [31:0] value, longint send_cycle, int latency);
+      bit     walk_possible;
+      longint hash_cycle;
       walk_possible = walk_state != WALK_IDLE || send_cycle <= walk_done_cycle;
-      if (value[19:12] != 0 || value[22:20] > 4 || value[11:0] > BUCKETS) begin
+      hash_cycle = send_cycle + 1 + (latency - 9);
+      if (value[19:13] != 0 || value[22:20] > 4 || value[11:0] > BUCKETS) begin
+        return 0;
+      end
+      if (value[12]) begin
+        if (stall_offer_cycle >= 0) begin
+          if (stall_exact && hash_cycle <= stall_offer_cycle - 2) begin
+            return 0;
+          end
+        end else if (!stalls_allowed || walk_state == WALK_IDLE ||
+                     hash_cycle < walk_start_cycle - 8 + STALL_CYCLES + 1) begin
+          return 0;
+        end
+      end else if (stall_offer_cycle >= 0 && hash_cycle >= stall_offer_cycle - 1) begin
         return 0;
       end
       if ((value[31] || value[30]) && !walk_possible) begin
@@ -422,7 +484,7 @@ package mesolite_ref_model;
               outcomes.push_back(plain(error_word));
             end else begin
               outcomes.push_back(plain(result_word(tag, ST_DONE, SRC_NONE, 0, 0)));
-              outcomes[0].mask[31:0] = key[91:88] == 0 ? 32'h000F_F000 : 32'hFFFF_0000;
+              outcomes[0].mask[31:0] = key[91:88] == 0 ? 32'h000F_E000 : 32'hFFFF_0000;
               outcomes[0].check_state = key[91:88] == 0;
               if (status_expect.exists(int'(tag))) begin
                 outcomes[0].result[31:0] = status_expect[int'(tag)].value;
@@ -445,7 +507,7 @@ package mesolite_ref_model;
           found = i;
         end
       end
-      if (found >= 0 && outcomes[found].check_state && !state_ok(seen[31:0], send_cycle)) begin
+      if (found >= 0 && outcomes[found].check_state && !state_ok(seen[31:0], send_cycle, latency)) begin
         found = -1;
       end
       if (found >= 0 && opcode == OP_CONFIG && command == CMD_STATUS_READ &&
@@ -511,6 +573,8 @@ package mesolite_ref_model;
             walk_path = path;
             walk_start_cycle = send_cycle + latency;
             migrate_accepts++;
+            stall_events = 0;
+            stall_offer_cycle = -1;
           end
           default: begin
           end
diff --git a/tb/mesolite_tb.sv b/tb/mesolite_tb.sv
index eea9ba0..a71b40c 100644
--- a/tb/mesolite_tb.sv
+++ b/tb/mesolite_tb.sv
@@ -11,6 +11,13 @@ module mesolite_tb;
   localparam int PRINT_LIMIT = 20;
   localparam int IDLE_WALK_LIMIT = 2600;
   localparam int MERGED_WALK = 20;
+  localparam int STALL_CYCLES = 4096;
+  // A walk that never advances: measured on the RTL, then traced to the
+  // interface. The MIGRATE is hashed 8 cycles before its answer and the walk
+  // is active from the next cycle, so the 4,096th such cycle, the stall, is
+  // 4,088 cycles after the answer, and WALK_STALLED is on evt_valid two
+  // cycles later.
+  localparam int HOT_STALL = 4090;
 
   // PORTS
   logic         clk;
@@ -95,6 +102,10 @@ module mesolite_tb;
   longint      overflow_seen_cycle [$];
   string       event_log;
   longint      walk_done_taken;
+  longint      stall_offered;
+  longint      overflow_offered;
+  longint      stall_offered_results;
+  int          stalls_seen;
 
   // TRAFFIC
   bit          traffic_on;
@@ -119,6 +130,12 @@ module mesolite_tb;
   bit [15:0]   bubbles_tag;
   bit          bubbles_tag_armed;
   bit [31:0]   bubbles_seen;
+  bit [15:0]   read_tag;
+  bit          read_tag_armed;
+  bit [31:0]   read_seen;
+  bit [15:0]   probe_tag;
+  bit          probe_tag_armed;
+  longint      probe_send_cycle;
 
   event stepped;
 
@@ -428,6 +445,8 @@ module mesolite_tb;
       evt_waiting = 0;
       migrate_tag_armed = 0;
       bubbles_tag_armed = 0;
+      read_tag_armed = 0;
+      probe_tag_armed = 0;
       powered_up = 1;
     end
     if (quiet) begin
@@ -496,6 +515,10 @@ module mesolite_tb;
             bubbles_tag_armed = 0;
             bubbles_seen = rsp_data[31:0];
           end
+          if (read_tag_armed && is_config && flight.data[111:96] == read_tag) begin
+            read_tag_armed = 0;
+            read_seen = rsp_data[31:0];
+          end
         end
         results_total++;
         last_result_cycle = cycle;
@@ -505,6 +528,9 @@ module mesolite_tb;
       if (evt_waiting && (evt_valid !== 1'b1 || evt_data !== evt_data_held)) begin
         fail($sformatf("event %04h withdrawn or changed while waiting", evt_data_held));
       end
+      if (evt_valid === 1'b1 && !evt_waiting) begin
+        offer_event(evt_data);
+      end
       taken = evt_valid === 1'b1 && evt_ready;
       evt_waiting = evt_valid === 1'b1 && !evt_ready;
       evt_data_held = evt_data;
@@ -539,6 +565,10 @@ module mesolite_tb;
       end
     end
     if (sending) begin
+      if (probe_tag_armed && flight.data[111:96] == probe_tag) begin
+        probe_tag_armed = 0;
+        probe_send_cycle = cycle;
+      end
       flight.cycle = cycle;
       in_flight.push_back(flight);
       credits--;
@@ -576,6 +606,9 @@ module mesolite_tb;
         end
         walk_done_taken = cycle;
       end
+      EVT_WALK_STALLED: begin
+        event_log = {event_log, "S"};
+      end
       EVT_SET_OVERFLOW: begin
         event_log = {event_log, "O"};
         if (data[11]) begin
@@ -590,6 +623,30 @@ module mesolite_tb;
     endcase
   endtask
 
+  // A WALK_STALLED is judged in the first cycle it stands on evt_valid, since
+  // STATE[12] is already set then and the event may wait long to be taken.
+  task automatic offer_event(bit [15:0] data);
+    string message;
+    if (data[15:12] == EVT_SET_OVERFLOW) begin
+      overflow_offered = cycle;
+    end
+    if (data[15:12] != EVT_WALK_STALLED) begin
+      return;
+    end
+    if (trace) begin
+      $display("%0d: WALK_STALLED offered %04h", cycle, data);
+    end
+    if (data[11:7] != 0) begin
+      fail($sformatf("WALK_STALLED event %04h has nonzero padding", data));
+    end
+    if (!model.offer_walk_stalled(int'(data[6:0]), cycle, message)) begin
+      fail(message);
+    end
+    stall_offered = cycle;
+    stall_offered_results = results_total;
+    stalls_seen++;
+  endtask
+
   // An overflow event can be taken a cycle before its SET_FULL result, so
   // an unmatched event is given a few cycles before it counts as an error.
   task automatic match_events();
@@ -703,6 +760,66 @@ module mesolite_tb;
     wait_quiet();
   endtask
 
+  // A status read that is checked by the model and whose value the program
+  // needs, while traffic may go on.
+  task automatic read_register(bit [3:0] register, bit [31:0] value, bit [31:0] mask,
+                               output bit [31:0] seen);
+    longint start;
+    read_tag = next_tag;
+    read_tag_armed = 1;
+    push_status(register, value, mask);
+    start = cycle;
+    while (read_tag_armed) begin
+      if (cycle - start > 200) begin
+        fail($sformatf("status register %0d not read in time", register));
+        finish_now();
+      end
+      @(stepped);
+    end
+    seen = read_seen;
+  endtask
+
+  task automatic wait_until(longint target);
+    while (cycle < target) begin
+      @(stepped);
+    end
+  endtask
+
+  // Waits for the WALK_STALLED that follows the count of stalls_seen given.
+  task automatic wait_stall(int stalls_before, int limit);
+    longint start;
+    start = cycle;
+    while (stalls_seen == stalls_before) begin
+      if (cycle - start > limit) begin
+        fail($sformatf("no WALK_STALLED of path %0d within %0d cycles", model.walk_path, limit));
+        return;
+      end
+      @(stepped);
+    end
+  endtask
+
+  // Hot flows: keys of a path that owns the range from base, one for each
+  // bucket of a list, in list order so that neighbours differ in row.
+  task automatic hot_keys(int path, bit [10:0] first, int step, int count, bit [3:0] size,
+                          output bit [95:0] keys [$]);
+    keys.delete();
+    for (int i = 0; i < count; i++) begin
+      keys.push_back(key_for_bucket(first + 11'(step * i), size));
+      push_lookup(path, keys[i], 1'b1, 2);
+    end
+  endtask
+
+  function automatic string walk_events(string log);
+    string text;
+    text = "";
+    for (int i = 0; i < log.len(); i++) begin
+      if (log[i] != "O") begin
+        text = {text, string'(log[i])};
+      end
+    end
+    return text;
+  endfunction
+
   // WORKLOAD RUNS
 
   task automatic run_workload(bit heavy);
@@ -1021,6 +1138,139 @@ module mesolite_tb;
     wait_quiet();
   endtask
 
+
+  // HOT-BANK RUN
+
+  function automatic bit [31:0] state_word(bit active, bit waiting, int path, int events, bit stalled,
+                                           int progress);
+    return {active, waiting, 7'(path), 3'(events), 7'b0, stalled, 12'(progress)};
+  endfunction
+
+  // Hot flows started before the MIGRATE. The walk's first group is the
+  // old-table word of buckets 0x400, 0x402, 0x404 and 0x406 in macro 0.
+  // Lookups whose buckets all lie in bank 0, or are all even, read macro 0 in
+  // every cycle, so the cursor never reads that word and the walk stalls
+  // with no advance, at a fixed count after the MIGRATE answer.
+  task automatic hot_walk(int walking, bit [95:0] keys [$], string name);
+    int     stalls_before;
+    longint count;
+    longint window;
+
+    busy_path = 60;
+    busy_keys = keys;
+    model.stalls_allowed = 1;
+    model.stall_exact = 1;
+    traffic_on = 1;
+    wait_cycles(40);
+    event_log = "";
+    stalls_before = stalls_seen;
+    push_migrate(walking);
+    wait_stall(stalls_before, STALL_CYCLES + 200);
+    count = stall_offered - migrate_answer_cycle;
+    window = stall_offered_results - migrate_answer_results;
+    $display("%s: WALK_STALLED on evt_valid %0d cycles after the MIGRATE answer, %0d results in %0d cycles",
+             name, count, window, count + 1);
+    if (count != HOT_STALL) begin
+      fail($sformatf("%s: WALK_STALLED %0d cycles after the MIGRATE answer, expected exactly %0d", name,
+                     count, HOT_STALL));
+    end
+    if (window != count + 1) begin
+      fail($sformatf("%s: %0d results in the %0d cycles up to the stall", name, window, count + 1));
+    end
+  endtask
+
+  task automatic hot_walk_end(int walking, int stalls_before, string name);
+    bit [31:0] state;
+    busy_keys.delete();
+    set_traffic('{walking, walking, 60}, 2, 2, 2);
+    wait_walk(8000);
+    if (walk_events(event_log) != "SW") begin
+      fail($sformatf("%s: walk events %s, expected one WALK_STALLED then WALK_DONE", name, event_log));
+    end
+    if (stalls_seen != stalls_before + 1) begin
+      fail($sformatf("%s: %0d WALK_STALLED events, expected one", name, stalls_seen - stalls_before));
+    end
+    // Progress does not clear STATE[12].
+    read_register(4'd0, state_word(0, 0, 0, 0, 1, 0), 32'hC000_1000, state);
+    traffic_on = 0;
+    wait_quiet();
+
+    // The next accepted MIGRATE clears it.
+    push_migrate(62);
+    push_status(4'd0, state_word(1, 0, 62, 0, 0, 0), 32'hFF80_1000);
+    wait_quiet();
+    wait_walk(2000);
+    push_status(4'd0, 32'd0, 32'hC000_1000);
+    wait_quiet();
+  endtask
+
+  task automatic run_hot_bank();
+    bit [95:0] bank_keys [$];
+    bit [95:0] even_keys [$];
+    bit [31:0] state;
+    int        progress;
+    int        stalls_before;
+
+    // Path 60 owns the hot flows in 0x000 to 0x3FF, path 61 walks 0x400 to
+    // 0x7FF, and path 62 owns one bucket for accepted MIGRATEs between walks.
+    describe(60, 11'h000, 4'd10);
+    describe(61, 11'h400, 4'd10);
+    describe(62, 11'h3FF, 4'd0);
+    write_members(1'b0, 11'h000, 2048);
+    write_members(1'b1, 11'h000, 2048);
+    open_population(61, 1200);
+    hot_keys(60, 11'h000, 8, 32, 4'd10, bank_keys);
+    hot_keys(60, 11'h100, 2, 32, 4'd10, even_keys);
+    wait_quiet(8000);
+    push_status(4'd0, 32'd0, 32'hFFFF_FFFF);
+    wait_quiet();
+
+    // WALK 1: BANK 0 WITH CHANGING ROWS
+    stalls_before = stalls_seen;
+    hot_walk(61, bank_keys, "walk 1, one bank");
+
+    // No poll until the count has passed the threshold a second time.
+    wait_until(migrate_answer_cycle + 2 * STALL_CYCLES + 300);
+    read_register(4'd0, state_word(1, 0, 61, 0, 1, 0), 32'hFFFF_FFFF, state);
+
+    // A status read every 1,000 cycles leaves its slot to the cursor, which
+    // may move the walk by a few buckets. Refused MIGRATEs leave STATE[12].
+    progress = 0;
+    for (int poll = 0; poll < 5; poll++) begin
+      wait_cycles(1000);
+      if (poll == 2) begin
+        push_config(61, command_key(CMD_MIGRATE));
+        push_config(62, command_key(CMD_MIGRATE));
+      end
+      read_register(4'd0, state_word(1, 0, 61, 0, 1, 0), 32'hFFFF_F000, state);
+      $display("walk 1, poll %0d: %0d buckets stamped", poll, state[11:0]);
+      if (int'(state[11:0]) < progress || int'(state[11:0]) > progress + 16) begin
+        fail($sformatf("walk 1 moved from %0d to %0d buckets between polls", progress, state[11:0]));
+      end
+      progress = int'(state[11:0]);
+    end
+    if (progress == 0) begin
+      fail("walk 1 did not move during the polls");
+    end
+
+    // After those advances the walk stalls again without an event.
+    wait_cycles(STALL_CYCLES + 300);
+    read_register(4'd0, state_word(1, 0, 61, 0, 1, 0), 32'hFFFF_F000, state);
+    if (int'(state[11:0]) < progress || int'(state[11:0]) > progress + 16) begin
+      fail($sformatf("walk 1 moved from %0d to %0d buckets without a poll", progress, state[11:0]));
+    end
+    hot_walk_end(61, stalls_before, "walk 1");
+
+    // WALK 2: EVEN BUCKETS, ONE MEMBER-TABLE MACRO
+    stalls_before = stalls_seen;
+    hot_walk(61, even_keys, "walk 2, even buckets");
+    wait_cycles(20);
+    read_register(4'd0, state_word(1, 0, 61, 0, 1, 0), 32'hFFFF_FFFF, state);
+    hot_walk_end(61, stalls_before, "walk 2");
+    model.stalls_allowed = 0;
+    model.stall_exact = 0;
+  endtask
+
   // CONFIGURATION RUN
 
   task automatic run_config();
@@ -1233,6 +1483,12 @@ module mesolite_tb;
     bit [15:0]  signature;
     bit         used [bit [15:0]];
     bit [95:0]  key;
+    bit [95:0]  hot [$];
+    bit [31:0]  state;
+    bit [31:0]  drops;
+    int         lead;
+    int         stalls_before;
+    longint     target;
 
     describe(40, 11'h0A6, 4'd0);
     describe(41, 11'h0B0, 4'd3);
@@ -1311,12 +1567,92 @@ module mesolite_tb;
       evt_ready_mode = 0;
       wait_cycles(20);
     end
+
+    // WALK_STALLED AND SET OVERFLOWS IN A FULL FIFO
+    // Path 48's hot flows in even buckets keep path 46's cursor from its first
+    // group, as in the hot_bank run, so the walk stalls in cycle s, two cycles
+    // before the HOT_STALL count after the MIGRATE answer. Set 0x0A6 of path
+    // 40 is full, so a new flow there raises a set overflow. Its lead, from
+    // sending the lookup to the event on evt_valid, is measured with the FIFO
+    // free. With evt_ready low three overflows wait in the FIFO, and a fourth
+    // enters in cycle s (round 0: it takes the last place and the WALK_STALLED
+    // waits for space) or in cycle s + 1 with the WALK_STALLED (round 1: the
+    // WALK_STALLED goes first and the overflow is dropped where release 1.1
+    // would have queued it). The walk ends while its events wait.
+    describe(46, 11'h400, 4'd6);
+    describe(48, 11'h200, 4'd8);
+    write_members(1'b0, 11'h400, 64);
+    write_members(1'b1, 11'h400, 64);
+    open_population(46, 40);
+    hot_keys(48, 11'h200, 2, 32, 4'd8, hot);
+    wait_quiet();
+    probe_tag = next_tag;
+    probe_tag_armed = 1;
+    push_lookup(40, flows[19], 1'b1);
+    wait_quiet();
+    wait_cycles(5);
+    lead = int'(overflow_offered - probe_send_cycle);
+    $display("set overflow on evt_valid %0d cycles after its lookup was sent", lead);
+    for (int round = 0; round < 2; round++) begin
+      read_register(4'd1, 32'd0, 32'd0, drops);
+      evt_ready_mode = 1;
+      event_log = "";
+      stalls_before = stalls_seen;
+      model.stalls_allowed = 1;
+      busy_path = 48;
+      busy_keys = hot;
+      traffic_on = 1;
+      for (int i = 0; i < 3; i++) begin
+        push_lookup(40, flows[20 + i], 1'b1);
+      end
+      wait_cycles(30);
+      push_migrate(46);
+      while (migrate_tag_armed) begin
+        @(stepped);
+      end
+      target = migrate_answer_cycle + HOT_STALL - lead - 1 + round;
+      wait_until(target - 1);
+      probe_tag = next_tag;
+      probe_tag_armed = 1;
+      push_lookup(40, flows[23], 1'b1);
+      wait_until(migrate_answer_cycle + HOT_STALL + 20);
+      if (probe_send_cycle != target) begin
+        fail($sformatf("overflow lookup sent in cycle %0d, not %0d", probe_send_cycle, target));
+      end
+      read_register(4'd0, state_word(1, 0, 46, 4, 1, 0), 32'hFFFF_F000, state);
+      read_register(4'd1, drops + 32'(round), 32'h0000_FFFF, state);
+      busy_keys.delete();
+      traffic_on = 0;
+      wait_quiet();
+      wait_cycles(300);
+      push_config(46, command_key(CMD_MIGRATE));
+      push_status(4'd0, state_word(0, 1, 0, 4, 1, 0), 32'hC070_1000);
+      wait_quiet();
+      evt_ready_mode = 0;
+      wait_walk(200);
+      if (event_log != (round == 0 ? "OOOOSW" : "OOOSW")) begin
+        fail($sformatf("round %0d: events taken %s, expected %s", round, event_log,
+                       round == 0 ? "OOOOSW" : "OOOSW"));
+      end
+      if (stalls_seen != stalls_before + 1) begin
+        fail($sformatf("round %0d: %0d WALK_STALLED events, expected one", round,
+                       stalls_seen - stalls_before));
+      end
+      push_status(4'd1, drops + 32'(round), 32'h0000_FFFF);
+      push_migrate(46);
+      push_status(4'd0, state_word(1, 0, 46, 0, 0, 0), 32'hFF80_1000);
+      wait_quiet();
+      wait_walk(2000);
+      model.stalls_allowed = 0;
+    end
   endtask
 
   // RESET RUN
 
   task automatic run_reset();
     bit [95:0] keys [$];
+    bit [95:0] hot [$];
+    bit [31:0] state;
 
     // MID-TRAFFIC RESET DURING A WALK
     describe(50, 11'h000, 4'd11);
@@ -1375,6 +1711,46 @@ module mesolite_tb;
     push_migrate(51);
     wait_quiet();
     wait_walk(2000);
+
+    // RESETS DURING A WALK STALL
+    // Hot flows of path 53 in even buckets keep path 54's walk from its first
+    // group, as in the hot_bank run. A reset of the minimum length comes while
+    // the stall count runs (round 0), and while a WALK_STALLED waits behind
+    // four set overflows with evt_ready low (round 1). The count, STATE[12]
+    // and the waiting event clear: STATE reads zero, no WALK_STALLED follows,
+    // and the first request leaves in the first cycle allowed.
+    for (int round = 0; round < 2; round++) begin
+      describe(52, 11'h0A6, 4'd0);
+      describe(53, 11'h200, 4'd8);
+      describe(54, 11'h400, 4'd6);
+      hot_keys(53, 11'h200, 2, 16, 4'd8, hot);
+      if (round == 1) begin
+        evt_ready_mode = 1;
+        for (int i = 0; i < 12; i++) begin
+          push_lookup(52, random_key(), 1'b1);
+        end
+      end
+      wait_quiet();
+      model.stalls_allowed = 1;
+      busy_path = 53;
+      busy_keys = hot;
+      traffic_on = 1;
+      wait_cycles(30);
+      push_migrate(54);
+      while (migrate_tag_armed) begin
+        @(stepped);
+      end
+      if (round == 0) begin
+        wait_cycles(2000);
+      end else begin
+        wait_until(migrate_answer_cycle + HOT_STALL + 20);
+        read_register(4'd0, state_word(1, 0, 54, 4, 1, 0), 32'hFFFF_F000, state);
+      end
+      reset_block(4);
+      evt_ready_mode = 0;
+      after_reset_checks(keys);
+      wait_cycles(50);
+    end
   endtask
 
   task automatic after_reset_checks(bit [95:0] keys [$]);
@@ -1567,6 +1943,16 @@ module mesolite_tb;
     bubbles_tag = '0;
     bubbles_tag_armed = 0;
     bubbles_seen = '0;
+    read_tag = '0;
+    read_tag_armed = 0;
+    read_seen = '0;
+    probe_tag = '0;
+    probe_tag_armed = 0;
+    probe_send_cycle = -1;
+    stall_offered = -1;
+    overflow_offered = -1;
+    stall_offered_results = 0;
+    stalls_seen = 0;
 
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
@@ -1593,6 +1979,7 @@ module mesolite_tb;
       "same_set":    run_same_set();
       "half_space":  run_half_space();
       "stamp_merge": run_stamp_merge();
+      "hot_bank":    run_hot_bank();
       "config":      run_config();
       "events":      run_events();
       "reset":       run_reset();
diff --git a/tests/walk_gap/walk_gap_monitor.sv b/tests/walk_gap/walk_gap_monitor.sv
new file mode 100644
index 0000000..43640cf
--- /dev/null
+++ b/tests/walk_gap/walk_gap_monitor.sv
@@ -0,0 +1,76 @@
+// Longest run of cycles with a walk active and no advance, seen inside mesolite_spr.
+
+// The run restarts when walk_progress (STATE[11:0]) changes, which follows
+// every advance by one cycle, and at each walk start. The block's own stall
+// counter is not used, so a fault in it does not hide here.
+
+`timescale 1ns/1ps
+
+module walk_gap_monitor #(
+  parameter int LIMIT = 4096
+) (
+  input logic        clk,
+  input logic        walk_active,
+  input logic [11:0] walk_progress
+);
+
+  int          run;
+  int          gap_max;
+  longint      advances;
+  longint      walks;
+  longint      active_cycles;
+  bit          was_active;
+  logic [11:0] last_progress;
+
+  initial begin
+    run = 0;
+    gap_max = 0;
+    advances = 0;
+    walks = 0;
+    active_cycles = 0;
+    was_active = 0;
+    last_progress = '0;
+  end
+
+  always @(posedge clk) begin
+    if (walk_active === 1'b1 && !$isunknown(walk_progress)) begin
+      active_cycles++;
+      if (!was_active) begin
+        walks++;
+        run = 0;
+      end else if (walk_progress != last_progress) begin
+        advances++;
+        run = 0;
+      end else begin
+        run++;
+        if (run > gap_max) begin
+          gap_max = run;
+        end
+      end
+      was_active = 1;
+    end else begin
+      was_active = 0;
+    end
+    last_progress = walk_progress;
+  end
+
+  final begin
+    $display("walk_gap: %0d walks, %0d active cycles, %0d advances, longest run without an advance %0d cycles",
+             walks, active_cycles, advances, gap_max);
+    $display("FIGURE walk_gap_max_cycles %0d", gap_max);
+    if (advances == 0) begin
+      $error("walk_gap: FAIL, no walk advance seen");
+    end else if (gap_max >= LIMIT) begin
+      $error("walk_gap: FAIL, %0d cycles without an advance, limit %0d", gap_max, LIMIT);
+    end else begin
+      $display("walk_gap: PASS");
+    end
+  end
+
+endmodule
+
+bind mesolite_spr walk_gap_monitor u_walk_gap_monitor (
+  .clk           (clk),
+  .walk_active   (walk_active),
+  .walk_progress (walk_progress)
+);
