// Clock-gating testbench of crombec_csi, which watches the clock of every gate.
module crombec_csi_gating_tb;

  import csi_pkg::LANES;

  localparam int SHARED_GATES = 36;
  localparam int LANE_GATES   = 7;
  localparam int GATES        = SHARED_GATES + LANE_GATES * LANES;

  localparam int STIMULUS_DEPTH = 16384;
  localparam int EXPECTED_DEPTH = 8192;
  localparam int REPORT_DEPTH   = 1024;
  localparam int INFO_DEPTH     = 1024;

  localparam string EXPECTED_FILE = "expected_2.1.hex";

  localparam int MIN_RESET      = 8;          // rising edges with rst_n low
  localparam int RESET_OPEN     = 2;          // unit gates pass every edge of reset from this one on
  localparam int PROGRESS_LIMIT = 80000;      // above the 70,000-cycle latency bound
  localparam int STALL_CYCLES   = 12000;
  localparam int HOLD_MARGIN    = 256;

  // The specification gives no cycle count for a gate to close once its unit
  // is idle, only that each unit gate is cleared after its pipeline has
  // drained. The deepest pipeline is 6 stages and the reset covers it in 8
  // cycles, so 64 edges is taken as a generous bound.
  localparam int QUIET_BOUND    = 64;
  localparam int IDLE_WINDOW    = 4096;       // edges every gate must then stay stopped
  localparam int SHORT_WINDOW   = 512;        // the same between the occasions of a case

  // beat types in s_axis_tuser[11:10]
  localparam logic [1:0] CHANNEL       = 2'd0;
  localparam logic [1:0] CONFIGURATION = 2'd1;
  localparam logic [1:0] HEADER        = 2'd2;

  // report header fields
  localparam int HEADER_ONLY_BIT = 32;

  // GATE INDICES
  localparam int SRAM_MACRO         = 0;      // u_pc0, u_pc1, u_bd, u_hd, u_ld0 to u_ld3
  localparam int SRAM_READ          = 8;
  localparam int SOLVER             = 16;
  localparam int RECIPROCAL         = 17;
  localparam int INGEST_UNIT        = 18;
  localparam int INGEST_BUFFER      = 19;
  localparam int SEQUENCER_SCHEDULE = 20;
  localparam int SEQUENCER_RESULT   = 21;
  localparam int FETCH_DESCRIPTOR   = 22;
  localparam int FETCH_STORE        = 23;
  localparam int EXPAND_SCALE       = 24;
  localparam int EXPAND_LEVEL       = 25;
  localparam int EXPAND_OUTPUT      = 26;
  localparam int SINR_UNIT          = 27;
  localparam int SINR_ITEM          = 28;
  localparam int SEARCH_UNIT        = 29;
  localparam int SEARCH_RANK1       = 30;
  localparam int SEARCH_RANK2       = 31;
  localparam int REPORT_UNIT        = 32;
  localparam int REPORT_HEADER      = 33;
  localparam int REPORT_BLOCK       = 34;
  localparam int SEQUENCER_GATHER   = 35;
  localparam int LANE_UNIT          = 0;      // offsets within a lane's seven
  localparam int LANE_VECTOR        = 1;
  localparam int LANE_FACTOR        = 2;
  localparam int LANE_RN            = 3;
  localparam int LANE_GRAM          = 4;
  localparam int LANE_OPERAND       = 5;      // read registers beside the lane
  localparam int LANE_ROW           = 6;

  // PLUSARGS
  string test_name = "reset_idle";
  string case_dir  = "tests/cases";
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

  // GATED CLOCKS
  // Every instance of the kit's gating cell gets a probe, which finds its
  // index by name. The design may be flattened, with the instance paths
  // kept as escaped names, so the path is matched as text.
  bind ICGx2_ASAP7_75t_L crombec_csi_gating_probe u_gating_probe (
    .gated_clk (GCLK)
  );

  logic  gated [GATES];
  bit    registered [GATES] = '{default: 1'b0};
  string unknown_gates [$];

  function automatic string gate_name(input int g);
    string srams [8] = '{"u_pc0", "u_pc1", "u_bd", "u_hd", "u_ld0", "u_ld1", "u_ld2", "u_ld3"};
    string lane_gates [LANE_GATES] = '{"u_gate_lane", "u_lane.u_gate_vector", "u_lane.u_gate_factor",
                                       "u_lane.u_gate_rn", "u_lane.u_gate_gram", "u_gate_operand",
                                       "u_gate_row"};

    if (g < SRAM_READ) begin
      return {srams[g - SRAM_MACRO], ".u_gate_macro"};
    end
    if (g < SOLVER) begin
      return {srams[g - SRAM_READ], ".u_gate_read"};
    end
    if (g >= SHARED_GATES) begin
      return $sformatf("g_lane[%0d].%s", (g - SHARED_GATES) / LANE_GATES, lane_gates[(g - SHARED_GATES) % LANE_GATES]);
    end
    case (g)
      SOLVER:             return "u_gate_solver";
      RECIPROCAL:         return "u_gate_recip";
      INGEST_UNIT:        return "u_ingest.u_gate_unit";
      INGEST_BUFFER:      return "u_ingest.u_gate_buffer";
      SEQUENCER_SCHEDULE: return "u_sequencer.u_gate_schedule";
      SEQUENCER_RESULT:   return "u_sequencer.u_gate_result";
      FETCH_DESCRIPTOR:   return "u_sequencer.u_fetch.u_gate_descriptor";
      FETCH_STORE:        return "u_sequencer.u_fetch.u_gate_store";
      EXPAND_SCALE:       return "u_expand.u_gate_scale";
      EXPAND_LEVEL:       return "u_expand.u_gate_level";
      EXPAND_OUTPUT:      return "u_expand.u_gate_output";
      SINR_UNIT:          return "u_sinr.u_gate_unit";
      SINR_ITEM:          return "u_sinr.u_gate_item";
      SEARCH_UNIT:        return "u_search.u_gate_unit";
      SEARCH_RANK1:       return "u_search.u_gate_rank1";
      SEARCH_RANK2:       return "u_search.u_gate_rank2";
      REPORT_UNIT:        return "u_report.u_gate_unit";
      REPORT_HEADER:      return "u_report.u_gate_header";
      SEQUENCER_GATHER:   return "u_sequencer.u_gate_gather";
      default:            return "u_report.u_gate_block";
    endcase
  endfunction

  // Unit gates, whose enable reset sets
  function automatic bit is_unit_gate(input int g);
    if (g >= SHARED_GATES) begin
      return (g - SHARED_GATES) % LANE_GATES == LANE_UNIT;
    end
    return g inside {SOLVER, RECIPROCAL, INGEST_UNIT, SINR_UNIT, SEARCH_UNIT, REPORT_UNIT};
  endfunction

  function automatic string strip_escapes(input string path);
    string text;

    text = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        text = {text, path.substr(i, i)};
      end
    end
    return text;
  endfunction

  // Takes the probe's path, such as crombec_csi_gating_tb.dut.u_bd.u_gate_read.u_icg.u_gating_probe,
  // and returns the index of its gate, or -1 for a gate the bench does not know.
  function automatic int register_gate(input string path);
    string text;
    string name;
    string prefix;
    string suffix;

    text = strip_escapes(path);
    prefix = "crombec_csi_gating_tb.dut.";
    suffix = ".u_icg.u_gating_probe";
    name = text;
    if (text.len() > prefix.len() + suffix.len() &&
        text.substr(0, prefix.len() - 1) == prefix &&
        text.substr(text.len() - suffix.len(), text.len() - 1) == suffix) begin
      name = text.substr(prefix.len(), text.len() - suffix.len() - 1);
    end
    for (int g = 0; g < GATES; g++) begin
      if (name == gate_name(g) && !registered[g]) begin
        registered[g] = 1'b1;
        return g;
      end
    end
    unknown_gates.push_back(text);
    return -1;
  endfunction

  task automatic check_registered();
    foreach (unknown_gates[i]) begin
      fail({"a clock gate that the bench does not know: ", unknown_gates[i]});
    end
    for (int g = 0; g < GATES; g++) begin
      if (!registered[g]) begin
        fail({"no probe found the clock gate ", gate_name(g)});
      end
    end
  endtask

  // CASE
  logic [143:0] stimulus [STIMULUS_DEPTH];  // {3'b000, tlast, tuser, tdata}
  logic [67:0]  expected [EXPECTED_DEPTH];  // {3'b000, tlast, tdata}
  logic [31:0]  info     [INFO_DEPTH];
  logic [31:0]  ends     [REPORT_DEPTH];    // stimulus index of the beat that ends each report's occasion

  string case_name      = "";
  int    stimulus_count = 0;
  int    expected_count = 0;
  int    report_count   = 0;
  int    report_start [REPORT_DEPTH];
  int    report_stop  [REPORT_DEPTH];       // one past the report's last beat

  // BENCH STATE
  int   edge_count     = 0;
  bit   released       = 1'b0;              // a reset has acted
  int   reset_edge     = -1;                // edge index within the current reset, or -1
  int   source_next    = 0;
  int   source_end     = 0;
  bit   source_busy    = 1'b0;
  int   expect_next    = 0;
  int   expect_end     = 0;
  int   progress_edge  = 0;
  bit   sink_ready     = 1'b1;
  int   sink_hold_until = 0;
  int   last_open_edge = 0;                 // last edge that any gate passed
  int   last_open_gate = 0;

  bit   passed       [GATES];               // the gate passed the last edge
  int   pulses       [GATES];               // edges passed since clear_pulses
  int   total_pulses [GATES];               // edges passed since the first reset ended

  // values just before the coming edge
  bit          edge_s_valid = 1'b0;
  bit          edge_s_ready = 1'b0;
  bit          edge_m_valid = 1'b0;
  bit          edge_m_ready = 1'b0;
  logic [63:0] edge_m_data  = '0;
  logic        edge_m_last  = 1'b0;

  // UTILITY TASKS
  task automatic fail(input string message);
    $display("BENCH FAIL: %s (test %s, case %s, edge %0d)", message, test_name, case_name, edge_count);
    $fatal(1, "%s", message);
  endtask

  task automatic clear_pulses();
    for (int g = 0; g < GATES; g++) begin
      pulses[g] = 0;
    end
  endtask

  // CASE FILES
  task automatic load_case(input string name);
    string folder;
    int    file;

    case_name = name;
    folder = {case_dir, "/", name};
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      stimulus[i] = '1;
      if (i < EXPECTED_DEPTH) begin
        expected[i] = '1;
      end
      if (i < INFO_DEPTH) begin
        info[i] = '1;
      end
      if (i < REPORT_DEPTH) begin
        ends[i] = '1;
      end
    end
    file = $fopen({folder, "/ends.hex"}, "r");
    if (file == 0) begin
      fail({"cannot read ", folder, "/ends.hex"});
    end
    $fclose(file);
    $readmemh({folder, "/info.hex"}, info);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/", EXPECTED_FILE}, expected);
    $readmemh({folder, "/ends.hex"}, ends);

    if (info[0] === '1 || info[1] === '1) begin
      fail({"cannot read ", folder, "/info.hex"});
    end
    stimulus_count = info[0];
    expected_count = info[1];
    if (stimulus_count < 1 || stimulus_count >= STIMULUS_DEPTH) begin
      fail($sformatf("stimulus count %0d out of range", stimulus_count));
    end
    if (expected_count < 1 || expected_count >= EXPECTED_DEPTH) begin
      fail($sformatf("expected count %0d out of range", expected_count));
    end
    if (stimulus[stimulus_count - 1][143:141] !== 3'b000 || stimulus[stimulus_count][143:141] !== 3'b111) begin
      fail($sformatf("stimulus.hex does not hold exactly %0d beats", stimulus_count));
    end
    if (expected[expected_count - 1][67:65] !== 3'b000 || expected[expected_count][67:65] !== 3'b111) begin
      fail($sformatf("%s does not hold exactly %0d beats", EXPECTED_FILE, expected_count));
    end

    // reports by tlast
    report_count = 0;
    report_start[0] = 0;
    for (int i = 0; i < expected_count; i++) begin
      if (expected[i][64] === 1'b1) begin
        report_stop[report_count] = i + 1;
        report_count++;
        report_start[report_count] = i + 1;
      end
    end
    if (report_stop[report_count - 1] != expected_count) begin
      fail({EXPECTED_FILE, " does not end with tlast"});
    end

    for (int r = 0; r < report_count; r++) begin
      if (ends[r] === '1 || ends[r] >= stimulus_count) begin
        fail($sformatf("ends.hex line %0d missing or out of range", r + 1));
      end
      if (r > 0 && ends[r] <= ends[r - 1]) begin
        fail($sformatf("ends.hex line %0d is not after the previous one", r + 1));
      end
      if (!(stimulus[ends[r]][139:138] inside {CHANNEL, HEADER})) begin
        fail($sformatf("ends.hex line %0d: beat %0d is not a channel beat or header", r + 1, ends[r]));
      end
    end
    if (ends[report_count] !== '1) begin
      fail($sformatf("ends.hex holds more lines than the %0d reports", report_count));
    end
    $display("case %s: %0d input beats, %0d reports in %0d beats, LANES %0d, %0d gates",
             name, stimulus_count, report_count, expected_count, LANES, GATES);
  endtask

  function automatic bit header_only(input int r);
    return expected[report_start[r]][HEADER_ONLY_BIT];
  endfunction

  function automatic int rank1_count(input int r);
    return int'(expected[report_start[r]][24:21]);
  endfunction

  function automatic int rank2_count(input int r);
    return int'(expected[report_start[r]][28:25]);
  endfunction

  // CLOCK CYCLE
  task automatic drive_inputs();
    if (!source_busy && source_next < source_end) begin
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} = stimulus[source_next][140:0];
      s_axis_tvalid = 1'b1;
      source_busy = 1'b1;
    end else if (!source_busy) begin
      s_axis_tvalid = 1'b0;
    end
    m_axis_tready = sink_ready && edge_count >= sink_hold_until;
  endtask

  task automatic take_report_beat();
    if (expect_next >= expect_end) begin
      fail($sformatf("report beat %h (tlast %0d) arrived when none was due", edge_m_data, edge_m_last));
    end
    if ({edge_m_last, edge_m_data} !== expected[expect_next][64:0]) begin
      fail($sformatf("report beat %0d is %h tlast %0d, expected %h tlast %0d", expect_next,
                     edge_m_data, edge_m_last, expected[expect_next][63:0], expected[expect_next][64]));
    end
    expect_next++;
    progress_edge = edge_count;
  endtask

  // Judges the gated clocks in the high phase after each edge. A gate passed
  // the edge when its clock is high there.
  task automatic sample_gates();
    for (int g = 0; g < GATES; g++) begin
      passed[g] = (gated[g] === 1'b1);
      if (passed[g]) begin
        pulses[g]++;
        if (released) begin
          total_pulses[g]++;
        end
        last_open_edge = edge_count;
        last_open_gate = g;
      end else if (gated[g] !== 1'b0 && released) begin
        fail($sformatf("the clock of %s is unknown after reset", gate_name(g)));
      end
      if (reset_edge >= RESET_OPEN && is_unit_gate(g) && gated[g] !== 1'b1) begin
        fail($sformatf("unit gate %s did not pass edge %0d of a reset; it must be open from the second cycle of reset",
                       gate_name(g), reset_edge + 1));
      end
    end
  endtask

  // Drive on the falling edge, sample the ports before the rising edge and
  // the gated clocks in the high phase after it.
  task automatic tick();
    drive_inputs();
    #(period_ns / 4.0);
    edge_s_valid = s_axis_tvalid;
    edge_s_ready = (s_axis_tready === 1'b1);
    edge_m_valid = (m_axis_tvalid === 1'b1);
    edge_m_ready = m_axis_tready;
    edge_m_data  = m_axis_tdata;
    edge_m_last  = m_axis_tlast;
    @(posedge clk);
    edge_count++;
    #(period_ns / 4.0);
    sample_gates();
    if (reset_edge >= 0) begin
      reset_edge++;
    end
    if (rst_n === 1'b1 && released) begin
      if (edge_s_valid && edge_s_ready) begin
        source_next++;
        source_busy = 1'b0;
        progress_edge = edge_count;
      end
      if (edge_m_valid && edge_m_ready) begin
        take_report_beat();
      end
    end
    if (edge_count - progress_edge > PROGRESS_LIMIT) begin
      fail($sformatf("no handshake for %0d cycles", PROGRESS_LIMIT));
    end
    @(negedge clk);
  endtask

  // SEQUENCE STEPS
  // Holds rst_n low for the specification's minimum of 8 edges, with both
  // streams idle. Unit gates are checked from the edge that ends the second
  // cycle of reset.
  task automatic apply_reset();
    rst_n = 1'b0;
    source_busy = 1'b0;
    source_end = source_next;
    s_axis_tvalid = 1'b0;
    reset_edge = 0;
    repeat (MIN_RESET) tick();
    reset_edge = -1;
    rst_n = 1'b1;
    released = 1'b1;
    expect_next = 0;
    expect_end = 0;
    progress_edge = edge_count;
  endtask

  // Every gated clock must stop within QUIET_BOUND edges and then stay
  // stopped for the window, with no input traffic and no report due.
  task automatic expect_quiet(input string after, input int window);
    int start;

    start = edge_count;
    last_open_edge = -1;
    repeat (QUIET_BOUND) tick();
    for (int w = 0; w < window; w++) begin
      tick();
      for (int g = 0; g < GATES; g++) begin
        if (passed[g]) begin
          fail($sformatf("%s passed edge %0d, %0d edges after %s, with no traffic; every gate must stop within %0d edges",
                         gate_name(g), edge_count, edge_count - start, after, QUIET_BOUND));
        end
      end
    end
    if (last_open_edge < 0) begin
      $display("quiet after %s: no gated edge for %0d edges", after, QUIET_BOUND + window);
    end else begin
      $display("quiet after %s: last gated edge %0d edges after it (%s), then none for %0d edges",
               after, last_open_edge - start, gate_name(last_open_gate), window);
    end
  endtask

  task automatic send_beats(input int first, input int last);
    source_next = first;
    source_end = last;
    source_busy = 1'b0;
    while (source_next < source_end || source_busy) begin
      tick();
    end
  endtask

  task automatic wait_reports(input int last);
    while (expect_next < last) begin
      tick();
    end
  endtask

  // A processed occasion must open every gate between its ending beat and
  // its report's last beat, but for the input buffer, which only a
  // configuration packet loads, and a rank's gate when that rank has no
  // candidates.
  task automatic check_opened(input int r);
    for (int g = 0; g < GATES; g++) begin
      if (g == INGEST_BUFFER || (g == SEARCH_RANK1 && rank1_count(r) == 0) || (g == SEARCH_RANK2 && rank2_count(r) == 0)) begin
        continue;
      end
      if (pulses[g] == 0) begin
        fail($sformatf("%s never opened while report %0d was processed", gate_name(g), r));
      end
    end
  endtask

  // Plays the case one report at a time. The beats up to each occasion's
  // ending beat go in back to back, then the bench waits for the report and
  // for every gate to stop before it sends the next beats.
  task automatic play_case(input int window);
    int first;

    first = 0;
    expect_next = 0;
    expect_end = expected_count;
    sink_ready = 1'b1;
    for (int r = 0; r < report_count; r++) begin
      send_beats(first, ends[r] + 1);
      clear_pulses();
      wait_reports(report_stop[r]);
      if (!header_only(r)) begin
        check_opened(r);
      end
      first = ends[r] + 1;
      expect_quiet($sformatf("the last beat of report %0d", r), window);
    end
    send_beats(first, stimulus_count);
    expect_quiet("the last beat of the case", window);
  endtask

  task automatic check_all_opened();
    for (int g = 0; g < GATES; g++) begin
      if (total_pulses[g] == 0) begin
        fail($sformatf("%s never opened in the run", gate_name(g)));
      end
    end
    $display("all %0d gates opened in the run", GATES);
  endtask

  // TESTS
  task automatic test_reset_idle();
    int gaps [4] = '{1, 2, 3, 5};

    expect_quiet("power-up reset", IDLE_WINDOW);
    foreach (gaps[i]) begin
      apply_reset();
      repeat (gaps[i]) tick();
    end
    apply_reset();
    expect_quiet("back-to-back resets", IDLE_WINDOW);
  endtask

  // Resets the block while a packet is loaded, while channel beats arrive,
  // and at several points of processing, with the report sink ready, and
  // checks that every gate stops after each.
  task automatic test_reset_busy();
    int offsets [5] = '{40, 1500, 5000, 9300, 30000};
    int packet_end;

    load_case("workload");
    expect_end = expected_count;
    packet_end = 0;
    while (stimulus[packet_end][139:138] == CONFIGURATION) begin
      packet_end++;
    end

    send_beats(0, packet_end / 2);
    apply_reset();
    expect_quiet("a reset in a configuration packet", SHORT_WINDOW);

    send_beats(0, packet_end + 200);
    apply_reset();
    expect_quiet("a reset among channel beats", SHORT_WINDOW);

    foreach (offsets[i]) begin
      expect_end = expected_count;
      send_beats(0, ends[0] + 1);
      repeat (offsets[i]) tick();
      if (expect_next >= report_stop[0]) begin
        fail($sformatf("the report ended before the reset %0d cycles into processing", offsets[i]));
      end
      apply_reset();
      expect_quiet($sformatf("a reset %0d cycles into processing", offsets[i]), SHORT_WINDOW);
    end
  endtask

  // Stalls the report sink after the first block header. Once processing is
  // held at a hypothesis boundary, only the report, which holds a block, and
  // the search, which offers the next, may keep their gates open. The
  // reciprocal may too, because the SINR unit drives it through phase D and
  // its gate is taken to follow that phase.
  task automatic test_stall();
    int hypothesis_cycles;
    int stall_start;
    int hold_start;
    int last_busy;
    int last_busy_gate;
    int rounds;
    int rank1;
    int rank2;

    load_case("stall");
    expect_end = expected_count;
    sink_ready = 1'b1;
    send_beats(0, ends[0] + 1);
    wait_reports(report_start[0] + 2);
    sink_hold_until = edge_count + STALL_CYCLES;
    stall_start = edge_count;

    // one hypothesis's phase D, from the specification's schedule
    rounds = 2 * ((8 + LANES - 1) / LANES);
    rank1 = rank1_count(0);
    rank2 = rank2_count(0);
    hypothesis_cycles = 16 + rounds * (92 * ((rank1 + 1) / 2) + 96 * rank2) + 16 + 32 + 2 * LANES;
    hold_start = stall_start + 2 * hypothesis_cycles + HOLD_MARGIN;
    if (hold_start + 1000 > sink_hold_until) begin
      fail("the stall is too short to hold processing");
    end

    last_busy = stall_start;
    while (edge_count < sink_hold_until) begin
      tick();
      for (int g = 0; g < GATES; g++) begin
        if (passed[g] && !(g inside {SEARCH_UNIT, REPORT_UNIT, RECIPROCAL})) begin
          if (edge_count >= hold_start) begin
            fail($sformatf("%s passed edge %0d while processing was held by a report stall, %0d edges into the stall; processing must hold within %0d",
                           gate_name(g), edge_count, edge_count - stall_start, hold_start - stall_start));
          end
          last_busy = edge_count;
          last_busy_gate = g;
        end
      end
    end
    if (expect_next != report_start[0] + 2) begin
      fail("a report beat left during the stall");
    end
    $display("stall: last other gated edge %0d edges into the stall (%s), then only the report, search and reciprocal gates to %0d",
             last_busy - stall_start, gate_name(last_busy_gate), sink_hold_until - stall_start);
    wait_reports(expected_count);
    expect_quiet("the stalled report", IDLE_WINDOW);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      fail("period_ns must be positive");
    end
    clear_pulses();
    for (int g = 0; g < GATES; g++) begin
      total_pulses[g] = 0;
    end

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    $display("test %s, period %0.5f ns", test_name, period_ns);
    #(period_ns / 8.0);
    check_registered();
    apply_reset();
    case (test_name)
      "reset_idle": test_reset_idle();
      "reset_busy": test_reset_busy();
      "stall":      test_stall();
      "workload", "small", "order_errors", "config_errors": begin
        load_case(test_name);
        play_case(test_name == "workload" ? IDLE_WINDOW : SHORT_WINDOW);
        if (test_name == "workload") begin
          check_all_opened();
        end
      end
      default: fail({"unknown test ", test_name});
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
