// Self-checking testbench of crombec_csi, driven by the reference model's cases.
module crombec_csi_tb;

  import csi_pkg::LANES;

  localparam int STIMULUS_DEPTH = 16384;
  localparam int EXPECTED_DEPTH = 8192;
  localparam int INFO_DEPTH     = 1024;
  localparam int OCCASION_DEPTH = 160;
  localparam int SCRATCH_BEATS  = 1024;    // room past the case for beats the bench makes up
  localparam int OCCASION_BEATS = 512;
  localparam int REPORT_DEPTH   = 1024;
  localparam int EVENT_DEPTH    = 64;

  localparam string EXPECTED_FILE = "expected_2.1.hex";
  localparam string ENDS_FILE     = "ends.hex";
  localparam string EVENTS_FILE   = "events.hex";
  localparam string FLAG_CASE     = "saturation_flag";   // played after the saturation case

  localparam int MIN_RESET       = 8;      // rising edges with rst_n low
  localparam int POWER_UP_RESET  = 16;
  localparam int READY_EDGES     = 4;      // s_axis_tready is up by this edge after reset
  localparam int STALL_CYCLES    = 12000;
  localparam int PROGRESS_LIMIT  = 80000;  // above the 70,000-cycle latency bound
  localparam int TAIL_CYCLES     = 1000;
  localparam int IDLE_CYCLES     = 64;     // input idle after an idle event's report count
  localparam int RESET_DELAY     = 2;      // cycles from a reset event's report count to rst_n low

  // beat types in s_axis_tuser[11:10]
  localparam logic [1:0] CHANNEL       = 2'd0;
  localparam logic [1:0] CONFIGURATION = 2'd1;
  localparam logic [1:0] HEADER        = 2'd2;
  localparam logic [1:0] RESERVED      = 2'd3;

  // report header flags
  localparam logic [63:0] HEADER_ONLY = 64'h1 << 32;
  localparam logic [63:0] NO_CONFIG   = 64'h1 << 36;
  localparam int CONFIG_ERROR_BIT  = 35;
  localparam int RESERVED_SEEN_BIT = 37;

  // event kinds in events.hex
  localparam logic [3:0] RESET_EVENT = 4'd1;
  localparam logic [3:0] IDLE_EVENT  = 4'd2;

  // block header flags
  localparam int SATURATED_BIT = 22;

  typedef enum int {
    SINK_LOW,
    SINK_READY,
    SINK_RANDOM
  } sink_mode_t;

  // PLUSARGS
  string test_list = "workload";            // one test, or case tests separated by commas
  string tests [$];
  string test_name = "";
  string case_name = "";
  string case_dir  = "tests/cases";
  int    seed      = 1;
  real   period_ns = 1.01725;

  // PORTS
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic [127:0] s_axis_tdata  = '0;
  logic [11:0]  s_axis_tuser  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;

  crombec_csi dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CASE
  logic [143:0] stimulus [STIMULUS_DEPTH];  // {3'b000, tlast, tuser, tdata}
  logic [67:0]  expected [EXPECTED_DEPTH];  // {3'b000, tlast, tdata}
  logic [31:0]  info     [INFO_DEPTH];
  logic [31:0]  ends     [REPORT_DEPTH];    // stimulus index of the beat that ends each report's occasion
  logic [63:0]  events   [EVENT_DEPTH];     // {kind, count[27:0], index}

  int stimulus_count = 0;
  int expected_count = 0;
  int occasion_count = 0;                   // occasions with blocks
  int stimulus_free  = 0;
  int expected_free  = 0;
  int flagged_blocks = 0;
  int clean_blocks   = 0;
  int report_count   = 0;
  int event_count    = 0;
  int reset_events   = 0;
  int idle_events    = 0;
  int case_reserved  = 0;                   // reserved beats in the stimulus
  int error_reports  = 0;                   // report headers with bit 35
  int seen_reports   = 0;                   // report headers with bit 37

  int last_beat     [OCCASION_DEPTH];       // stimulus index of the 512th channel beat
  int report_first  [OCCASION_DEPTH];
  int report_last   [OCCASION_DEPTH];
  int model_latency [OCCASION_DEPTH];       // at this build's LANES
  int latency       [OCCASION_DEPTH];

  int header_report [EXPECTED_DEPTH];       // report whose header is this beat, or -1
  int report_start  [REPORT_DEPTH];
  int slipped       [REPORT_DEPTH];         // beats the bench slipped in ahead of each report's end

  // edge of each handshake
  int accept_edge [STIMULUS_DEPTH];
  int report_edge [EXPECTED_DEPTH];

  // INPUT SOURCE
  logic        reset_drive         = 1'b0;
  int          source_position     = 0;
  int          source_end          = 0;
  bit          source_busy         = 1'b0;
  bit          source_extra        = 1'b0;  // the beat on the bus is not from the case
  int          source_gap_percent  = 0;
  int          source_hold_until   = 0;
  bit          pause_in_search     = 1'b0;
  bit          scramble            = 1'b0;
  int          reserved_beats      = 0;
  int          slipped_reports     = 0;     // report headers with bit 37 from slipped beats
  int          slipped_only        = 0;     // of those, clear in the expected file
  int          configuration_waits = 0;     // cycles a configuration beat waited on the bus
  int unsigned random_state        = 32'h1;

  // REPORT SINK
  sink_mode_t  sink_mode           = SINK_LOW;
  int          sink_percent        = 100;
  int          sink_hold_until     = 0;
  int          stall_beat          = -1;
  int          expect_next         = 0;
  int          expect_end          = 0;
  int          deadline_edge       = 0;
  int          deadline_budget     = 0;

  // MONITOR STATE
  int   edge_count         = 0;
  int   progress_edge      = 0;
  bit   released           = 1'b0;
  bit   in_reset           = 1'b0;
  int   reset_edges        = 0;
  int   reset_length       = 0;
  int   release_edge       = 0;
  bit   release_watch      = 1'b0;
  int   release_age        = 0;
  bit   release_ready_seen = 1'b0;
  bit   last_report_tlast  = 1'b0;

  // inputs and outputs at the coming edge
  logic        edge_rst_n   = 1'b0;
  bit          edge_s_valid = 1'b0;
  bit          edge_s_ready = 1'b0;
  bit          edge_m_valid = 1'b0;
  bit          edge_m_ready = 1'b0;
  logic [63:0] edge_m_data  = '0;
  logic        edge_m_last  = 1'b0;
  logic [66:0] settled      = '0;

  // UTILITY TASKS
  task automatic fail(input string message);
    $display("BENCH FAIL: %s (test %s, edge %0d)", message, test_name, edge_count);
    $fatal(1, "%s", message);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [1:0] beat_type(input int index);
    return stimulus[index][139:138];
  endfunction

  function automatic logic [66:0] outputs_now();
    return {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata};
  endfunction

  // CASE FILES
  task automatic load_case();
    string folder;

    folder = {case_dir, "/", case_name};
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      stimulus[i] = '1;
    end
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      expected[i] = '1;
    end
    for (int i = 0; i < INFO_DEPTH; i++) begin
      info[i] = '1;
    end
    $readmemh({folder, "/info.hex"}, info);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/", EXPECTED_FILE}, expected);

    // counts
    if (info[0] === '1 || info[1] === '1 || info[2] === '1) begin
      fail({"cannot read ", folder, "/info.hex"});
    end
    stimulus_count = info[0];
    expected_count = info[1];
    occasion_count = info[2];
    if (stimulus_count < 1 || stimulus_count + SCRATCH_BEATS > STIMULUS_DEPTH) begin
      fail($sformatf("stimulus count %0d out of range", stimulus_count));
    end
    if (expected_count < 1 || expected_count + 8 > EXPECTED_DEPTH) begin
      fail($sformatf("expected count %0d out of range", expected_count));
    end
    if (occasion_count > OCCASION_DEPTH || 3 + 6 * occasion_count >= INFO_DEPTH) begin
      fail($sformatf("occasion count %0d out of range", occasion_count));
    end
    if (info[3 + 6 * occasion_count] !== '1) begin
      fail("info.hex is longer than its occasion count says");
    end

    // file lengths against the counts
    if (stimulus[stimulus_count - 1][143:141] !== 3'b000 || stimulus[stimulus_count][143:141] !== 3'b111) begin
      fail($sformatf("stimulus.hex does not hold exactly %0d beats", stimulus_count));
    end
    if (expected[expected_count - 1][67:65] !== 3'b000 || expected[expected_count][67:65] !== 3'b111) begin
      fail($sformatf("%s does not hold exactly %0d beats", EXPECTED_FILE, expected_count));
    end
    if (expected[expected_count - 1][64] !== 1'b1) begin
      fail({EXPECTED_FILE, " does not end with tlast"});
    end
    walk_reports();

    // processed occasions
    for (int p = 0; p < occasion_count; p++) begin
      last_beat[p]     = info[3 + 6 * p];
      report_last[p]   = info[4 + 6 * p];
      model_latency[p] = info[5 + 6 * p + LANES - 3];
      latency[p]       = -1;
      if (last_beat[p] >= stimulus_count || beat_type(last_beat[p]) != CHANNEL) begin
        fail($sformatf("occasion %0d: stimulus index %0d is not a channel beat", p, last_beat[p]));
      end
      if (report_last[p] >= expected_count || expected[report_last[p]][64] !== 1'b1) begin
        fail($sformatf("occasion %0d: report index %0d is not a last beat", p, report_last[p]));
      end
      report_first[p] = report_last[p];
      while (report_first[p] > 0 && expected[report_first[p] - 1][64] !== 1'b1) begin
        report_first[p]--;
      end
    end
    load_ends(folder);
    load_events(folder);

    case_reserved = 0;
    for (int i = 0; i < stimulus_count; i++) begin
      if (beat_type(i) == RESERVED) begin
        case_reserved++;
      end
    end

    for (int i = 0; i < stimulus_count; i++) begin
      accept_edge[i] = -1;
    end
    for (int i = 0; i < expected_count; i++) begin
      report_edge[i] = -1;
    end
    for (int r = 0; r < report_count; r++) begin
      slipped[r] = 0;
    end
    stimulus_free = stimulus_count;
    expected_free = expected_count;
    $display("case %s: %0d input beats, %0d report beats, %0d processed occasions, LANES %0d",
             case_name, stimulus_count, expected_count, occasion_count, LANES);
    $display("case %s: %0d block headers with the saturation flag, %0d without", case_name, flagged_blocks, clean_blocks);
    $display("case %s: %0d reports, %0d with bit 35, %0d with bit 37, %0d reserved beats, %0d reset and %0d idle events",
             case_name, report_count, error_reports, seen_reports, case_reserved, reset_events, idle_events);
  endtask

  // Walks the expected reports packet by packet to find the report and block
  // headers.
  task automatic walk_reports();
    int first;
    int index;
    logic [63:0] header;
    logic [3:0] count;

    flagged_blocks = 0;
    clean_blocks = 0;
    report_count = 0;
    error_reports = 0;
    seen_reports = 0;
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      header_report[i] = -1;
    end
    index = 0;
    while (index < expected_count) begin
      first = index;
      header = expected[index][63:0];
      if (report_count >= REPORT_DEPTH) begin
        fail($sformatf("%s holds more than %0d reports", EXPECTED_FILE, REPORT_DEPTH));
      end
      header_report[index] = report_count;
      report_start[report_count] = index;
      report_count++;
      if (header[CONFIG_ERROR_BIT] === 1'b1) begin
        error_reports++;
      end
      if (header[RESERVED_SEEN_BIT] === 1'b1) begin
        seen_reports++;
      end
      index++;
      if (header[32] == 1'b0) begin
        for (int h = 0; h <= int'(header[18:16]); h++) begin
          for (int rank = 1; rank <= 2; rank++) begin
            count = (rank == 1) ? header[24:21] : header[28:25];
            if (count != 0) begin
              if (index < expected_count && expected[index][SATURATED_BIT] === 1'b1) begin
                flagged_blocks++;
              end else begin
                clean_blocks++;
              end
              index += 1 + 4 * rank;
            end
          end
        end
      end
      if (index > expected_count || expected[index - 1][64] !== 1'b1) begin
        fail($sformatf("%s: the report that starts at beat %0d does not end where its header says", EXPECTED_FILE, first));
      end
    end
  endtask

  // One line per report, in stream order, each the index of a channel beat or
  // header. A processed occasion must end at its 512th beat from info.hex.
  task automatic load_ends(input string folder);
    string path;
    int file;
    int report;

    path = {folder, "/", ENDS_FILE};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
    end
    $fclose(file);
    for (int r = 0; r < REPORT_DEPTH; r++) begin
      ends[r] = '1;
    end
    $readmemh(path, ends);

    for (int r = 0; r < report_count; r++) begin
      if (ends[r] === '1) begin
        fail($sformatf("%s holds %0d lines for %0d reports", ENDS_FILE, r, report_count));
      end
      if (ends[r] >= stimulus_count || !(beat_type(ends[r]) inside {CHANNEL, HEADER})) begin
        fail($sformatf("%s line %0d: stimulus index %0d is not a channel beat or header", ENDS_FILE, r + 1, ends[r]));
      end
      if (r > 0 && ends[r] <= ends[r - 1]) begin
        fail($sformatf("%s line %0d: stimulus index %0d is not after the previous one", ENDS_FILE, r + 1, ends[r]));
      end
    end
    if (report_count < REPORT_DEPTH && ends[report_count] !== '1) begin
      fail($sformatf("%s holds more lines than the %0d reports", ENDS_FILE, report_count));
    end
    for (int p = 0; p < occasion_count; p++) begin
      report = header_report[report_first[p]];
      if (report < 0 || ends[report] != last_beat[p]) begin
        fail($sformatf("occasion %0d: %s and info.hex disagree on its last beat", p, ENDS_FILE));
      end
    end
  endtask

  // report beats of the occasions that end at or before a stimulus beat
  function automatic int beats_ending_by(input int index);
    for (int r = 0; r < report_count; r++) begin
      if (ends[r] > index) begin
        return report_start[r];
      end
    end
    return expected_count;
  endfunction

  // The file is optional. Events must come in stream order, and an idle event
  // before beat i goes ahead of a reset event after beat i. A reset drops every
  // report that has not left, so its count must take in exactly the reports
  // that end by its beat.
  task automatic load_events(input string folder);
    string path;
    int file;
    logic [3:0] kind;
    int count;
    int index;
    longint position;
    longint previous;

    event_count = 0;
    reset_events = 0;
    idle_events = 0;
    path = {folder, "/", EVENTS_FILE};
    file = $fopen(path, "r");
    if (file == 0) begin
      return;
    end
    $fclose(file);
    for (int e = 0; e < EVENT_DEPTH; e++) begin
      events[e] = '1;
    end
    $readmemh(path, events);

    while (event_count < EVENT_DEPTH && events[event_count] !== '1) begin
      event_count++;
    end
    if (event_count == EVENT_DEPTH) begin
      fail($sformatf("%s holds more than %0d events", EVENTS_FILE, EVENT_DEPTH - 1));
    end
    previous = -1;
    for (int e = 0; e < event_count; e++) begin
      kind = events[e][63:60];
      count = int'(events[e][59:32]);
      index = int'(events[e][31:0]);
      if (kind == RESET_EVENT) begin
        reset_events++;
        position = 2 * longint'(index) + 1;
      end else if (kind == IDLE_EVENT) begin
        idle_events++;
        position = 2 * longint'(index);
      end else begin
        fail($sformatf("%s line %0d: unknown event kind %0d", EVENTS_FILE, e + 1, kind));
      end
      if (index < 0 || index >= stimulus_count) begin
        fail($sformatf("%s line %0d: stimulus index %0d out of range", EVENTS_FILE, e + 1, index));
      end
      if (kind == RESET_EVENT && count != beats_ending_by(index)) begin
        fail($sformatf("%s line %0d: reset at %0d report beats, the reports that end by beat %0d have %0d",
                       EVENTS_FILE, e + 1, count, index, beats_ending_by(index)));
      end
      if (kind == IDLE_EVENT && count > beats_ending_by(index - 1)) begin
        fail($sformatf("%s line %0d: idle at %0d report beats, the reports that end before beat %0d have %0d",
                       EVENTS_FILE, e + 1, count, index, beats_ending_by(index - 1)));
      end
      if (position < previous) begin
        fail($sformatf("%s line %0d: events are not sorted by stimulus index", EVENTS_FILE, e + 1));
      end
      previous = position;
    end
  endtask

  // MONITOR
  function automatic int slipped_before(input int index);
    if (index >= expected_count || header_report[index] < 0) begin
      return 0;
    end
    return slipped[header_report[index]];
  endfunction

  // A beat slipped in ahead of case beat j counts for the first report whose
  // occasion ends at or after beat j, and for none after the last one.
  task automatic count_slipped_beat();
    for (int r = 0; r < report_count; r++) begin
      if (ends[r] >= source_position) begin
        slipped[r]++;
        break;
      end
    end
  endtask

  task automatic take_report_beat();
    logic [67:0] want;
    bit slipped_ahead;

    if (expect_next >= expect_end) begin
      fail($sformatf("report beat %h (tlast %0d) arrived when none was due", edge_m_data, edge_m_last));
    end
    want = expected[expect_next];
    slipped_ahead = (slipped_before(expect_next) != 0);
    if (slipped_ahead) begin
      want[RESERVED_SEEN_BIT] = 1'b1;
      slipped_reports++;
      if (expected[expect_next][RESERVED_SEEN_BIT] !== 1'b1) begin
        slipped_only++;
      end
    end
    if ({3'b000, edge_m_last, edge_m_data} !== want) begin
      fail($sformatf("report beat %0d is %h tlast %0d, expected %h tlast %0d", expect_next,
                     edge_m_data, edge_m_last, want[63:0], want[64]));
    end
    report_edge[expect_next] = edge_count;
    last_report_tlast = edge_m_last;
    if (expect_next == stall_beat) begin
      sink_hold_until = edge_count + STALL_CYCLES;
    end
    expect_next++;
    progress_edge = edge_count;
  endtask

  task automatic observe_edge();
    bit sampled_low;

    sampled_low = (edge_rst_n !== 1'b1);

    // handshakes
    if (edge_s_valid && edge_s_ready) begin
      if (source_extra) begin
        reserved_beats++;
        count_slipped_beat();
      end else begin
        accept_edge[source_position] = edge_count;
        if (pause_in_search) begin
          for (int p = 0; p < occasion_count; p++) begin
            if (last_beat[p] == source_position) begin
              source_hold_until = edge_count + model_latency[p] * 3 / 4;
            end
          end
        end
        source_position++;
      end
      source_busy = 1'b0;
      progress_edge = edge_count;
    end
    if (edge_s_valid && !edge_s_ready && !sampled_low && s_axis_tuser[11:10] == CONFIGURATION) begin
      configuration_waits++;
    end
    if (released && edge_m_valid && edge_m_ready) begin
      take_report_beat();
    end

    // report stream rules
    if (released && edge_m_valid && !edge_m_ready && !sampled_low) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid fell without a handshake");
      end
      if (m_axis_tdata !== edge_m_data || m_axis_tlast !== edge_m_last) begin
        fail("m_axis_tdata or m_axis_tlast changed while its beat waited");
      end
    end

    // reset
    if (sampled_low) begin
      if (!in_reset) begin
        reset_edges = 0;
      end
      in_reset = 1'b1;
      reset_edges++;
      release_watch = 1'b0;
      progress_edge = edge_count;
      if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready is not low after an edge with rst_n low");
      end
      if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid is not low after an edge with rst_n low");
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      released = 1'b1;
      reset_length = reset_edges;
      release_edge = edge_count;
      release_watch = 1'b1;
      release_age = 0;
      release_ready_seen = (s_axis_tready === 1'b1);
    end else if (release_watch) begin
      release_age++;
      if (s_axis_tready === 1'b1) begin
        release_ready_seen = 1'b1;
      end
      if (release_age == READY_EDGES) begin
        release_watch = 1'b0;
        if (!release_ready_seen) begin
          fail("s_axis_tready did not rise by the fourth edge after reset");
        end
      end
    end

    // unknown outputs
    if (released) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out})) begin
        fail("a control output is unknown");
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        fail("m_axis_tdata is unknown while m_axis_tvalid is high");
      end
    end

    // watchdog
    if (edge_count - progress_edge > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no handshake for %0d cycles (input %0d of %0d, report %0d of %0d)",
                     PROGRESS_LIMIT, source_position, source_end, expect_next, expect_end));
    end
    if (deadline_edge != 0 && edge_count > deadline_edge) begin
      fail($sformatf("watchdog: phase overran its %0d-cycle budget (input %0d of %0d, report %0d of %0d)",
                     deadline_budget, source_position, source_end, expect_next, expect_end));
    end
  endtask

  // DRIVERS
  // Fills the fields that the beat's type leaves unread with random bits.
  task automatic scramble_unread_fields();
    case (s_axis_tuser[11:10])
      CHANNEL: begin
        s_axis_tuser[9] = 1'(next_random());
        s_axis_tlast = 1'(next_random());
      end
      CONFIGURATION: begin
        s_axis_tuser[9:0] = 10'(next_random());
      end
      HEADER: begin
        s_axis_tuser[9:0] = 10'(next_random());
        s_axis_tlast = 1'(next_random());
        s_axis_tdata[127:16] = {16'(next_random()), next_random(), next_random(), next_random()};
      end
      default: ;
    endcase
  endtask

  task automatic drive_inputs();
    rst_n = reset_drive;

    // input stream
    if (!source_busy) begin
      if (source_position < source_end && edge_count >= source_hold_until &&
          (source_gap_percent == 0 || next_random() % 100 >= source_gap_percent)) begin
        if (scramble && next_random() % 16 == 0) begin
          s_axis_tdata = {next_random(), next_random(), next_random(), next_random()};
          s_axis_tuser = {2'b11, 10'(next_random())};
          s_axis_tlast = 1'(next_random());
          source_extra = 1'b1;
        end else begin
          {s_axis_tlast, s_axis_tuser, s_axis_tdata} = stimulus[source_position][140:0];
          if (scramble) begin
            scramble_unread_fields();
          end
          source_extra = 1'b0;
        end
        s_axis_tvalid = 1'b1;
        source_busy = 1'b1;
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end

    // report stream
    if (sink_mode == SINK_RANDOM && edge_count % 256 == 0) begin
      sink_percent = 10 + next_random() % 91;
    end
    if (edge_count < sink_hold_until) begin
      m_axis_tready = 1'b0;
    end else begin
      case (sink_mode)
        SINK_READY:  m_axis_tready = 1'b1;
        SINK_RANDOM: m_axis_tready = (next_random() % 100 < sink_percent);
        default:     m_axis_tready = 1'b0;
      endcase
    end
  endtask

  // One clock cycle: drive on the falling edge, sample before the rising edge,
  // then judge what the rising edge did on the next falling edge.
  task automatic tick();
    drive_inputs();
    #(period_ns / 4.0);
    if (released && outputs_now() !== settled) begin
      fail("an output changed between clock edges when the inputs changed");
    end
    edge_rst_n   = rst_n;
    edge_s_valid = s_axis_tvalid;
    edge_s_ready = (s_axis_tready === 1'b1);
    edge_m_valid = (m_axis_tvalid === 1'b1);
    edge_m_ready = m_axis_tready;
    edge_m_data  = m_axis_tdata;
    edge_m_last  = m_axis_tlast;
    @(negedge clk);
    edge_count++;
    observe_edge();
    settled = outputs_now();
  endtask

  // SEQUENCE STEPS
  task automatic source_stop();
    source_busy = 1'b0;
    source_extra = 1'b0;
    source_end = source_position;
  endtask

  // Holds rst_n low for the given number of edges. The caller sets up the
  // next beats before its next tick, so they are offered with the edge that
  // ends reset. Reset clears bit 37, so beats slipped in before it count for
  // no report.
  task automatic apply_reset(input int edges);
    reset_drive = 1'b0;
    source_stop();
    for (int r = 0; r < report_count; r++) begin
      slipped[r] = 0;
    end
    repeat (edges) tick();
    reset_drive = 1'b1;
  endtask

  function automatic int phase_budget(input int first, input int last, input int expect_first, input int expect_last);
    int budget;

    budget = 20000 + 4 * (last - first) + 4 * (expect_last - expect_first);
    for (int p = 0; p < occasion_count; p++) begin
      if (last_beat[p] >= first && last_beat[p] < last) begin
        budget += 2 * model_latency[p];
      end
    end
    if (stall_beat >= 0) begin
      budget += STALL_CYCLES;
    end
    return budget;
  endfunction

  task automatic start_phase(input int first, input int last, input int expect_first, input int expect_last);
    source_position = first;
    source_end = last;
    source_busy = 1'b0;
    source_extra = 1'b0;
    expect_next = expect_first;
    expect_end = expect_last;
    deadline_budget = phase_budget(first, last, expect_first, expect_last);
    deadline_edge = edge_count + deadline_budget;
  endtask

  task automatic finish_phase();
    while (source_position < source_end || source_busy || expect_next < expect_end) begin
      tick();
    end
    deadline_edge = 0;
  endtask

  task automatic run_phase(input int first, input int last, input int expect_first, input int expect_last);
    start_phase(first, last, expect_first, expect_last);
    finish_phase();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // The whole case from its first beat, with the idle gaps and resets of its
  // events file. An event waits for its last beat and its report count
  // together, and fails if more report beats than the count have arrived.
  task automatic play_case();
    logic [3:0] kind;
    int count;
    int index;

    start_phase(0, stimulus_count, 0, expected_count);
    deadline_budget += event_count * (IDLE_CYCLES + RESET_DELAY + MIN_RESET);
    deadline_edge = edge_count + deadline_budget;
    for (int e = 0; e < event_count; e++) begin
      kind = events[e][63:60];
      count = int'(events[e][59:32]);
      index = int'(events[e][31:0]);
      source_end = (kind == IDLE_EVENT) ? index : index + 1;
      while (source_position < source_end || source_busy || expect_next < count) begin
        tick();
      end
      if (expect_next != count) begin
        fail($sformatf("event %0d: %0d report beats received, %s gives %0d", e, expect_next, EVENTS_FILE, count));
      end
      idle(kind == IDLE_EVENT ? IDLE_CYCLES : RESET_DELAY);
      if (kind == RESET_EVENT) begin
        apply_reset(MIN_RESET);
      end
      source_end = stimulus_count;
    end
    finish_phase();
  endtask

  // Latency from the 512th channel beat's handshake to the handshake of the
  // report's last beat, for the occasions sent in [first, last).
  task automatic check_latencies(input int first, input int last);
    for (int p = 0; p < occasion_count; p++) begin
      if (last_beat[p] >= first && last_beat[p] < last) begin
        latency[p] = report_edge[report_last[p]] - accept_edge[last_beat[p]];
        $display("occasion %0d: report latency %0d cycles, model %0d", p, latency[p], model_latency[p]);
        if (latency[p] != model_latency[p]) begin
          fail($sformatf("occasion %0d: report latency %0d cycles, the model gives %0d", p, latency[p], model_latency[p]));
        end
      end
    end
  endtask

  // SCRATCH BEATS
  function automatic int header_of(input int p);
    int index;

    index = last_beat[p];
    while (index > 0 && beat_type(index) != HEADER) begin
      index--;
    end
    return index;
  endfunction

  // copies of the first channel beats after a header, with no header before them
  task automatic make_stray_beats(input int header, input int count, output int first, output int last);
    first = stimulus_free;
    for (int i = header + 1; i < stimulus_count && stimulus_free - first < count; i++) begin
      if (beat_type(i) == CHANNEL) begin
        stimulus[stimulus_free] = stimulus[i];
        stimulus_free++;
      end
    end
    last = stimulus_free;
  endtask

  // an occasion without a configuration, and its header-only report
  task automatic make_bare_occasion(input int p, output int first, output int last, output int expect_first);
    int header;

    header = header_of(p);
    first = stimulus_free;
    stimulus[stimulus_free] = stimulus[header];
    stimulus_free++;
    for (int i = header + 1; i <= last_beat[p]; i++) begin
      if (beat_type(i) == CHANNEL) begin
        stimulus[stimulus_free] = stimulus[i];
        stimulus_free++;
      end
    end
    last = stimulus_free;
    if (last - first != OCCASION_BEATS + 1) begin
      fail($sformatf("occasion %0d does not have %0d channel beats after its header", p, OCCASION_BEATS));
    end
    expect_first = expected_free;
    expected[expected_free] = {4'b0001, NO_CONFIG | HEADER_ONLY | 64'(stimulus[header][15:0])};
    expected_free++;
  endtask

  // TESTS
  task automatic test_case_stream();
    case (test_name)
      "backpressure": begin
        sink_mode = SINK_RANDOM;
        scramble = 1'b1;
      end
      // Each occasion's last beat holds the input back for three quarters of
      // its latency, so the next packet lands in the search phase.
      "config_during": begin
        pause_in_search = 1'b1;
      end
      "stall", "reserved_stall": begin
        if (occasion_count < 1 || report_last[0] - report_first[0] < 3) begin
          fail({"the ", case_name, " case needs a processed occasion with a block"});
        end
        stall_beat = report_first[0] + 1;
      end
      default: ;
    endcase

    // The random run repeats the case from reset with sparser input each time.
    for (int pass = 0; pass < (test_name == "backpressure" ? 4 : 1); pass++) begin
      source_gap_percent = 15 * pass;
      if (pass > 0) begin
        apply_reset(MIN_RESET);
      end
      play_case();
    end
    idle(TAIL_CYCLES);
    if (sink_mode == SINK_READY && stall_beat < 0) begin
      check_latencies(0, stimulus_count);
    end

    case (test_name)
      "workload": begin
        if (occasion_count < 1) begin
          fail("the workload case has no processed occasion");
        end
        $display("FIGURE report_latency_cycles %0d", latency[0]);
        $display("FIGURE cycles %0d", report_edge[expected_count - 1] - release_edge);
      end
      "repeated": begin
        if (occasion_count < 2) begin
          fail("the repeated case needs two processed occasions");
        end
        for (int p = 1; p < occasion_count; p++) begin
          if (latency[p] != latency[0]) begin
            fail($sformatf("occasion %0d took %0d cycles, occasion 0 took %0d", p, latency[p], latency[0]));
          end
        end
      end
      "config_during": begin
        int taken;

        taken = 0;
        for (int p = 0; p < occasion_count; p++) begin
          for (int i = last_beat[p] + 1; i < stimulus_count; i++) begin
            if (beat_type(i) == CONFIGURATION && accept_edge[i] > accept_edge[last_beat[p]] &&
                accept_edge[i] < report_edge[report_last[p]]) begin
              taken++;
            end
          end
        end
        $display("%0d configuration beats taken during processing, %0d cycles of waiting", taken, configuration_waits);
        if (taken == 0) begin
          fail("no configuration beat was taken while an occasion was processed");
        end
      end
      "stall", "reserved_stall": begin
        if (report_edge[stall_beat + 1] - report_edge[stall_beat] <= STALL_CYCLES) begin
          fail("the report stall did not hold the report");
        end
      end
      default: ;
    endcase

    // Slipped beats must set bit 37 somewhere, or the run would not test it.
    if (scramble) begin
      $display("%0d beats of reserved type taken, bit 37 set by the bench in %0d report headers, %0d of them clear in %s",
               reserved_beats, slipped_reports, slipped_only, EXPECTED_FILE);
      if (slipped_only == 0) begin
        fail("the slipped beats set bit 37 of no report");
      end
    end
  endtask

  // The cases of release 2.1 must hold what their tests are about, so that a
  // flag stuck at either value fails. The reset case needs a reserved beat
  // ahead of a reset and a report with bit 37 clear.
  task automatic check_case_contents();
    int first_reserved;
    bit reset_after_reserved;

    first_reserved = stimulus_count;
    for (int i = stimulus_count - 1; i >= 0; i--) begin
      if (beat_type(i) == RESERVED) begin
        first_reserved = i;
      end
    end
    reset_after_reserved = 1'b0;
    for (int e = 0; e < event_count; e++) begin
      if (events[e][63:60] == RESET_EVENT && int'(events[e][31:0]) >= first_reserved) begin
        reset_after_reserved = 1'b1;
      end
    end

    case (test_name)
      "bit35_window": begin
        if (error_reports == 0) begin
          fail({"the ", case_name, " case has no report with bit 35"});
        end
      end
      "reserved_beats", "reserved_stall", "reserved_idle": begin
        if (case_reserved == 0 || seen_reports == 0 || seen_reports == report_count) begin
          fail({"the ", case_name, " case needs beats of reserved type and reports with and without bit 37"});
        end
        if (test_name == "reserved_idle" && idle_events == 0) begin
          fail({"the ", case_name, " case has no idle event"});
        end
      end
      "reserved_reset": begin
        if (!reset_after_reserved || seen_reports == report_count) begin
          fail({"the ", case_name, " case needs a reset event after a reserved beat and a report without bit 37"});
        end
      end
      default: ;
    endcase
  endtask

  // Reset cuts each stream in turn. After every cut the first beat waits on
  // the bus with the edge that ends reset, and the first occasion of the case
  // is then sent again and checked in full.
  task automatic test_reset_traffic();
    int header;
    int config_first;
    int stimulus_last;
    int expect_last;
    int stray_first;
    int stray_last;
    int bare_first;
    int bare_last;
    int bare_expect;

    if (occasion_count < 1) begin
      fail("the case has no processed occasion");
    end
    header = header_of(0);
    stimulus_last = last_beat[0] + 1;
    expect_last = report_last[0] + 1;
    config_first = 0;
    while (config_first < header && beat_type(config_first) != CONFIGURATION) begin
      config_first++;
    end
    if (header - config_first < 32) begin
      fail("the case has no configuration packet ahead of its first processed occasion");
    end
    if (report_last[0] - report_first[0] < 4) begin
      fail("the first processed report is too short to cut");
    end
    make_stray_beats(header, 64, stray_first, stray_last);
    make_bare_occasion(0, bare_first, bare_last, bare_expect);

    // in a configuration packet
    $display("reset in a configuration packet");
    start_phase(0, stimulus_last, 0, expect_last);
    while (source_position < config_first + 16) begin
      tick();
    end
    apply_reset(MIN_RESET);
    run_phase(0, stimulus_last, 0, expect_last);
    check_latencies(0, stimulus_last);

    // in the channel beats, then channel beats with no header
    $display("reset in the channel beats of an occasion");
    apply_reset(MIN_RESET);
    start_phase(0, stimulus_last, 0, expect_last);
    while (source_position < (header + last_beat[0]) / 2) begin
      tick();
    end
    apply_reset(MIN_RESET);
    run_phase(stray_first, stray_last, 0, 0);
    run_phase(0, stimulus_last, 0, expect_last);
    check_latencies(0, stimulus_last);

    // early and late in processing, then an occasion with no configuration
    for (int late = 0; late <= 1; late++) begin
      if (late != 0) begin
        $display("reset late in processing");
      end else begin
        $display("reset early in processing");
      end
      apply_reset(MIN_RESET);
      start_phase(0, stimulus_last, 0, expect_last);
      while (source_position < stimulus_last) begin
        tick();
      end
      idle(late != 0 ? model_latency[0] - 150 : model_latency[0] / 3);
      if (expect_next >= expect_last) begin
        fail("the report ended before the reset meant to cut processing");
      end
      apply_reset(MIN_RESET);
      if (late == 0) begin
        run_phase(bare_first, bare_last, bare_expect, bare_expect + 1);
      end
      run_phase(0, stimulus_last, 0, expect_last);
      check_latencies(0, stimulus_last);
    end

    // in a report, with a beat waiting and with beats flowing
    for (int held = 1; held >= 0; held--) begin
      if (held != 0) begin
        $display("reset in a report with a beat waiting");
      end else begin
        $display("reset in a report with beats flowing");
      end
      apply_reset(MIN_RESET);
      start_phase(0, stimulus_last, 0, expect_last);
      while (expect_next < report_first[0] + 2) begin
        tick();
      end
      if (held != 0) begin
        sink_mode = SINK_LOW;
        idle(3);
      end
      apply_reset(MIN_RESET);
      sink_mode = SINK_READY;
      if (expect_next >= expect_last || last_report_tlast) begin
        fail("reset did not cut the report");
      end
      $display("report cut after %0d of %0d beats", expect_next - report_first[0], expect_last - report_first[0]);
      run_phase(0, stimulus_last, 0, expect_last);
      check_latencies(0, stimulus_last);
    end

    idle(TAIL_CYCLES);
  endtask

  // Minimum resets from power-up and back to back, each released with a beat
  // already offered, then the whole case.
  task automatic test_reset_min();
    int gaps [4] = '{1, 2, 3, 5};

    apply_reset(MIN_RESET);
    start_phase(0, stimulus_count, 0, expected_count);
    idle(6);
    if (reset_length != MIN_RESET) begin
      fail($sformatf("the bench held reset for %0d edges", reset_length));
    end
    foreach (gaps[g]) begin
      apply_reset(MIN_RESET);
      start_phase(0, stimulus_count, 0, expected_count);
      idle(gaps[g]);
      if (reset_length != MIN_RESET) begin
        fail($sformatf("the bench held reset for %0d edges", reset_length));
      end
    end
    apply_reset(MIN_RESET);
    run_phase(0, stimulus_count, 0, expected_count);
    idle(TAIL_CYCLES);
    check_latencies(0, stimulus_count);
  endtask

  // The saturation run goes on with the flag's own case from reset. Its
  // occasions must hold flagged and clean block headers, so that a flag stuck
  // at either value fails.
  task automatic test_saturation_flag();
    apply_reset(MIN_RESET);
    case_name = FLAG_CASE;
    load_case();
    if (flagged_blocks == 0 || clean_blocks == 0) begin
      fail({"the ", FLAG_CASE, " case needs block headers with and without the saturation flag"});
    end
    test_case_stream();
  endtask

  // TEST LIST
  task automatic split_tests();
    int start;

    start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list.getc(i) == ",") begin
        if (i == start) begin
          fail({"empty test name in +test=", test_list});
        end
        tests.push_back(test_list.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (tests[t]) begin
      if (!(tests[t] inside {"workload", "small", "backpressure", "config_during", "config_errors",
                             "order_errors", "repeated", "noise_zero", "saturation", "stall",
                             "reset_traffic", "reset_min", "bit35_window", "reserved_beats",
                             "reserved_stall", "reserved_idle", "reserved_reset"})) begin
        fail({"unknown test ", tests[t]});
      end
      if (tests.size() > 1 && tests[t] inside {"reset_traffic", "reset_min"}) begin
        fail({tests[t], " must be the only test of its run"});
      end
    end
  endtask

  // Runs that play one case from reset can follow each other in one
  // simulation, each after a reset of 8 cycles with a clean bench state.
  task automatic clear_test_state();
    sink_mode = SINK_READY;
    sink_hold_until = 0;
    stall_beat = -1;
    scramble = 1'b0;
    pause_in_search = 1'b0;
    source_gap_percent = 0;
    source_hold_until = 0;
    reserved_beats = 0;
    slipped_reports = 0;
    slipped_only = 0;
    configuration_waits = 0;
  endtask

  task automatic run_test(input bit first);
    case (test_name)
      "reset_min": begin
        if (event_count != 0) begin
          fail({"the reset_min run plays no ", EVENTS_FILE});
        end
        sink_mode = SINK_READY;
        test_reset_min();
      end
      "reset_traffic": begin
        if (event_count != 0) begin
          fail({"the reset_traffic run plays no ", EVENTS_FILE});
        end
        sink_mode = SINK_READY;
        apply_reset(POWER_UP_RESET);
        test_reset_traffic();
      end
      "workload", "small", "backpressure", "config_during", "config_errors", "order_errors",
      "repeated", "noise_zero", "saturation", "stall", "bit35_window", "reserved_beats",
      "reserved_stall", "reserved_idle", "reserved_reset": begin
        sink_mode = SINK_READY;
        apply_reset(first ? POWER_UP_RESET : MIN_RESET);
        test_case_stream();
        if (test_name == "saturation") begin
          test_saturation_flag();
        end
      end
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = test_list;
    split_tests();
    if (tests.size() > 1 && case_name != "") begin
      fail("+case=NAME needs a single test");
    end
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
    if (period_ns <= 0.0) begin
      fail("period_ns must be positive");
    end
    if (LANES < 3 || LANES > 6) begin
      fail($sformatf("LANES is %0d; the model gives latencies for 3 to 6", LANES));
    end

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    foreach (tests[t]) begin
      test_name = tests[t];
      if (t > 0) begin
        clear_test_state();
        case_name = "";
      end
      if (case_name == "") begin
        case_name = (test_name == "reset_traffic" || test_name == "reset_min") ? "small" : test_name;
      end
      $display("test %s, case %s, seed %0d, period %0.5f ns", test_name, case_name, seed, period_ns);
      load_case();
      check_case_contents();
      run_test(t == 0);
    end

    $display("BENCH PASS");
    $finish;
  end

endmodule
