diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,9 +3,9 @@
 
 ``crombec_csi_tb`` drives ``crombec_csi`` with the reference model's cases in
 ``tests/cases`` and compares every report beat, ``m_axis_tdata`` and
-``m_axis_tlast``, with the model's ``expected.hex`` in order. It was written
-from the specification and the interface document, not from the RTL. The
-design is compiled with the simulation models in ``tb/models``. The bench
+``m_axis_tlast``, with the model's ``expected_2.1.hex`` in order. It was
+written from the specification and the interface document, not from the RTL.
+The design is compiled with the simulation models in ``tb/models``. The bench
 reads ``LANES`` from the package and checks each processed occasion's report
 latency against the model's figure for that lane count.
 
@@ -25,6 +25,8 @@
   ``m_axis_tdata`` while ``m_axis_tvalid`` is high
 - a watchdog per phase, sized from the model's latencies, and one that fails
   after 80,000 cycles without a handshake
+- the idle gaps and resets of the case's ``events.hex``, each started only
+  when exactly the number of report beats that it gives has arrived
 
 A run ends with ``BENCH PASS`` only if every check passed. The first failure
 prints ``BENCH FAIL`` with the reason and stops the run.
@@ -36,6 +38,12 @@
 ``+case_dir=DIR`` another case folder, ``+seed=N`` the random pattern, and
 ``+period_ns=T`` the clock period (1.01725 ns by default).
 
+Runs that play one case from reset (all but ``reset_traffic`` and
+``reset_min``) can share a simulation, as in ``+test=stall,reserved_stall``.
+Each then starts from a reset of 8 cycles with its own case and a clean
+bench state, and its failures name it. The sign-off command takes at most
+twelve runs, so the seventeen tests must be grouped this way there.
+
 .. list-table::
    :header-rows: 1
 
@@ -58,7 +66,9 @@
        the input stream, and the fields that a beat's type leaves unread
        (``tlast`` of channel beats and headers, ``s_axis_tuser[9:0]`` of
        configuration beats and headers, bit 9 of channel beats, header data
-       above bit 15) carry random bits. Latency is not checked
+       above bit 15) carry random bits. Bit 37 is expected in every report
+       whose occasion took a slipped beat, and the run fails if none did.
+       Latency is not checked
    * - ``+test=config_during``
      - config_during
      - a packet taken while the previous occasion is processed, with both
@@ -100,27 +110,53 @@
      - reset of 8 cycles from power-up, then resets of 8 cycles with 1, 2, 3
        and 5 cycles between them, each released with a beat offered, then
        the whole case
+   * - ``+test=bit35_window``
+     - bit35_window
+     - bad packets that end from 1 to 6 beats after the beat that ends an
+       occasion, and one just ahead of a 512th beat. Each must be reported
+       with the occasion that follows it in stream order
+   * - ``+test=reserved_beats``
+     - reserved_beats
+     - reserved beats since reset, among and between occasions, at each of
+       six positions after a 512th beat and after an early header, behind a
+       held header, with order errors and beside bad packets
+   * - ``+test=reserved_stall``
+     - reserved_stall
+     - as ``stall``, with the input idle until the stall has begun and
+       reserved beats taken while the report is held
+   * - ``+test=reserved_idle``
+     - reserved_idle
+     - the input idle for 64 cycles after the first report, between two
+       occasions that each take a reserved beat
+   * - ``+test=reserved_reset``
+     - reserved_reset
+     - resets of 8 cycles after a reserved beat, one among an occasion's
+       beats and one during processing with a header and a reserved beat
+       waiting. Every later report must show bit 37 clear
 
 Running by hand
 ---------------
 
 From the repository root, with Verilator::
 
-    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 \
+    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
         --top-module crombec_csi_tb -Mdir build/bench/obj -o bench \
         rtl/csi_pkg.sv $(ls rtl/*.sv | grep -v csi_pkg) tb/models/*.sv tb/crombec_csi_tb.sv
     for run in "+test=workload" "+test=small" "+test=backpressure +seed=1" \
                "+test=config_during" "+test=config_errors" "+test=order_errors" \
                "+test=repeated" "+test=noise_zero" "+test=saturation" "+test=stall" \
-               "+test=reset_traffic" "+test=reset_min"; do
+               "+test=reset_traffic" "+test=reset_min" "+test=bit35_window" \
+               "+test=reserved_beats" "+test=reserved_stall" "+test=reserved_idle" \
+               "+test=reserved_reset"; do
         build/bench/obj/bench $run +period_ns=1.01725 | grep -E "^(BENCH|FIGURE)"
     done
 
-The build takes about 25 s on two cores. At three lanes the twelve runs take
-1.6 s together, of which the workload takes 0.2 s for its 64,906 cycles, and
-every run finishes in under 0.5 s. Add ``-DCSI_LANES=N`` (3 to 6) to build
-another lane count. The sign-off command runs the same list of plusargs. The
-bench also runs in the four-state simulator (see ``tools/``).
+The build takes 30 to 45 s with ``-j 4``. At three lanes the seventeen runs
+take about 4 s together on release 2.1's RTL. The backpressure run takes
+0.8 s, the workload 0.3 s for its 64,906 cycles, and every other run under
+0.5 s. Add ``-DCSI_LANES=N`` (3 to 6) to build another lane count. The
+sign-off command runs the same tests, grouped into at most twelve runs (see
+Runs). The bench also runs in the four-state simulator (see ``tools/``).
 
 The design's assertions are enabled in each module from the first clock edge
 at which reset is high, because the state before it is arbitrary. The reset
@@ -132,9 +168,9 @@
 -----------
 
 Release 1.1 sets bit 22 of a block header beat when an L or L\ :sup:`-1`
-entry of that hypothesis saturated in the solver. This file is release 1.0's
-bench with release 1.1's changes, which commit 1c3ae12 kept as the patch
-``eco/tb.patch``:
+entry of that hypothesis saturated in the solver. Release 1.0's bench took
+these changes, which commit 1c3ae12 kept as the patch ``eco/tb.patch`` and
+release 2.0 folded in:
 
 - Every run compares the report beats with the model's ``expected_1.1.hex``
   instead of ``expected.hex``, so bit 22 is checked in every beat of every
@@ -149,3 +185,52 @@
 
 The list of runs is the same twelve, and they take about 2 s together at
 three lanes, of which the ``saturation`` run takes 0.2 to 0.5 s.
+
+Release 2.1
+-----------
+
+Release 2.1 adds bit 37 to the report header, set when a beat of reserved
+type was taken since the previous report, and samples bit 35 at the beat
+that ends the occasion, so that both bits follow stream order as the
+interface document gives them (Report). The bench patch ``eco/tb.patch``
+makes these changes:
+
+- Every run compares the report beats with the model's ``expected_2.1.hex``.
+- Each case has ``ends.hex``, which gives for every report the stimulus index
+  of the beat that ended its occasion. On loading a case, the bench fails if
+  the file does not hold one increasing index per report, each a channel beat
+  or a header, or if it disagrees with ``info.hex`` on a processed occasion.
+- A reserved beat that the bench slips in ahead of case beat *j* counts for
+  the first report whose occasion ends at or after beat *j*, and for no
+  report after the last one. Bit 37 is then expected in that report's header,
+  whatever the expected file says. Reset clears the counts. The
+  ``backpressure`` run prints how many report headers got the bit this way,
+  and fails if none did. Note that every report of that run takes slipped
+  beats, so it shows that bit 37 is set but not where one report's beats end
+  and the next one's begin. The reserved cases cover those boundaries.
+- A case may have ``events.hex``, described with the test cases. A reset
+  event holds ``rst_n`` low for 8 edges, starting 2 cycles after the given
+  number of report beats has arrived, and the next beat is offered as reset
+  ends. An idle event holds ``s_axis_tvalid`` low for 64 cycles once the
+  given number of report beats has arrived. Every run that plays a whole
+  case plays its events, and the monitor's reset checks apply to these
+  resets too. ``reset_traffic`` and ``reset_min`` fail on a case with events.
+- On loading, the bench fails on an unknown event kind, on events out of
+  stream order and on a count that cannot be met. A reset drops every report
+  that has not left, so its count must take in exactly the reports whose
+  occasions end by its beat. An idle event may wait for at most the reports
+  whose occasions end before its beat. While playing, the bench fails if more
+  report beats than the count have arrived when an event is due.
+- The five new runs check that their case holds what they test, so that a
+  flag stuck at either value fails: a report with bit 35 in
+  ``bit35_window``, reserved beats and reports with and without bit 37 in
+  ``reserved_beats``, ``reserved_stall`` and ``reserved_idle`` (with an idle
+  event in the last), and a reset event after a reserved beat and a report
+  without bit 37 in ``reserved_reset``.
+- Runs that play one case can be grouped in one simulation (see Runs).
+
+On release 2.0's RTL, ``bit35_window`` fails at the second report, which
+takes bit 35 of a packet that ended one beat after that occasion's 512th
+beat, and ``backpressure``, ``reserved_beats``, ``reserved_stall`` and
+``reserved_idle`` fail on bit 37. ``reserved_reset`` passes there, since it
+expects bit 37 clear in every report.
diff -ruN a/tb/crombec_csi_tb.sv b/tb/crombec_csi_tb.sv
--- a/tb/crombec_csi_tb.sv
+++ b/tb/crombec_csi_tb.sv
@@ -9,8 +9,12 @@
   localparam int OCCASION_DEPTH = 160;
   localparam int SCRATCH_BEATS  = 1024;    // room past the case for beats the bench makes up
   localparam int OCCASION_BEATS = 512;
+  localparam int REPORT_DEPTH   = 1024;
+  localparam int EVENT_DEPTH    = 64;
 
-  localparam string EXPECTED_FILE = "expected_1.1.hex";
+  localparam string EXPECTED_FILE = "expected_2.1.hex";
+  localparam string ENDS_FILE     = "ends.hex";
+  localparam string EVENTS_FILE   = "events.hex";
   localparam string FLAG_CASE     = "saturation_flag";   // played after the saturation case
 
   localparam int MIN_RESET       = 8;      // rising edges with rst_n low
@@ -19,15 +23,24 @@
   localparam int STALL_CYCLES    = 12000;
   localparam int PROGRESS_LIMIT  = 80000;  // above the 70,000-cycle latency bound
   localparam int TAIL_CYCLES     = 1000;
+  localparam int IDLE_CYCLES     = 64;     // input idle after an idle event's report count
+  localparam int RESET_DELAY     = 2;      // cycles from a reset event's report count to rst_n low
 
   // beat types in s_axis_tuser[11:10]
   localparam logic [1:0] CHANNEL       = 2'd0;
   localparam logic [1:0] CONFIGURATION = 2'd1;
   localparam logic [1:0] HEADER        = 2'd2;
+  localparam logic [1:0] RESERVED      = 2'd3;
 
   // report header flags
   localparam logic [63:0] HEADER_ONLY = 64'h1 << 32;
   localparam logic [63:0] NO_CONFIG   = 64'h1 << 36;
+  localparam int CONFIG_ERROR_BIT  = 35;
+  localparam int RESERVED_SEEN_BIT = 37;
+
+  // event kinds in events.hex
+  localparam logic [3:0] RESET_EVENT = 4'd1;
+  localparam logic [3:0] IDLE_EVENT  = 4'd2;
 
   // block header flags
   localparam int SATURATED_BIT = 22;
@@ -39,7 +52,9 @@
   } sink_mode_t;
 
   // PLUSARGS
-  string test_name = "workload";
+  string test_list = "workload";            // one test, or case tests separated by commas
+  string tests [$];
+  string test_name = "";
   string case_name = "";
   string case_dir  = "tests/cases";
   int    seed      = 1;
@@ -82,6 +97,8 @@
   logic [143:0] stimulus [STIMULUS_DEPTH];  // {3'b000, tlast, tuser, tdata}
   logic [67:0]  expected [EXPECTED_DEPTH];  // {3'b000, tlast, tdata}
   logic [31:0]  info     [INFO_DEPTH];
+  logic [31:0]  ends     [REPORT_DEPTH];    // stimulus index of the beat that ends each report's occasion
+  logic [63:0]  events   [EVENT_DEPTH];     // {kind, count[27:0], index}
 
   int stimulus_count = 0;
   int expected_count = 0;
@@ -90,6 +107,13 @@
   int expected_free  = 0;
   int flagged_blocks = 0;
   int clean_blocks   = 0;
+  int report_count   = 0;
+  int event_count    = 0;
+  int reset_events   = 0;
+  int idle_events    = 0;
+  int case_reserved  = 0;                   // reserved beats in the stimulus
+  int error_reports  = 0;                   // report headers with bit 35
+  int seen_reports   = 0;                   // report headers with bit 37
 
   int last_beat     [OCCASION_DEPTH];       // stimulus index of the 512th channel beat
   int report_first  [OCCASION_DEPTH];
@@ -97,6 +121,10 @@
   int model_latency [OCCASION_DEPTH];       // at this build's LANES
   int latency       [OCCASION_DEPTH];
 
+  int header_report [EXPECTED_DEPTH];       // report whose header is this beat, or -1
+  int report_start  [REPORT_DEPTH];
+  int slipped       [REPORT_DEPTH];         // beats the bench slipped in ahead of each report's end
+
   // edge of each handshake
   int accept_edge [STIMULUS_DEPTH];
   int report_edge [EXPECTED_DEPTH];
@@ -112,6 +140,8 @@
   bit          pause_in_search     = 1'b0;
   bit          scramble            = 1'b0;
   int          reserved_beats      = 0;
+  int          slipped_reports     = 0;     // report headers with bit 37 from slipped beats
+  int          slipped_only        = 0;     // of those, clear in the expected file
   int          configuration_waits = 0;     // cycles a configuration beat waited on the bus
   int unsigned random_state        = 32'h1;
 
@@ -217,7 +247,7 @@
     if (expected[expected_count - 1][64] !== 1'b1) begin
       fail({EXPECTED_FILE, " does not end with tlast"});
     end
-    count_block_flags();
+    walk_reports();
 
     // processed occasions
     for (int p = 0; p < occasion_count; p++) begin
@@ -236,6 +266,15 @@
         report_first[p]--;
       end
     end
+    load_ends(folder);
+    load_events(folder);
+
+    case_reserved = 0;
+    for (int i = 0; i < stimulus_count; i++) begin
+      if (beat_type(i) == RESERVED) begin
+        case_reserved++;
+      end
+    end
 
     for (int i = 0; i < stimulus_count; i++) begin
       accept_edge[i] = -1;
@@ -243,15 +282,21 @@
     for (int i = 0; i < expected_count; i++) begin
       report_edge[i] = -1;
     end
+    for (int r = 0; r < report_count; r++) begin
+      slipped[r] = 0;
+    end
     stimulus_free = stimulus_count;
     expected_free = expected_count;
     $display("case %s: %0d input beats, %0d report beats, %0d processed occasions, LANES %0d",
              case_name, stimulus_count, expected_count, occasion_count, LANES);
     $display("case %s: %0d block headers with the saturation flag, %0d without", case_name, flagged_blocks, clean_blocks);
+    $display("case %s: %0d reports, %0d with bit 35, %0d with bit 37, %0d reserved beats, %0d reset and %0d idle events",
+             case_name, report_count, error_reports, seen_reports, case_reserved, reset_events, idle_events);
   endtask
 
-  // Walks the expected reports packet by packet to find the block headers.
-  task automatic count_block_flags();
+  // Walks the expected reports packet by packet to find the report and block
+  // headers.
+  task automatic walk_reports();
     int first;
     int index;
     logic [63:0] header;
@@ -259,10 +304,28 @@
 
     flagged_blocks = 0;
     clean_blocks = 0;
+    report_count = 0;
+    error_reports = 0;
+    seen_reports = 0;
+    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
+      header_report[i] = -1;
+    end
     index = 0;
     while (index < expected_count) begin
       first = index;
       header = expected[index][63:0];
+      if (report_count >= REPORT_DEPTH) begin
+        fail($sformatf("%s holds more than %0d reports", EXPECTED_FILE, REPORT_DEPTH));
+      end
+      header_report[index] = report_count;
+      report_start[report_count] = index;
+      report_count++;
+      if (header[CONFIG_ERROR_BIT] === 1'b1) begin
+        error_reports++;
+      end
+      if (header[RESERVED_SEEN_BIT] === 1'b1) begin
+        seen_reports++;
+      end
       index++;
       if (header[32] == 1'b0) begin
         for (int h = 0; h <= int'(header[18:16]); h++) begin
@@ -285,14 +348,159 @@
     end
   endtask
 
+  // One line per report, in stream order, each the index of a channel beat or
+  // header. A processed occasion must end at its 512th beat from info.hex.
+  task automatic load_ends(input string folder);
+    string path;
+    int file;
+    int report;
+
+    path = {folder, "/", ENDS_FILE};
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      fail({"cannot read ", path});
+    end
+    $fclose(file);
+    for (int r = 0; r < REPORT_DEPTH; r++) begin
+      ends[r] = '1;
+    end
+    $readmemh(path, ends);
+
+    for (int r = 0; r < report_count; r++) begin
+      if (ends[r] === '1) begin
+        fail($sformatf("%s holds %0d lines for %0d reports", ENDS_FILE, r, report_count));
+      end
+      if (ends[r] >= stimulus_count || !(beat_type(ends[r]) inside {CHANNEL, HEADER})) begin
+        fail($sformatf("%s line %0d: stimulus index %0d is not a channel beat or header", ENDS_FILE, r + 1, ends[r]));
+      end
+      if (r > 0 && ends[r] <= ends[r - 1]) begin
+        fail($sformatf("%s line %0d: stimulus index %0d is not after the previous one", ENDS_FILE, r + 1, ends[r]));
+      end
+    end
+    if (report_count < REPORT_DEPTH && ends[report_count] !== '1) begin
+      fail($sformatf("%s holds more lines than the %0d reports", ENDS_FILE, report_count));
+    end
+    for (int p = 0; p < occasion_count; p++) begin
+      report = header_report[report_first[p]];
+      if (report < 0 || ends[report] != last_beat[p]) begin
+        fail($sformatf("occasion %0d: %s and info.hex disagree on its last beat", p, ENDS_FILE));
+      end
+    end
+  endtask
+
+  // report beats of the occasions that end at or before a stimulus beat
+  function automatic int beats_ending_by(input int index);
+    for (int r = 0; r < report_count; r++) begin
+      if (ends[r] > index) begin
+        return report_start[r];
+      end
+    end
+    return expected_count;
+  endfunction
+
+  // The file is optional. Events must come in stream order, and an idle event
+  // before beat i goes ahead of a reset event after beat i. A reset drops every
+  // report that has not left, so its count must take in exactly the reports
+  // that end by its beat.
+  task automatic load_events(input string folder);
+    string path;
+    int file;
+    logic [3:0] kind;
+    int count;
+    int index;
+    longint position;
+    longint previous;
+
+    event_count = 0;
+    reset_events = 0;
+    idle_events = 0;
+    path = {folder, "/", EVENTS_FILE};
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      return;
+    end
+    $fclose(file);
+    for (int e = 0; e < EVENT_DEPTH; e++) begin
+      events[e] = '1;
+    end
+    $readmemh(path, events);
+
+    while (event_count < EVENT_DEPTH && events[event_count] !== '1) begin
+      event_count++;
+    end
+    if (event_count == EVENT_DEPTH) begin
+      fail($sformatf("%s holds more than %0d events", EVENTS_FILE, EVENT_DEPTH - 1));
+    end
+    previous = -1;
+    for (int e = 0; e < event_count; e++) begin
+      kind = events[e][63:60];
+      count = int'(events[e][59:32]);
+      index = int'(events[e][31:0]);
+      if (kind == RESET_EVENT) begin
+        reset_events++;
+        position = 2 * longint'(index) + 1;
+      end else if (kind == IDLE_EVENT) begin
+        idle_events++;
+        position = 2 * longint'(index);
+      end else begin
+        fail($sformatf("%s line %0d: unknown event kind %0d", EVENTS_FILE, e + 1, kind));
+      end
+      if (index < 0 || index >= stimulus_count) begin
+        fail($sformatf("%s line %0d: stimulus index %0d out of range", EVENTS_FILE, e + 1, index));
+      end
+      if (kind == RESET_EVENT && count != beats_ending_by(index)) begin
+        fail($sformatf("%s line %0d: reset at %0d report beats, the reports that end by beat %0d have %0d",
+                       EVENTS_FILE, e + 1, count, index, beats_ending_by(index)));
+      end
+      if (kind == IDLE_EVENT && count > beats_ending_by(index - 1)) begin
+        fail($sformatf("%s line %0d: idle at %0d report beats, the reports that end before beat %0d have %0d",
+                       EVENTS_FILE, e + 1, count, index, beats_ending_by(index - 1)));
+      end
+      if (position < previous) begin
+        fail($sformatf("%s line %0d: events are not sorted by stimulus index", EVENTS_FILE, e + 1));
+      end
+      previous = position;
+    end
+  endtask
+
   // MONITOR
+  function automatic int slipped_before(input int index);
+    if (index >= expected_count || header_report[index] < 0) begin
+      return 0;
+    end
+    return slipped[header_report[index]];
+  endfunction
+
+  // A beat slipped in ahead of case beat j counts for the first report whose
+  // occasion ends at or after beat j, and for none after the last one.
+  task automatic count_slipped_beat();
+    for (int r = 0; r < report_count; r++) begin
+      if (ends[r] >= source_position) begin
+        slipped[r]++;
+        break;
+      end
+    end
+  endtask
+
   task automatic take_report_beat();
+    logic [67:0] want;
+    bit slipped_ahead;
+
     if (expect_next >= expect_end) begin
       fail($sformatf("report beat %h (tlast %0d) arrived when none was due", edge_m_data, edge_m_last));
     end
-    if ({3'b000, edge_m_last, edge_m_data} !== expected[expect_next]) begin
+    want = expected[expect_next];
+    slipped_ahead = (slipped_before(expect_next) != 0);
+    if (slipped_ahead) begin
+      want[RESERVED_SEEN_BIT] = 1'b1;
+      slipped_reports++;
+      if (expected[expect_next][RESERVED_SEEN_BIT] !== 1'b1) begin
+        slipped_only++;
+      end
+    end
+    if ({3'b000, edge_m_last, edge_m_data} !== want) begin
       fail($sformatf("report beat %0d is %h tlast %0d, expected %h tlast %0d", expect_next,
-                     edge_m_data, edge_m_last, expected[expect_next][63:0], expected[expect_next][64]));
+                     edge_m_data, edge_m_last, want[63:0], want[64]));
     end
     report_edge[expect_next] = edge_count;
     last_report_tlast = edge_m_last;
@@ -312,6 +520,7 @@
     if (edge_s_valid && edge_s_ready) begin
       if (source_extra) begin
         reserved_beats++;
+        count_slipped_beat();
       end else begin
         accept_edge[source_position] = edge_count;
         if (pause_in_search) begin
@@ -491,10 +700,14 @@
 
   // Holds rst_n low for the given number of edges. The caller sets up the
   // next beats before its next tick, so they are offered with the edge that
-  // ends reset.
+  // ends reset. Reset clears bit 37, so beats slipped in before it count for
+  // no report.
   task automatic apply_reset(input int edges);
     reset_drive = 1'b0;
     source_stop();
+    for (int r = 0; r < report_count; r++) begin
+      slipped[r] = 0;
+    end
     repeat (edges) tick();
     reset_drive = 1'b1;
   endtask
@@ -541,6 +754,37 @@
     repeat (cycles) tick();
   endtask
 
+  // The whole case from its first beat, with the idle gaps and resets of its
+  // events file. An event waits for its last beat and its report count
+  // together, and fails if more report beats than the count have arrived.
+  task automatic play_case();
+    logic [3:0] kind;
+    int count;
+    int index;
+
+    start_phase(0, stimulus_count, 0, expected_count);
+    deadline_budget += event_count * (IDLE_CYCLES + RESET_DELAY + MIN_RESET);
+    deadline_edge = edge_count + deadline_budget;
+    for (int e = 0; e < event_count; e++) begin
+      kind = events[e][63:60];
+      count = int'(events[e][59:32]);
+      index = int'(events[e][31:0]);
+      source_end = (kind == IDLE_EVENT) ? index : index + 1;
+      while (source_position < source_end || source_busy || expect_next < count) begin
+        tick();
+      end
+      if (expect_next != count) begin
+        fail($sformatf("event %0d: %0d report beats received, %s gives %0d", e, expect_next, EVENTS_FILE, count));
+      end
+      idle(kind == IDLE_EVENT ? IDLE_CYCLES : RESET_DELAY);
+      if (kind == RESET_EVENT) begin
+        apply_reset(MIN_RESET);
+      end
+      source_end = stimulus_count;
+    end
+    finish_phase();
+  endtask
+
   // Latency from the 512th channel beat's handshake to the handshake of the
   // report's last beat, for the occasions sent in [first, last).
   task automatic check_latencies(input int first, input int last);
@@ -613,9 +857,9 @@
       "config_during": begin
         pause_in_search = 1'b1;
       end
-      "stall": begin
+      "stall", "reserved_stall": begin
         if (occasion_count < 1 || report_last[0] - report_first[0] < 3) begin
-          fail("the stall case needs a processed occasion with a block");
+          fail({"the ", case_name, " case needs a processed occasion with a block"});
         end
         stall_beat = report_first[0] + 1;
       end
@@ -623,16 +867,12 @@
     endcase
 
     // The random run repeats the case from reset with sparser input each time.
-    if (test_name == "backpressure") begin
-      for (int pass = 0; pass < 4; pass++) begin
-        source_gap_percent = 15 * pass;
-        if (pass > 0) begin
-          apply_reset(MIN_RESET);
-        end
-        run_phase(0, stimulus_count, 0, expected_count);
+    for (int pass = 0; pass < (test_name == "backpressure" ? 4 : 1); pass++) begin
+      source_gap_percent = 15 * pass;
+      if (pass > 0) begin
+        apply_reset(MIN_RESET);
       end
-    end else begin
-      run_phase(0, stimulus_count, 0, expected_count);
+      play_case();
     end
     idle(TAIL_CYCLES);
     if (sink_mode == SINK_READY && stall_beat < 0) begin
@@ -674,16 +914,65 @@
           fail("no configuration beat was taken while an occasion was processed");
         end
       end
-      "backpressure": begin
-        $display("%0d beats of reserved type taken", reserved_beats);
-      end
-      "stall": begin
+      "stall", "reserved_stall": begin
         if (report_edge[stall_beat + 1] - report_edge[stall_beat] <= STALL_CYCLES) begin
           fail("the report stall did not hold the report");
         end
       end
       default: ;
     endcase
+
+    // Slipped beats must set bit 37 somewhere, or the run would not test it.
+    if (scramble) begin
+      $display("%0d beats of reserved type taken, bit 37 set by the bench in %0d report headers, %0d of them clear in %s",
+               reserved_beats, slipped_reports, slipped_only, EXPECTED_FILE);
+      if (slipped_only == 0) begin
+        fail("the slipped beats set bit 37 of no report");
+      end
+    end
+  endtask
+
+  // The cases of release 2.1 must hold what their tests are about, so that a
+  // flag stuck at either value fails. The reset case needs a reserved beat
+  // ahead of a reset and a report with bit 37 clear.
+  task automatic check_case_contents();
+    int first_reserved;
+    bit reset_after_reserved;
+
+    first_reserved = stimulus_count;
+    for (int i = stimulus_count - 1; i >= 0; i--) begin
+      if (beat_type(i) == RESERVED) begin
+        first_reserved = i;
+      end
+    end
+    reset_after_reserved = 1'b0;
+    for (int e = 0; e < event_count; e++) begin
+      if (events[e][63:60] == RESET_EVENT && int'(events[e][31:0]) >= first_reserved) begin
+        reset_after_reserved = 1'b1;
+      end
+    end
+
+    case (test_name)
+      "bit35_window": begin
+        if (error_reports == 0) begin
+          fail({"the ", case_name, " case has no report with bit 35"});
+        end
+      end
+      "reserved_beats", "reserved_stall", "reserved_idle": begin
+        if (case_reserved == 0 || seen_reports == 0 || seen_reports == report_count) begin
+          fail({"the ", case_name, " case needs beats of reserved type and reports with and without bit 37"});
+        end
+        if (test_name == "reserved_idle" && idle_events == 0) begin
+          fail({"the ", case_name, " case has no idle event"});
+        end
+      end
+      "reserved_reset": begin
+        if (!reset_after_reserved || seen_reports == report_count) begin
+          fail({"the ", case_name, " case needs a reset event after a reserved beat and a report without bit 37"});
+        end
+      end
+      default: ;
+    endcase
   endtask
 
   // Reset cuts each stream in turn. After every cut the first beat waits on
@@ -832,15 +1121,91 @@
     test_case_stream();
   endtask
 
+  // TEST LIST
+  task automatic split_tests();
+    int start;
+
+    start = 0;
+    for (int i = 0; i <= test_list.len(); i++) begin
+      if (i == test_list.len() || test_list.getc(i) == ",") begin
+        if (i == start) begin
+          fail({"empty test name in +test=", test_list});
+        end
+        tests.push_back(test_list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    foreach (tests[t]) begin
+      if (!(tests[t] inside {"workload", "small", "backpressure", "config_during", "config_errors",
+                             "order_errors", "repeated", "noise_zero", "saturation", "stall",
+                             "reset_traffic", "reset_min", "bit35_window", "reserved_beats",
+                             "reserved_stall", "reserved_idle", "reserved_reset"})) begin
+        fail({"unknown test ", tests[t]});
+      end
+      if (tests.size() > 1 && tests[t] inside {"reset_traffic", "reset_min"}) begin
+        fail({tests[t], " must be the only test of its run"});
+      end
+    end
+  endtask
+
+  // Runs that play one case from reset can follow each other in one
+  // simulation, each after a reset of 8 cycles with a clean bench state.
+  task automatic clear_test_state();
+    sink_mode = SINK_READY;
+    sink_hold_until = 0;
+    stall_beat = -1;
+    scramble = 1'b0;
+    pause_in_search = 1'b0;
+    source_gap_percent = 0;
+    source_hold_until = 0;
+    reserved_beats = 0;
+    slipped_reports = 0;
+    slipped_only = 0;
+    configuration_waits = 0;
+  endtask
+
+  task automatic run_test(input bit first);
+    case (test_name)
+      "reset_min": begin
+        if (event_count != 0) begin
+          fail({"the reset_min run plays no ", EVENTS_FILE});
+        end
+        sink_mode = SINK_READY;
+        test_reset_min();
+      end
+      "reset_traffic": begin
+        if (event_count != 0) begin
+          fail({"the reset_traffic run plays no ", EVENTS_FILE});
+        end
+        sink_mode = SINK_READY;
+        apply_reset(POWER_UP_RESET);
+        test_reset_traffic();
+      end
+      "workload", "small", "backpressure", "config_during", "config_errors", "order_errors",
+      "repeated", "noise_zero", "saturation", "stall", "bit35_window", "reserved_beats",
+      "reserved_stall", "reserved_idle", "reserved_reset": begin
+        sink_mode = SINK_READY;
+        apply_reset(first ? POWER_UP_RESET : MIN_RESET);
+        test_case_stream();
+        if (test_name == "saturation") begin
+          test_saturation_flag();
+        end
+      end
+      default: fail({"unknown test ", test_name});
+    endcase
+  endtask
+
   // MAIN
   initial begin
-    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("test=%s", test_list));
     void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("case_dir=%s", case_dir));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
-    if (case_name == "") begin
-      case_name = (test_name == "reset_traffic" || test_name == "reset_min") ? "small" : test_name;
+    test_name = test_list;
+    split_tests();
+    if (tests.size() > 1 && case_name != "") begin
+      fail("+case=NAME needs a single test");
     end
     random_state = 32'h9E37_79B9 ^ seed;
     if (random_state == 0) begin
@@ -860,33 +1225,20 @@
       end
     join_none
 
-    $display("test %s, case %s, seed %0d, period %0.5f ns", test_name, case_name, seed, period_ns);
-    load_case();
-
-    case (test_name)
-      "reset_min": begin
-        sink_mode = SINK_READY;
-        test_reset_min();
-      end
-      "reset_traffic": begin
-        sink_mode = SINK_READY;
-        apply_reset(POWER_UP_RESET);
-        test_reset_traffic();
-      end
-      "workload", "small", "backpressure", "config_during", "config_errors", "order_errors",
-      "repeated", "noise_zero", "stall": begin
-        sink_mode = SINK_READY;
-        apply_reset(POWER_UP_RESET);
-        test_case_stream();
-      end
-      "saturation": begin
-        sink_mode = SINK_READY;
-        apply_reset(POWER_UP_RESET);
-        test_case_stream();
-        test_saturation_flag();
-      end
-      default: fail({"unknown test ", test_name});
-    endcase
+    foreach (tests[t]) begin
+      test_name = tests[t];
+      if (t > 0) begin
+        clear_test_state();
+        case_name = "";
+      end
+      if (case_name == "") begin
+        case_name = (test_name == "reset_traffic" || test_name == "reset_min") ? "small" : test_name;
+      end
+      $display("test %s, case %s, seed %0d, period %0.5f ns", test_name, case_name, seed, period_ns);
+      load_case();
+      check_case_contents();
+      run_test(t == 0);
+    end
 
     $display("BENCH PASS");
     $finish;
