// Phase and loop control, memory addresses and the lane operation stream of one occasion.
module csi_sequencer
  import csi_pkg::*;
(
  input  logic                         clk,
  input  logic                         test_enable,  // scan_en
  input  logic                         reset,

  // INGEST
  input  logic                         occasion_end,
  input  logic [15:0]                  occasion_number,
  input  logic                         order_error,
  input  logic                         early_header,
  input  logic                         no_config,
  input  logic                         active_bank,
  input  logic                         config_error,
  output logic                         config_error_clear,
  input  logic                         reserved_beat,
  output logic                         engine_busy,
  input  logic                         hd_write_request,
  input  logic [6:0]                   hd_write_address,
  input  logic [63:0]                  hd_write_data,
  output logic                         hd_write_grant,
  input  logic                         hd_write_request_next,

  // DESCRIPTOR MEMORY
  // Each memory's request is given a cycle ahead, and the rest of the access in its own cycle.
  output logic                         hd_request_next,
  output logic                         hd_write,
  output logic [6:0]                   hd_address,
  output logic [63:0]                  hd_data,
  input  logic [63:0]                  hd_read_data,

  // PORT-CHANNEL READS
  output logic                         pc0_read_next,
  output logic [7:0]                   pc0_address,
  output logic                         pc1_read_next,
  output logic [7:0]                   pc1_address,

  // BEAM-DOMAIN MEMORY
  output logic                         bd_request_next,
  output logic                         bd_write,
  output logic [5:0]                   bd_address,
  output logic [255:0]                 bd_data,
  input  logic [LANES*GROUPS_A*32-1:0] lane_gather,

  // FACTOR MEMORIES
  output logic                         phase_d,
  output logic                         ld_request_next,    // phase D reads and the solver's writes
  output logic [7:0]                   ld_address,         // phase D reads

  // LANE READ REGISTERS
  output logic [LANES-1:0]             operand_load,       // load each lane's operand word
  output logic [4:0]                   operand_position,   // op_position of the next issue
  output logic                         operand_beam,       // the next issue reads u_bd, not u_pc
  output logic [LANES-1:0]             row_load,           // load each lane's factor row

  // LANE OPERATION, A CYCLE BEFORE ISSUE
  output logic [LANES-1:0]             op_valid_next,
  output logic [4:0]                   op_position_next,
  output logic [1:0]                   op_a_source_next,
  output logic [4:0]                   op_a_index_next,
  output logic [1:0]                   op_b_source_next,
  output logic [4:0]                   op_b_index_next,
  output logic                         op_conjugate_next,
  output logic [19:0]                  op_coefficient_next,
  output logic                         op_first_next,
  output logic [1:0]                   op_preset_next,
  output logic [3:0]                   op_preset_index_next,
  output logic                         op_last_next,
  output logic [2:0]                   op_narrow_next,
  output logic [4:0]                   op_destination_next,
  output logic [LANES-1:0]             ld_load,
  output logic                         ld_row,
  output logic [31:0]                  noise,

  // CLOCK GATES
  output logic [LANES-1:0]             lane_gate_enable,
  output logic                         solver_gate_enable,
  output logic                         recip_gate_enable,

  // SOLVER
  output logic                         solver_take,
  output logic [2:0]                   take_lane,
  output logic [2:0]                   take_hypothesis,
  output logic [3:0]                   take_subband,
  input  logic                         solver_busy,

  // EXPANSION
  output logic                         expand_request,
  output logic                         expand_rank2,
  output logic [63:0]                  expand_word,
  input  logic                         expand_done,
  input  logic [159:0]                 expand_coefficients,

  // RESULT TAGS
  output logic                         result_valid,
  output logic                         result_rank2,
  output logic [2:0]                   result_hypothesis,
  output logic [2:0]                   result_candidate,
  output logic                         result_second_valid,
  output logic                         result_last_round,
  output logic                         result_last_item,
  output logic [3:0]                   result_subband_base,
  output logic [LANES-1:0]             result_lane_active,

  // REPORT
  output logic                         report_header_valid,
  output logic [63:0]                  report_header,
  input  logic                         report_done,
  input  logic                         search_handoff_done
);

  // SCHEDULE CONSTANTS
  // The control below decodes every operation four cycles before it issues to the lanes: one to
  // register the decode, two for the memory read and one for the read register beside each lane.
  // All step lengths are the issue-time lengths.
  localparam int HANDOFF_CYCLES = 16;
  localparam int TAKE_OFFSET = 8;
  localparam int TAKE_SPACING = 40;
  localparam int DRAIN_CYCLES = TAKE_SPACING * (LANES_LAST - 1) + TAKE_OFFSET + 100;
  localparam int PREFETCH_CYCLES = 16;
  localparam int FINISH_CYCLES = 32 + 2 * LANES;
  localparam int RESULT_DELAY = 15;                             // result event to result_valid
  localparam int ROW_WRITE_DELAY = 37;                          // solver take to its first u_ld write
  localparam int LANE_DRAIN = 5;                                // lane cycles after an issue

  // STATES
  localparam logic [3:0] S_IDLE = 4'd0;
  localparam logic [3:0] S_BEAM = 4'd1;
  localparam logic [3:0] S_HANDOFF = 4'd2;
  localparam logic [3:0] S_SLOT = 4'd3;
  localparam logic [3:0] S_DRAIN = 4'd4;
  localparam logic [3:0] S_PREFETCH = 4'd5;
  localparam logic [3:0] S_PERIOD = 4'd6;
  localparam logic [3:0] S_FINISH = 4'd7;
  localparam logic [3:0] S_REPORT = 4'd8;

  typedef struct packed {
    logic              valid;
    logic [LANES-1:0]  lanes;
    logic [4:0]        position;
    logic [1:0]        a_source;
    logic [4:0]        a_index;
    logic [1:0]        b_source;
    logic [4:0]        b_index;
    logic              conjugate;
    logic              dft;
    logic [1:0]        column;
    logic [2:0]        beam_port;
    logic [3:0]        port;
    logic              first;
    logic [1:0]        preset;
    logic [3:0]        preset_index;
    logic              last;
    logic [2:0]        narrow;
    logic [4:0]        destination;
  } operation_t;

  typedef struct packed {
    logic              pc0_read;
    logic [7:0]        pc0_address;
    logic              pc1_read;
    logic [7:0]        pc1_address;
    logic              bd_read;
    logic [5:0]        bd_address;
    logic              ld_read;
    logic [7:0]        ld_address;
  } memory_t;

  typedef struct packed {
    logic [LANES-1:0]  ld_load;
    logic              ld_row;
    logic              take;
    logic [2:0]        take_lane;
    logic [2:0]        take_hypothesis;
    logic [3:0]        take_subband;
    logic              pass_end;
    logic [3:0]        pass;
    logic              result;
    logic              rank2;
    logic [2:0]        candidate;
    logic              second_valid;
    logic              last_round;
    logic              last_item;
    logic [3:0]        subband_base;
    logic [LANES-1:0]  lane_active;
  } event_t;

  // ROUND GEOMETRY
  function automatic logic round_half(input logic [2:0] round);
    return 32'(round) >= ROUNDS_HALF;
  endfunction

  function automatic logic [2:0] round_base(input logic [2:0] round);
    int round_in_half;
    round_in_half = round_half(round) ? 32'(round) - ROUNDS_HALF : 32'(round);
    return 3'(round_in_half * LANES);
  endfunction

  function automatic logic [LANES-1:0] round_lanes(input logic [2:0] round);
    logic [LANES-1:0] lanes;
    for (int l = 0; l < LANES; l++) begin
      lanes[l] = 32'(round_base(round)) + l < 8;
    end
    return lanes;
  endfunction

  function automatic logic [3:0] round_subband(input logic [2:0] round);
    return {round_half(round), round_base(round)};
  endfunction

  // PARAMETER WORD
  logic [2:0]   hypothesis_last;      // hypotheses minus one
  logic [1:0]   couser_count;
  logic [1:0]   couser_steps;         // K', at least one
  logic [3:0]   rank1_count;
  logic [3:0]   rank2_count;
  logic [2:0]   pair_last;            // rank-1 pairs minus one
  logic [7:0]   slot_last;            // T_slot minus one
  logic [7:0]   covariance_start;     // T_slot - 10 K' - 4
  logic         schedule_clk;

  logic          parameters_valid;
  logic [63:0]   parameter_word;
  logic [3:0]    word_rank1;
  logic [3:0]    word_rank2;
  logic [1:0]    word_cousers;
  logic [7:0]    word_slot;
  logic [7:0]    word_covariance;

  assign word_cousers = parameter_word[4:3];
  assign word_rank1 = (parameter_word[8:5] > 4'd8) ? 4'd8 : parameter_word[8:5];
  assign word_rank2 = (parameter_word[12:9] > 4'd8) ? 4'd8 : parameter_word[12:9];

  always_comb begin
    case (word_cousers)
      2'd0:    word_covariance = 8'd14;
      2'd1:    word_covariance = 8'd46;
      2'd2:    word_covariance = 8'd88;
      default: word_covariance = 8'd130;
    endcase
    if (word_covariance > 8'(TAKE_SPACING * LANES)) begin
      word_slot = word_covariance;
    end else begin
      word_slot = 8'(TAKE_SPACING * LANES);
    end
  end

  // Loaded once per occasion
  csi_clock_gate u_gate_schedule (
    .clk         (clk),
    .enable      (parameters_valid),
    .test_enable (test_enable),
    .gated_clk   (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    if (parameters_valid) begin
      hypothesis_last <= parameter_word[2:0];
      couser_count <= word_cousers;
      couser_steps <= (word_cousers == 2'd0) ? 2'd1 : word_cousers;
      rank1_count <= word_rank1;
      rank2_count <= word_rank2;
      pair_last <= 3'((word_rank1 + 4'd1) / 4'd2 - 4'd1);
      slot_last <= word_slot - 8'd1;
      covariance_start <= word_slot - word_covariance + 8'(32 * word_cousers);
    end
  end

  // CONTROL STATE
  logic [3:0]   state;
  logic [7:0]   count;                // cycle of the current step
  logic         bank_select;
  logic         report_finished;
  logic         header_pending;

  // PHASE A COUNTERS
  logic [3:0]   a_pass;               // half band and beam-port
  logic [3:0]   a_group;
  logic [4:0]   a_base;               // first pair of the group
  logic [3:0]   a_port;

  // PHASE B COUNTERS
  logic [2:0]   b_hypothesis;
  logic [2:0]   b_round;
  logic [3:0]   b_entry;
  logic [1:0]   b_step;
  logic         b_previous_valid;
  logic [2:0]   b_previous_hypothesis;
  logic [2:0]   b_previous_round;

  // PHASE D ITEMS
  logic [2:0]   d_hypothesis;
  logic         cur_valid;
  logic         cur_rank2;
  logic [2:0]   cur_candidate;
  logic [2:0]   cur_round;
  logic         cur_set;
  logic         cur_bank;
  logic         prev_valid;
  logic         prev_rank2;
  logic [2:0]   prev_candidate;
  logic [2:0]   prev_round;
  logic         prev_bank;
  logic         prev_last;
  logic         handoff_seen;

  logic         next_valid;
  logic         next_rank2;
  logic [2:0]   next_candidate;
  logic [2:0]   next_round;
  logic         next_new_candidate;
  logic         after_valid;          // candidate after the current one
  logic         after_rank2;
  logic [2:0]   after_candidate;

  always_comb begin
    after_valid = 1'b1;
    after_rank2 = cur_rank2;
    after_candidate = cur_candidate + 3'd1;
    if (!cur_rank2 && cur_candidate == pair_last) begin
      after_rank2 = 1'b1;
      after_candidate = 3'd0;
      after_valid = rank2_count != 4'd0;
    end else if (cur_rank2 && 4'(cur_candidate) == rank2_count - 4'd1) begin
      after_valid = 1'b0;
    end
    if (32'(cur_round) != ROUNDS - 1) begin
      next_valid = 1'b1;
      next_rank2 = cur_rank2;
      next_candidate = cur_candidate;
      next_round = cur_round + 3'd1;
      next_new_candidate = 1'b0;
    end else begin
      next_valid = after_valid;
      next_rank2 = after_rank2;
      next_candidate = after_candidate;
      next_round = 3'd0;
      next_new_candidate = 1'b1;
    end
  end

  // PERIOD SHAPE
  logic [6:0]   period_last;
  logic         tail_rank2;
  logic [5:0]   h_index;
  logic         h_slot;

  assign tail_rank2 = prev_rank2;

  always_comb begin
    if (!prev_valid) begin
      period_last = 7'd63;
    end else if (!cur_valid) begin
      period_last = tail_rank2 ? 7'd47 : 7'd43;
    end else begin
      period_last = tail_rank2 ? 7'd95 : 7'd91;
    end
    h_slot = 1'b0;
    h_index = 6'(count);
    if (!prev_valid) begin
      h_slot = count < 8'd64;
      h_index = 6'(count);
    end else if (count < 8'd8) begin
      h_slot = 1'b1;
      h_index = 6'(count);
    end else if (count >= 8'd28 && count < 8'd36) begin
      h_slot = 1'b1;
      h_index = 6'(count - 8'd20);
    end else if (tail_rank2 && count >= 8'd48) begin
      h_slot = 1'b1;
      h_index = 6'(count - 8'd32);
    end else if (!tail_rank2 && count >= 8'd44) begin
      h_slot = 1'b1;
      h_index = 6'(count - 8'd28);
    end
    h_slot = h_slot && cur_valid;
  end

  // STEP CONTROL
  logic         start_clean;
  logic         a_active;
  logic         a_last;
  logic         slot_end;
  logic         slot_final;
  logic         drain_end;
  logic         prefetch_go;
  logic         period_end;
  logic         fetch_parameters;
  logic         fetch_cousers;
  logic         fetch_list;
  logic         fetch_candidate;
  logic [2:0]   fetch_hypothesis;
  logic         candidate_rank2;
  logic [2:0]   candidate_index;
  logic         candidate_second;
  logic         candidate_set;
  logic         abort;

  assign start_clean = occasion_end && !order_error && !early_header && !no_config;

  // The first phase A operation is decoded in the cycle of occasion_end, which follows the last
  // beat's write, so that it issues four cycles after the beat's handshake.
  assign a_active = state == S_BEAM || (state == S_IDLE && start_clean);
  assign a_last = a_active && a_pass == 4'd15 && 32'(a_group) == GROUPS_A - 1 && a_port == 4'd15;
  assign slot_end = state == S_SLOT && count == slot_last;
  assign slot_final = b_hypothesis == hypothesis_last && 32'(b_round) == ROUNDS - 1;
  assign drain_end = state == S_DRAIN && 32'(count) == DRAIN_CYCLES - 1;
  assign prefetch_go = state == S_PREFETCH && 32'(count) >= PREFETCH_CYCLES - 1 && (d_hypothesis == 3'd0 || handoff_seen || search_handoff_done);
  assign period_end = state == S_PERIOD && 7'(count) == period_last;
  assign abort = parameters_valid && word_rank1 == 4'd0 && word_rank2 == 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= S_IDLE;
      count <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          count <= '0;
          if (start_clean) begin
            state <= S_BEAM;
          end else if (occasion_end) begin
            state <= S_REPORT;
          end
        end
        S_BEAM: begin
          if (a_last) begin
            state <= S_HANDOFF;
          end
        end
        S_HANDOFF: begin
          count <= count + 8'd1;
          if (32'(count) == HANDOFF_CYCLES - 1) begin
            state <= S_SLOT;
            count <= '0;
          end
        end
        S_SLOT: begin
          count <= count + 8'd1;
          if (slot_end) begin
            count <= '0;
            if (slot_final) begin
              state <= S_DRAIN;
            end
          end
        end
        S_DRAIN: begin
          count <= count + 8'd1;
          if (drain_end) begin
            state <= S_PREFETCH;
            count <= '0;
          end
        end
        S_PREFETCH: begin
          if (32'(count) < PREFETCH_CYCLES - 1) begin
            count <= count + 8'd1;
          end
          if (prefetch_go) begin
            state <= S_PERIOD;
            count <= '0;
          end
        end
        S_PERIOD: begin
          count <= count + 8'd1;
          if (period_end) begin
            count <= '0;
            if (!cur_valid) begin
              state <= S_FINISH;
            end
          end
        end
        S_FINISH: begin
          count <= count + 8'd1;
          if (32'(count) == FINISH_CYCLES - 1) begin
            count <= '0;
            if (d_hypothesis == hypothesis_last) begin
              state <= S_REPORT;
            end else begin
              state <= S_PREFETCH;
            end
          end
        end
        default: begin
          count <= '0;
          if (report_finished || report_done) begin
            state <= S_IDLE;
          end
        end
      endcase
      if (abort && state != S_IDLE && state != S_REPORT) begin
        state <= S_REPORT;
      end
    end
  end

  // OCCASION FLAGS AND REPORT HEADER
  always_ff @(posedge clk) begin
    if (occasion_end && state == S_IDLE) begin
      bank_select <= active_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_busy <= 1'b0;
      report_finished <= 1'b0;
      report_header_valid <= 1'b0;
      header_pending <= 1'b0;
    end else begin
      report_header_valid <= 1'b0;
      if (occasion_end && state == S_IDLE) begin
        engine_busy <= 1'b1;
        report_finished <= 1'b0;
        header_pending <= start_clean;
        report_header_valid <= !start_clean;
      end else begin
        if (report_done) begin
          report_finished <= 1'b1;
        end
        if (state == S_REPORT && (report_finished || report_done)) begin
          engine_busy <= 1'b0;
        end
        if (header_pending && parameters_valid) begin
          header_pending <= 1'b0;
          report_header_valid <= 1'b1;
        end
      end
    end
  end

  // The flags are sampled and cleared in one cycle, so an error or a reserved beat raised in that
  // cycle goes to the next report.
  logic reserved_seen;  // reserved beat since the last report

  assign config_error_clear = occasion_end && state == S_IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_seen <= 1'b0;
    end else begin
      reserved_seen <= (reserved_seen & ~(occasion_end && state == S_IDLE)) | reserved_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (occasion_end && state == S_IDLE) begin
      report_header <= '0;
      report_header[15:0] <= occasion_number;
      report_header[32] <= !start_clean;
      report_header[33] <= order_error;
      report_header[34] <= early_header;
      report_header[35] <= config_error;
      report_header[36] <= no_config;
      report_header[37] <= reserved_seen;
    end else if (header_pending && parameters_valid) begin
      if (abort) begin
        report_header[32] <= 1'b1;
      end else begin
        report_header[18:16] <= parameter_word[2:0];
        report_header[20:19] <= word_cousers;
        report_header[24:21] <= word_rank1;
        report_header[28:25] <= word_rank2;
      end
    end
  end

  // PHASE A LOOP
  always_ff @(posedge clk) begin
    if (!a_active) begin
      a_pass <= '0;
      a_group <= '0;
      a_base <= '0;
      a_port <= '0;
    end else begin
      a_port <= a_port + 4'd1;
      if (a_port == 4'd15) begin
        a_group <= a_group + 4'd1;
        a_base <= a_base + 5'(LANES);
        if (32'(a_group) == GROUPS_A - 1) begin
          a_group <= '0;
          a_base <= '0;
          a_pass <= a_pass + 4'd1;
        end
      end
    end
  end

  // PHASE B LOOP
  always_ff @(posedge clk) begin
    if (state == S_HANDOFF) begin
      b_hypothesis <= '0;
      b_round <= '0;
      b_previous_valid <= 1'b0;
    end else if (slot_end) begin
      b_previous_valid <= 1'b1;
      b_previous_hypothesis <= b_hypothesis;
      b_previous_round <= b_round;
      b_round <= b_round + 3'd1;
      if (32'(b_round) == ROUNDS - 1) begin
        b_round <= '0;
        b_hypothesis <= b_hypothesis + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state != S_SLOT || slot_end) begin
      b_entry <= '0;
      b_step <= '0;
    end else if (count >= covariance_start) begin
      if (b_entry >= 4'd4 && b_entry < 4'd8) begin
        b_entry <= b_entry + 4'd1;
      end else if (b_step == couser_steps - 2'd1) begin
        b_step <= '0;
        b_entry <= b_entry + 4'd1;
      end else begin
        b_step <= b_step + 2'd1;
      end
    end
  end

  // PHASE D LOOP
  always_ff @(posedge clk) begin
    if (reset) begin
      handoff_seen <= 1'b0;
    end else if (prefetch_go) begin
      handoff_seen <= 1'b0;
    end else if (search_handoff_done) begin
      handoff_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_DRAIN) begin
      d_hypothesis <= '0;
    end else if (state == S_FINISH && 32'(count) == FINISH_CYCLES - 1) begin
      d_hypothesis <= d_hypothesis + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_PREFETCH) begin
      cur_valid <= 1'b1;
      cur_rank2 <= rank1_count == 4'd0;
      cur_candidate <= '0;
      cur_round <= '0;
      cur_set <= 1'b0;
      cur_bank <= 1'b0;
      prev_valid <= 1'b0;
      prev_rank2 <= 1'b0;
    end else if (period_end) begin
      prev_valid <= cur_valid;
      prev_rank2 <= cur_rank2;
      prev_candidate <= cur_candidate;
      prev_round <= cur_round;
      prev_bank <= cur_bank;
      prev_last <= !next_valid;
      cur_valid <= cur_valid && next_valid;
      cur_rank2 <= next_rank2;
      cur_candidate <= next_candidate;
      cur_round <= next_round;
      cur_bank <= !cur_bank;
      if (next_new_candidate) begin
        cur_set <= !cur_set;
      end
    end
  end

  // DESCRIPTOR FETCHES
  // Hypothesis 0's co-users are read while phase A runs, each later hypothesis's after the
  // co-user operations of the previous one's last round. The next candidate is read in the first
  // item of the current one, late enough that the last coefficient look-up of the period before
  // has passed.
  always_comb begin
    fetch_parameters = start_clean && state == S_IDLE;
    fetch_cousers = 1'b0;
    fetch_list = 1'b0;
    fetch_candidate = 1'b0;
    fetch_hypothesis = d_hypothesis;
    candidate_rank2 = cur_rank2;
    candidate_index = '0;
    candidate_second = 1'b0;
    candidate_set = 1'b0;
    if (state == S_BEAM && a_pass == 4'd0 && a_group == 4'd0 && a_port == 4'd8) begin
      fetch_cousers = 1'b1;
      fetch_hypothesis = '0;
    end
    if (state == S_SLOT && 32'(b_round) == ROUNDS - 1 && b_hypothesis != hypothesis_last && count == {1'b0, couser_count, 5'd0}) begin
      fetch_cousers = 1'b1;
      fetch_hypothesis = b_hypothesis + 3'd1;
    end
    if (state == S_PREFETCH && count == 8'd0) begin
      fetch_list = 1'b1;
    end
    if (state == S_PREFETCH && count == 8'd4) begin
      fetch_candidate = 1'b1;
      candidate_rank2 = rank1_count == 4'd0;
      candidate_index = '0;
      candidate_second = rank1_count > 4'd1;
      candidate_set = 1'b0;
    end
    if (state == S_PERIOD && count == 8'd4 && cur_valid && cur_round == 3'd0 && after_valid) begin
      fetch_candidate = 1'b1;
      candidate_rank2 = after_rank2;
      candidate_index = after_candidate;
      candidate_second = {after_candidate, 1'b1} < 4'(rank1_count);
      candidate_set = !cur_set;
    end
  end

  logic [1:0]   coefficient_column;
  logic [2:0]   coefficient_beam_port;
  logic [19:0]  stored_coefficient;

  csi_sequencer_fetch u_fetch (
    .clk                 (clk),
    .test_enable         (test_enable),
    .reset               (reset),
    .active_bank         (bank_select),
    .fetch_parameters    (fetch_parameters),
    .fetch_cousers       (fetch_cousers),
    .fetch_list          (fetch_list),
    .fetch_candidate     (fetch_candidate),
    .fetch_hypothesis    (fetch_hypothesis),
    .couser_count        (fetch_parameters ? 2'd0 : (parameters_valid ? word_cousers : couser_count)),
    .candidate_rank2     (candidate_rank2),
    .candidate_index     (candidate_index),
    .candidate_second    (candidate_second),
    .candidate_set       (candidate_set),
    .parameters_valid    (parameters_valid),
    .parameter_word      (parameter_word),
    .noise               (noise),
    .read_column         (coefficient_column),
    .read_beam_port      (coefficient_beam_port),
    .read_coefficient    (stored_coefficient),
    .hd_request_next     (hd_request_next),
    .hd_write            (hd_write),
    .hd_address          (hd_address),
    .hd_write_data       (hd_data),
    .hd_read_data        (hd_read_data),
    .buffer_request_next (hd_write_request_next),
    .buffer_request      (hd_write_request),
    .buffer_address      (hd_write_address),
    .buffer_data         (hd_write_data),
    .buffer_grant        (hd_write_grant),
    .expand_request      (expand_request),
    .expand_rank2        (expand_rank2),
    .expand_word         (expand_word),
    .expand_done         (expand_done),
    .expand_coefficients (expand_coefficients)
  );

  // OPERATION DECODE
  operation_t   decode_op;
  memory_t      decode_memory;
  event_t       decode_event;

  logic [4:0]   pair_end;
  logic [2:0]   subband_first;
  logic [2:0]   subband_last;
  logic [2:0]   subband_even;
  logic [2:0]   subband_odd;
  logic [LANES-1:0] cur_lanes;
  logic [LANES-1:0] prev_lanes;
  logic [LANES-1:0] b_lanes;
  logic [LANES-1:0] previous_round_lanes;
  logic [3:0]   whiten_index;
  logic [2:0]   scale_index;
  logic [3:0]   gram_index;
  logic [3:0]   load_index;
  logic [1:0]   whiten_row;
  logic [2:0]   linv_base;          // Linv(i, 0) in the row order
  logic [1:0]   whiten_term;
  logic         whiten_column;
  logic [1:0]   gram_entry;
  logic [1:0]   gram_rx;
  logic         gram_y_column;
  logic         gram_z_column;
  logic [1:0]   off_row;
  logic [1:0]   off_column;

  assign pair_end = (6'(a_base) + 6'(LANES - 1) > 6'd31) ? 5'd31 : a_base + 5'(LANES - 1);
  assign subband_first = a_base[4:2];
  assign subband_last = pair_end[4:2];
  assign subband_even = subband_first[0] ? subband_last : subband_first;
  assign subband_odd = subband_first[0] ? subband_first : subband_last;
  assign cur_lanes = round_lanes(cur_round);
  assign prev_lanes = round_lanes(prev_round);
  assign b_lanes = round_lanes(b_round);
  assign previous_round_lanes = round_lanes(b_previous_round);

  assign whiten_index = 4'(count - 8'd8);
  assign scale_index = 3'(count - 8'd20);
  assign gram_index = 4'(count - 8'd36);
  assign load_index = 4'(count - 8'd52);

  always_comb begin
    case (whiten_index)
      4'd0:    {whiten_row, whiten_column, whiten_term} = {2'd1, 1'b0, 2'd0};
      4'd1:    {whiten_row, whiten_column, whiten_term} = {2'd1, 1'b1, 2'd0};
      4'd2:    {whiten_row, whiten_column, whiten_term} = {2'd2, 1'b0, 2'd0};
      4'd3:    {whiten_row, whiten_column, whiten_term} = {2'd2, 1'b0, 2'd1};
      4'd4:    {whiten_row, whiten_column, whiten_term} = {2'd2, 1'b1, 2'd0};
      4'd5:    {whiten_row, whiten_column, whiten_term} = {2'd2, 1'b1, 2'd1};
      4'd6:    {whiten_row, whiten_column, whiten_term} = {2'd3, 1'b0, 2'd0};
      4'd7:    {whiten_row, whiten_column, whiten_term} = {2'd3, 1'b0, 2'd1};
      4'd8:    {whiten_row, whiten_column, whiten_term} = {2'd3, 1'b0, 2'd2};
      4'd9:    {whiten_row, whiten_column, whiten_term} = {2'd3, 1'b1, 2'd0};
      4'd10:   {whiten_row, whiten_column, whiten_term} = {2'd3, 1'b1, 2'd1};
      default: {whiten_row, whiten_column, whiten_term} = {2'd3, 1'b1, 2'd2};
    endcase
  end

  always_comb begin
    case (whiten_row)
      2'd1:    linv_base = 3'd0;
      2'd2:    linv_base = 3'd1;
      default: linv_base = 3'd3;
    endcase
  end

  assign gram_entry = gram_index[3:2];
  assign gram_rx = gram_index[1:0];
  assign gram_y_column = gram_entry == GRAM_M11;
  assign gram_z_column = gram_entry != GRAM_M00;

  always_comb begin
    case (b_entry)
      4'd8:    {off_row, off_column} = {2'd1, 2'd0};
      4'd9:    {off_row, off_column} = {2'd2, 2'd0};
      4'd10:   {off_row, off_column} = {2'd2, 2'd1};
      4'd11:   {off_row, off_column} = {2'd3, 2'd0};
      4'd12:   {off_row, off_column} = {2'd3, 2'd1};
      default: {off_row, off_column} = {2'd3, 2'd2};
    endcase
  end

  always_comb begin
    decode_op = '0;
    decode_memory = '0;
    decode_event = '0;

    // phase A: one port per cycle against the DFT weight
    if (a_active) begin
      decode_op.valid = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        decode_op.lanes[l] = 32'(a_base) + l < 32;
      end
      decode_op.position = a_base;
      decode_op.a_source = A_PORT;
      decode_op.b_source = B_COEFFICIENT;
      decode_op.dft = 1'b1;
      decode_op.beam_port = a_pass[2:0];
      decode_op.port = a_port;
      decode_op.first = a_port == 4'd0;
      decode_op.preset = PRESET_ZERO;
      decode_op.last = a_port == 4'd15;
      decode_op.narrow = NARROW_BEAM;
      decode_op.destination = 5'(a_group);
      decode_memory.pc0_read = !subband_first[0] || !subband_last[0];
      decode_memory.pc0_address = {a_pass[3], subband_even[2:1], a_pass[2], a_port};
      decode_memory.pc1_read = subband_first[0] || subband_last[0];
      decode_memory.pc1_address = {a_pass[3], subband_odd[2:1], a_pass[2], a_port};
      decode_event.pass_end = a_port == 4'd15 && 32'(a_group) == GROUPS_A - 1;
      decode_event.pass = a_pass;
    end

    // phase B: co-user projections, then the covariance entries
    if (state == S_SLOT && count < {1'b0, couser_count, 5'd0}) begin
      decode_op.valid = 1'b1;
      decode_op.lanes = b_lanes;
      decode_op.position = 5'(round_base(b_round));
      decode_op.a_source = A_BEAM;
      decode_op.b_source = B_COEFFICIENT;
      decode_op.column = count[6:5];
      decode_op.beam_port = count[2:0];
      decode_op.first = count[2:0] == 3'd0;
      decode_op.preset = PRESET_ZERO;
      decode_op.last = count[2:0] == 3'd7;
      decode_op.narrow = NARROW_PROJECT;
      decode_op.destination = {1'b0, count[6:3]};
      decode_memory.bd_read = 1'b1;
      decode_memory.bd_address = {round_half(b_round), count[4:3], count[2:0]};
    end
    if (state == S_SLOT && count >= covariance_start) begin
      decode_op.valid = 1'b1;
      decode_op.lanes = b_lanes;
      decode_op.a_source = (couser_count == 2'd0) ? A_ZERO : A_VECTOR;
      decode_op.b_source = B_VECTOR;
      decode_op.conjugate = 1'b1;
      decode_op.first = b_step == 2'd0;
      decode_op.last = b_step == couser_steps - 2'd1;
      if (b_entry < 4'd4) begin
        decode_op.a_index = {1'b0, b_step, b_entry[1:0]};
        decode_op.b_index = {1'b0, b_step, b_entry[1:0]};
        decode_op.preset = PRESET_NOISE;
        decode_op.narrow = NARROW_RAW;
        decode_op.destination = {3'b0, b_entry[1:0]};
      end else if (b_entry < 4'd8) begin
        decode_op.a_source = A_ZERO;
        decode_op.first = 1'b1;
        decode_op.last = 1'b1;
        decode_op.preset = PRESET_ZERO;
        decode_op.narrow = NARROW_DIAGONAL;
        decode_op.destination = {3'b0, b_entry[1:0]};
      end else begin
        decode_op.a_index = {1'b0, b_step, off_row};
        decode_op.b_index = {1'b0, b_step, off_column};
        decode_op.preset = PRESET_ZERO;
        decode_op.narrow = NARROW_OFF;
        decode_op.destination = 5'(b_entry - 4'd8);
      end
    end

    // solver takes of the previous round, in the slots and in the drain
    if ((state == S_SLOT || state == S_DRAIN) && b_previous_valid) begin
      for (int l = 0; l < LANES; l++) begin
        if (32'(count) == TAKE_SPACING * l + TAKE_OFFSET && previous_round_lanes[l]) begin
          decode_event.take = 1'b1;
          decode_event.take_lane = 3'(l);
          decode_event.take_hypothesis = b_previous_hypothesis;
          decode_event.take_subband = round_subband(b_previous_round) + 4'(l);
        end
      end
    end

    // phase D: h of the current item
    if (state == S_PERIOD && h_slot) begin
      decode_op.valid = 1'b1;
      decode_op.lanes = cur_lanes;
      decode_op.position = 5'(round_base(cur_round));
      decode_op.a_source = A_BEAM;
      decode_op.b_source = B_COEFFICIENT;
      decode_op.column = {cur_set, h_index[5]};
      decode_op.beam_port = h_index[2:0];
      decode_op.first = h_index[2:0] == 3'd0;
      decode_op.preset = PRESET_ZERO;
      decode_op.last = h_index[2:0] == 3'd7;
      decode_op.narrow = NARROW_PROJECT;
      decode_op.destination = {1'b0, cur_bank, h_index[5:3]};
      decode_memory.bd_read = 1'b1;
      decode_memory.bd_address = {round_half(cur_round), h_index[4:3], h_index[2:0]};
    end

    // phase D: tail of the previous item
    if (state == S_PERIOD && prev_valid && count >= 8'd8 && count < 8'd20) begin
      decode_op.valid = 1'b1;
      decode_op.lanes = prev_lanes;
      decode_op.a_source = A_VECTOR;
      decode_op.a_index = {1'b0, prev_bank, whiten_column, whiten_term};
      decode_op.b_source = B_LINV;
      decode_op.b_index = 5'(linv_base) + 5'(whiten_term);
      decode_op.first = whiten_term == 2'd0;
      decode_op.preset = PRESET_VECTOR;
      decode_op.preset_index = {prev_bank, whiten_column, whiten_row};
      decode_op.last = whiten_term == whiten_row - 2'd1;
      decode_op.narrow = NARROW_WHITEN;
      decode_op.destination = 5'(VECTOR_Y) + {2'b00, whiten_column, whiten_row};
    end
    if (state == S_PERIOD && prev_valid && count >= 8'd20 && count < 8'd28) begin
      decode_op.valid = 1'b1;
      decode_op.lanes = prev_lanes;
      decode_op.a_source = A_VECTOR;
      if (scale_index[2:1] == 2'd0) begin
        decode_op.a_index = {1'b0, prev_bank, scale_index[0], 2'd0};
      end else begin
        decode_op.a_index = 5'(VECTOR_Y) + {2'b00, scale_index[0], scale_index[2:1]};
      end
      decode_op.b_source = B_RM;
      decode_op.b_index = {3'b0, scale_index[2:1]};
      decode_op.first = 1'b1;
      decode_op.preset = PRESET_ZERO;
      decode_op.last = 1'b1;
      decode_op.narrow = NARROW_SCALE;
      decode_op.destination = 5'(VECTOR_Z) + {2'b00, scale_index[0], scale_index[2:1]};
    end
    if (state == S_PERIOD && prev_valid && count >= 8'd36 && count < (tail_rank2 ? 8'd48 : 8'd44)) begin
      decode_op.valid = 1'b1;
      decode_op.lanes = prev_lanes;
      decode_op.a_source = A_VECTOR;
      decode_op.a_index = 5'(VECTOR_Z) + {2'b00, gram_z_column, gram_rx};
      decode_op.b_source = B_VECTOR;
      if (gram_rx == 2'd0) begin
        decode_op.b_index = {1'b0, prev_bank, gram_y_column, 2'd0};
      end else begin
        decode_op.b_index = 5'(VECTOR_Y) + {2'b00, gram_y_column, gram_rx};
      end
      decode_op.conjugate = 1'b1;
      decode_op.first = gram_rx == 2'd0;
      decode_op.preset = PRESET_ZERO;
      decode_op.last = gram_rx == 2'd3;
      decode_op.narrow = NARROW_GRAM;
      decode_op.destination = {3'b0, gram_entry};
      decode_event.result = count == (tail_rank2 ? 8'd47 : 8'd43);
      decode_event.rank2 = prev_rank2;
      decode_event.candidate = prev_candidate;
      decode_event.second_valid = !prev_rank2 && {prev_candidate, 1'b1} < 4'(rank1_count);
      decode_event.last_round = 32'(prev_round) == ROUNDS - 1;
      decode_event.last_item = prev_last;
      decode_event.subband_base = round_subband(prev_round);
      decode_event.lane_active = prev_lanes;
    end

    // phase D: factor rows of the current item, two per lane, after the previous item's last use
    if (state == S_PERIOD && cur_valid && count >= 8'd52) begin
      for (int l = 0; l < LANES; l++) begin
        if (32'(load_index[3:1]) == l && cur_lanes[l]) begin
          decode_memory.ld_read = 1'b1;
          decode_memory.ld_address = {d_hypothesis, round_subband(cur_round) + 4'(l), load_index[0]};
          decode_event.ld_load[l] = 1'b1;
          decode_event.ld_row = load_index[0];
        end
      end
    end
  end

  // OPERATION PIPELINE
  // Stage 1 drives the memory reads, stage 2 looks up the coefficient, stage 3 holds the read data
  // in the registers beside the lanes, and the issue register follows. The events that meet the
  // lanes' data (factor loads, solver takes, gathers) take a fourth stage. The result tags stay
  // at stage 3, since the SINR unit and the report are timed from there.
  operation_t   s1_op;
  operation_t   s2_op;
  operation_t   s3_op;
  logic [19:0]  s3_coefficient;
  memory_t      s1_memory;
  event_t       s1_event;
  event_t       s2_event;
  event_t       s3_event;
  event_t       s4_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_op <= '0;
      s2_op <= '0;
      s3_op <= '0;
      s1_memory <= '0;
      s1_event <= '0;
      s2_event <= '0;
      s3_event <= '0;
      s4_event <= '0;
    end else begin
      s1_op <= decode_op;
      s2_op <= s1_op;
      s3_op <= s2_op;
      s1_memory <= decode_memory;
      s1_event <= decode_event;
      s2_event <= s1_event;
      s3_event <= s2_event;
      s4_event <= s3_event;
    end
  end

  assign pc0_read_next = decode_memory.pc0_read;
  assign pc0_address = s1_memory.pc0_address;
  assign pc1_read_next = decode_memory.pc1_read;
  assign pc1_address = s1_memory.pc1_address;
  assign ld_address = s1_memory.ld_address;

  // DFT WEIGHT
  // C(n) from the quarter-wave table with n = port x beam mod 64. Port 0 needs no beam index, so
  // the first operation issues before the parameter word is read.
  logic [5:0]   beam_index;
  logic [5:0]   dft_n;
  logic [3:0]   dft_r;
  logic [8:0]   quarter_near;
  logic [8:0]   quarter_far;
  logic [19:0]  dft_coefficient;

  function automatic logic [8:0] quarter_wave(input logic [4:0] i);
    case (i)
      5'd0:    return 9'd511;
      5'd1:    return 9'd510;
      5'd2:    return 9'd502;
      5'd3:    return 9'd490;
      5'd4:    return 9'd473;
      5'd5:    return 9'd452;
      5'd6:    return 9'd426;
      5'd7:    return 9'd396;
      5'd8:    return 9'd362;
      5'd9:    return 9'd325;
      5'd10:   return 9'd284;
      5'd11:   return 9'd241;
      5'd12:   return 9'd196;
      5'd13:   return 9'd149;
      5'd14:   return 9'd100;
      5'd15:   return 9'd50;
      default: return 9'd0;
    endcase
  endfunction

  assign beam_index = parameter_word[13 + 6*s2_op.beam_port[1:0] +: 6];
  assign dft_n = (s2_op.port == 4'd0) ? 6'd0 : 6'(s2_op.port * beam_index);
  assign dft_r = dft_n[3:0];
  assign quarter_near = quarter_wave({1'b0, dft_r});
  assign quarter_far = quarter_wave(5'd16 - {1'b0, dft_r});

  always_comb begin
    case (dft_n[5:4])
      2'd0:    dft_coefficient = {1'b0, quarter_far, 1'b0, quarter_near};
      2'd1:    dft_coefficient = {1'b0, quarter_near, -{1'b0, quarter_far}};
      2'd2:    dft_coefficient = {-{1'b0, quarter_far}, -{1'b0, quarter_near}};
      default: dft_coefficient = {-{1'b0, quarter_near}, 1'b0, quarter_far};
    endcase
  end

  assign coefficient_column = s2_op.column;
  assign coefficient_beam_port = s2_op.beam_port;

  always_ff @(posedge clk) begin
    s3_coefficient <= s2_op.dft ? dft_coefficient : stored_coefficient;
  end

  // LANE READ REGISTERS
  // The operand word of each lane and its factor rows are registered beside the lane in stage 3.
  // Their gates open from registers set in stage 2.
  always_ff @(posedge clk) begin
    if (reset) begin
      operand_load <= '0;
      row_load <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        operand_load[l] <= s2_op.valid && s2_op.lanes[l] && (s2_op.a_source == A_PORT || s2_op.a_source == A_BEAM);
      end
      row_load <= s2_event.ld_load;
    end
  end

  assign operand_position = s3_op.position;
  assign operand_beam = s3_op.a_source == A_BEAM;

  // ISSUE FIELDS
  // Each lane has its own issue register at the top, beside the lane, loaded from stage 3.
  assign op_valid_next = s3_op.valid ? s3_op.lanes : '0;
  assign op_position_next = s3_op.position;
  assign op_a_source_next = s3_op.a_source;
  assign op_a_index_next = s3_op.a_index;
  assign op_b_source_next = s3_op.b_source;
  assign op_b_index_next = s3_op.b_index;
  assign op_conjugate_next = s3_op.conjugate;
  assign op_coefficient_next = s3_coefficient;
  assign op_first_next = s3_op.first;
  assign op_preset_next = s3_op.preset;
  assign op_preset_index_next = s3_op.preset_index;
  assign op_last_next = s3_op.last;
  assign op_narrow_next = s3_op.narrow;
  assign op_destination_next = s3_op.destination;

  assign ld_load = s4_event.ld_load;
  assign ld_row = s4_event.ld_row;
  assign solver_take = s4_event.take;
  assign take_lane = s4_event.take_lane;
  assign take_hypothesis = s4_event.take_hypothesis;
  assign take_subband = s4_event.take_subband;

  // SOLVER ROW WRITES
  // The solver writes its two u_ld rows 37 and 38 cycles after a take. Their request is counted
  // here from the take, so that the macros' request registers can be set a cycle ahead.
  logic [5:0]   row_write_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_write_count <= '0;
    end else if (s4_event.take) begin
      row_write_count <= 6'd1;
    end else if (row_write_count != 6'd0) begin
      row_write_count <= (row_write_count == 6'(ROW_WRITE_DELAY)) ? 6'd0 : row_write_count + 6'd1;
    end
  end

  assign ld_request_next = decode_memory.ld_read || row_write_count == 6'(ROW_WRITE_DELAY - 1) || row_write_count == 6'(ROW_WRITE_DELAY);

  // BEAM-DOMAIN WRITES
  // The last group of a pass is in the lanes six cycles after its last issue. The four words are
  // taken from the lanes in gather cycles 6 to 9 and written to u_bd from a register a cycle
  // later, so that the path across the lane bay has a cycle of its own. The word select is
  // registered once per 32-bit slot, so that it needs no tree of its own. The last word of
  // phase A is written four cycles before phase B's first read, and every word long before the
  // next pass's first group overwrites its entries.
  logic [3:0]   gather_count;
  logic [3:0]   gather_count_next;
  logic [3:0]   gather_pass;
  logic         gather_select;        // a word is taken in this cycle
  logic [3:0]   gather_select_next;   // one-hot word
  logic [3:0]   gather_slot_select [8];
  logic [1:0]   gather_rx;
  logic [255:0] gather_word;
  logic         gather_clk;
  logic         gather_write;
  logic [5:0]   gather_address;
  logic [255:0] gather_data;

  always_comb begin
    if (s4_event.pass_end) begin
      gather_count_next = 4'd1;
    end else if (gather_count != 4'd0) begin
      gather_count_next = (gather_count == 4'd9) ? 4'd0 : gather_count + 4'd1;
    end else begin
      gather_count_next = 4'd0;
    end
    gather_select_next = '0;
    if (gather_count_next >= 4'd6) begin
      gather_select_next[2'(gather_count_next - 4'd6)] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_count <= '0;
      gather_select <= 1'b0;
      gather_write <= 1'b0;
    end else begin
      gather_count <= gather_count_next;
      gather_select <= gather_count_next >= 4'd6;
      gather_write <= gather_select;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_gather_slot
    always_ff @(posedge clk) begin
      if (reset) begin
        gather_slot_select[s] <= '0;
      end else begin
        gather_slot_select[s] <= gather_select_next;
      end
    end

    always_comb begin
      gather_word[32*s +: 32] = '0;
      for (int rx = 0; rx < 4; rx++) begin
        if (gather_slot_select[s][rx]) begin
          gather_word[32*s +: 32] = lane_gather[32 * (((4 * s + rx) % LANES) * GROUPS_A + (4 * s + rx) / LANES) +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s4_event.pass_end) begin
      gather_pass <= s4_event.pass;
    end
  end

  assign gather_rx = 2'(gather_count - 4'd6);

  // Loaded four times per pass
  csi_clock_gate u_gate_gather (
    .clk         (clk),
    .enable      (gather_select),
    .test_enable (test_enable),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_address <= {gather_pass[3], gather_rx, gather_pass[2:0]};
    gather_data <= gather_word;
  end

  assign bd_request_next = gather_select || decode_memory.bd_read;
  assign bd_write = gather_write;
  assign bd_address = gather_write ? gather_address : s1_memory.bd_address;
  assign bd_data = gather_data;

  // RESULT TAGS
  // The result event is taken at stage 3, a cycle before the last Gram issue, and the Gram entries
  // are in the lanes six cycles after that issue. result_valid waits eight cycles more, so that
  // the SINR unit, the search and the report finish the hypothesis exactly 32 + 2 LANES cycles
  // after the event, as the schedule counts.
  logic [RESULT_DELAY-1:0] result_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_delay <= '0;
    end else begin
      result_delay <= {result_delay[RESULT_DELAY-2:0], s3_event.result};
    end
  end

  assign result_valid = result_delay[RESULT_DELAY-1];

  // Loaded once per item
  logic result_clk;

  csi_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (s3_event.result),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (s3_event.result) begin
      result_rank2 <= s3_event.rank2;
      result_candidate <= s3_event.candidate;
      result_second_valid <= s3_event.second_valid;
      result_last_round <= s3_event.last_round;
      result_last_item <= s3_event.last_item;
      result_subband_base <= s3_event.subband_base;
      result_lane_active <= s3_event.lane_active;
    end
  end

  // The hypothesis of an item changes only after its results have left, so it is taken at issue.
  logic [2:0]   s1_hypothesis;
  logic [2:0]   s2_hypothesis;
  logic [2:0]   s3_hypothesis;

  always_ff @(posedge clk) begin
    s1_hypothesis <= d_hypothesis;
    s2_hypothesis <= s1_hypothesis;
    s3_hypothesis <= s2_hypothesis;
    if (s3_event.result) begin
      result_hypothesis <= s3_hypothesis;
    end
  end

  // CLOCK-GATE ENABLES
  // Each enable register rises one cycle before its unit's first active edge and is forced on by
  // reset, so that the synchronous reset reaches every gated flop.
  logic [2:0]   lane_hold [LANES];
  logic [2:0]   solver_hold;
  logic         solver_next;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_gate
    always_ff @(posedge clk) begin
      if (reset) begin
        lane_hold[l] <= '0;
        lane_gate_enable[l] <= 1'b1;
      end else if ((s3_op.valid && s3_op.lanes[l]) || s3_event.ld_load[l]) begin
        lane_hold[l] <= 3'(LANE_DRAIN);
        lane_gate_enable[l] <= 1'b1;
      end else if (lane_hold[l] != 3'd0) begin
        lane_hold[l] <= lane_hold[l] - 3'd1;
        lane_gate_enable[l] <= 1'b1;
      end else begin
        lane_gate_enable[l] <= 1'b0;
      end
    end
  end

  assign solver_next = s3_event.take || solver_busy || solver_hold != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      solver_hold <= '0;
      solver_gate_enable <= 1'b1;
      recip_gate_enable <= 1'b1;
      phase_d <= 1'b0;
    end else begin
      if (s3_event.take || solver_busy) begin
        solver_hold <= 3'd4;
      end else if (solver_hold != 3'd0) begin
        solver_hold <= solver_hold - 3'd1;
      end
      solver_gate_enable <= solver_next;
      recip_gate_enable <= solver_next || phase_d;
      if (state == S_PERIOD) begin
        phase_d <= 1'b1;
      end else if (state == S_IDLE) begin
        phase_d <= 1'b0;
      end
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;  // checks wait for the first reset

  always_ff @(posedge clk) reset_seen <= reset_seen || reset;

  bd_one_access: assert property (@(posedge clk) disable iff (reset || !reset_seen) !(gather_write && s1_memory.bd_read));
  ld_in_phase_d: assert property (@(posedge clk) disable iff (reset || !reset_seen) s1_memory.ld_read |-> phase_d);
  solver_done_in_phase_d: assert property (@(posedge clk) disable iff (reset || !reset_seen) phase_d |-> !solver_busy);
  take_outside_phase_d: assert property (@(posedge clk) disable iff (reset || !reset_seen) solver_take |-> !phase_d);
`endif

endmodule
