// Crombec-CSI multi-user CSI hypothesis engine.
module crombec_csi
  import csi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // WEST STREAM
  input  logic [127:0] s_axis_tdata,
  input  logic [11:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // EAST STREAM
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // INGEST
  logic         pc_write_even_next;
  logic         pc_write_odd_next;
  logic         pc_write_even;
  logic         pc_write_odd;
  logic [7:0]   pc_write_address;
  logic [127:0] pc_write_data;
  logic         hd_write_request_next;
  logic         hd_write_request;
  logic [6:0]   hd_write_address;
  logic [63:0]  hd_write_data;
  logic         hd_write_grant;
  logic         engine_busy;
  logic         occasion_end;
  logic [15:0]  occasion_number;
  logic         order_error;
  logic         early_header;
  logic         no_config;
  logic         active_bank;
  logic         config_error;
  logic         config_error_clear;
  logic         reserved_beat;

  csi_ingest u_ingest (
    .clk                (clk),
    .test_enable        (scan_en),
    .rst_n              (rst_n),
    .reset              (reset),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .pc_write_even_next (pc_write_even_next),
    .pc_write_odd_next  (pc_write_odd_next),
    .pc_write_even      (pc_write_even),
    .pc_write_odd       (pc_write_odd),
    .pc_address         (pc_write_address),
    .pc_data            (pc_write_data),
    .hd_write_request_next (hd_write_request_next),
    .hd_write_request   (hd_write_request),
    .hd_write_address   (hd_write_address),
    .hd_write_data      (hd_write_data),
    .hd_write_grant     (hd_write_grant),
    .engine_busy        (engine_busy),
    .occasion_end       (occasion_end),
    .occasion_number    (occasion_number),
    .order_error        (order_error),
    .early_header       (early_header),
    .no_config          (no_config),
    .active_bank        (active_bank),
    .config_error       (config_error),
    .config_error_clear (config_error_clear),
    .reserved_beat      (reserved_beat)
  );

  // SEQUENCER
  logic                          hd_request_next;
  logic                          hd_write;
  logic [6:0]                    hd_address;
  logic [63:0]                   hd_data;
  logic [63:0]                   hd_read_data;
  logic                          pc0_read_next;
  logic [7:0]                    pc0_address;
  logic                          pc1_read_next;
  logic [7:0]                    pc1_address;
  logic [127:0]                  pc0_read_data;
  logic [127:0]                  pc1_read_data;
  logic                          bd_request_next;
  logic                          bd_write;
  logic [5:0]                    bd_address;
  logic [255:0]                  bd_write_data;
  logic [255:0]                  bd_read_data;
  logic [LANES*GROUPS_A*32-1:0]  lane_gather;
  logic                          phase_d;
  logic                          ld_request_next;
  logic [7:0]                    sequencer_ld_address;
  logic [255:0]                  ld_read_data;
  logic [LANES-1:0]              operand_load;
  logic [4:0]                    operand_position;
  logic                          operand_beam;
  logic [LANES-1:0]              row_load;
  logic [LANES-1:0]              op_valid_next;
  logic [4:0]                    op_position_next;
  logic [1:0]                    op_a_source_next;
  logic [4:0]                    op_a_index_next;
  logic [1:0]                    op_b_source_next;
  logic [4:0]                    op_b_index_next;
  logic                          op_conjugate_next;
  logic [19:0]                   op_coefficient_next;
  logic                          op_first_next;
  logic [1:0]                    op_preset_next;
  logic [3:0]                    op_preset_index_next;
  logic                          op_last_next;
  logic [2:0]                    op_narrow_next;
  logic [4:0]                    op_destination_next;
  logic [LANES-1:0]              ld_load;
  logic                          ld_row;
  logic [31:0]                   noise;
  logic [LANES-1:0]              lane_gate_enable;
  logic                          solver_gate_enable;
  logic                          recip_gate_enable;
  logic                          solver_take;
  logic [2:0]                    take_lane;
  logic [2:0]                    take_hypothesis;
  logic [3:0]                    take_subband;
  logic                          solver_busy;
  logic                          expand_request;
  logic                          expand_rank2;
  logic [63:0]                   expand_word;
  logic                          expand_done;
  logic [159:0]                  expand_coefficients;
  logic                          result_valid;
  logic                          result_rank2;
  logic [2:0]                    result_hypothesis;
  logic [2:0]                    result_candidate;
  logic                          result_second_valid;
  logic                          result_last_round;
  logic                          result_last_item;
  logic [3:0]                    result_subband_base;
  logic [LANES-1:0]              result_lane_active;
  logic                          report_header_valid;
  logic [63:0]                   report_header;
  logic                          report_done;
  logic                          search_handoff_done;

  csi_sequencer u_sequencer (
    .clk                  (clk),
    .test_enable          (scan_en),
    .reset                (reset),
    .occasion_end         (occasion_end),
    .occasion_number      (occasion_number),
    .order_error          (order_error),
    .early_header         (early_header),
    .no_config            (no_config),
    .active_bank          (active_bank),
    .config_error         (config_error),
    .config_error_clear   (config_error_clear),
    .reserved_beat        (reserved_beat),
    .engine_busy          (engine_busy),
    .hd_write_request     (hd_write_request),
    .hd_write_address     (hd_write_address),
    .hd_write_data        (hd_write_data),
    .hd_write_grant       (hd_write_grant),
    .hd_write_request_next (hd_write_request_next),
    .hd_request_next      (hd_request_next),
    .hd_write             (hd_write),
    .hd_address           (hd_address),
    .hd_data              (hd_data),
    .hd_read_data         (hd_read_data),
    .pc0_read_next        (pc0_read_next),
    .pc0_address          (pc0_address),
    .pc1_read_next        (pc1_read_next),
    .pc1_address          (pc1_address),
    .bd_request_next      (bd_request_next),
    .bd_write             (bd_write),
    .bd_address           (bd_address),
    .bd_data              (bd_write_data),
    .lane_gather          (lane_gather),
    .phase_d              (phase_d),
    .ld_request_next      (ld_request_next),
    .ld_address           (sequencer_ld_address),
    .operand_load         (operand_load),
    .operand_position     (operand_position),
    .operand_beam         (operand_beam),
    .row_load             (row_load),
    .op_valid_next        (op_valid_next),
    .op_position_next     (op_position_next),
    .op_a_source_next     (op_a_source_next),
    .op_a_index_next      (op_a_index_next),
    .op_b_source_next     (op_b_source_next),
    .op_b_index_next      (op_b_index_next),
    .op_conjugate_next    (op_conjugate_next),
    .op_coefficient_next  (op_coefficient_next),
    .op_first_next        (op_first_next),
    .op_preset_next       (op_preset_next),
    .op_preset_index_next (op_preset_index_next),
    .op_last_next         (op_last_next),
    .op_narrow_next       (op_narrow_next),
    .op_destination_next  (op_destination_next),
    .ld_load              (ld_load),
    .ld_row               (ld_row),
    .noise                (noise),
    .lane_gate_enable     (lane_gate_enable),
    .solver_gate_enable   (solver_gate_enable),
    .recip_gate_enable    (recip_gate_enable),
    .solver_take          (solver_take),
    .take_lane            (take_lane),
    .take_hypothesis      (take_hypothesis),
    .take_subband         (take_subband),
    .solver_busy          (solver_busy),
    .expand_request       (expand_request),
    .expand_rank2         (expand_rank2),
    .expand_word          (expand_word),
    .expand_done          (expand_done),
    .expand_coefficients  (expand_coefficients),
    .result_valid         (result_valid),
    .result_rank2         (result_rank2),
    .result_hypothesis    (result_hypothesis),
    .result_candidate     (result_candidate),
    .result_second_valid  (result_second_valid),
    .result_last_round    (result_last_round),
    .result_last_item     (result_last_item),
    .result_subband_base  (result_subband_base),
    .result_lane_active   (result_lane_active),
    .report_header_valid  (report_header_valid),
    .report_header        (report_header),
    .report_done          (report_done),
    .search_handoff_done  (search_handoff_done)
  );

  csi_expand u_expand (
    .clk           (clk),
    .test_enable   (scan_en),
    .reset         (reset),
    .request       (expand_request),
    .rank2         (expand_rank2),
    .precoder_word (expand_word),
    .done          (expand_done),
    .coefficients  (expand_coefficients)
  );

  // LANES
  logic [LANES*64-1:0]   rn_diag_all;
  logic [LANES*192-1:0]  rn_off_all;
  logic [LANES*5-1:0]    rn_exponent_all;
  logic [LANES*32-1:0]   gram_m00_all;
  logic [LANES*32-1:0]   gram_m11_all;
  logic [LANES*64-1:0]   gram_m01_all;
  logic [LANES*4-1:0]    gram_floor_all;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic         lane_clk;
    logic         operand_clk;
    logic         row_clk;
    logic [2:0]   position;
    logic [31:0]  operand_word;
    logic [31:0]  operand_copy;
    logic [255:0] row_copy;
    logic         op_valid;
    logic [4:0]   op_position;
    logic [1:0]   op_a_source;
    logic [4:0]   op_a_index;
    logic [1:0]   op_b_source;
    logic [4:0]   op_b_index;
    logic         op_conjugate;
    logic [19:0]  op_coefficient;
    logic         op_first;
    logic [1:0]   op_preset;
    logic [3:0]   op_preset_index;
    logic         op_last;
    logic [2:0]   op_narrow;
    logic [4:0]   op_destination;

    // ISSUE REGISTER
    // Each lane has its own copy of the operation, so that the decode into its 32-entry operand
    // selects starts inside its own bay. Synthesis keeps registers by name, so the three copies
    // are not merged.
    always_ff @(posedge clk) begin
      if (reset) begin
        op_valid <= 1'b0;
      end else begin
        op_valid <= op_valid_next[l];
      end
    end

    always_ff @(posedge clk) begin
      op_position <= op_position_next;
      op_a_source <= op_a_source_next;
      op_a_index <= op_a_index_next;
      op_b_source <= op_b_source_next;
      op_b_index <= op_b_index_next;
      op_conjugate <= op_conjugate_next;
      op_coefficient <= op_coefficient_next;
      op_first <= op_first_next;
      op_preset <= op_preset_next;
      op_preset_index <= op_preset_index_next;
      op_last <= op_last_next;
      op_narrow <= op_narrow_next;
      op_destination <= op_destination_next;
    end

    // READ REGISTERS
    // The memories' read data are registered again beside each lane, so that their buses end
    // in the lane's own bay. A lane reads one 32-bit word of u_pc0, u_pc1 or u_bd per operation,
    // so only that word is kept and handed to the lane on every word of those buses.
    assign position = 3'(operand_position + 5'(l));

    always_comb begin
      if (operand_beam) begin
        operand_word = bd_read_data[32*position +: 32];
      end else if (position[2]) begin
        operand_word = pc1_read_data[32*position[1:0] +: 32];
      end else begin
        operand_word = pc0_read_data[32*position[1:0] +: 32];
      end
    end

    csi_clock_gate u_gate_operand (
      .clk         (clk),
      .enable      (operand_load[l]),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand_copy <= operand_word;
    end

    csi_clock_gate u_gate_row (
      .clk         (clk),
      .enable      (row_load[l]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_copy <= ld_read_data;
    end

    csi_clock_gate u_gate_lane (
      .clk         (clk),
      .enable      (lane_gate_enable[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    csi_lane #(
      .LANE (l)
    ) u_lane (
      .clk             (lane_clk),
      .free_clk        (clk),
      .run             (lane_gate_enable[l]),
      .test_enable     (scan_en),
      .reset           (reset),
      .op_valid        (op_valid),
      .op_position     (op_position),
      .op_a_source     (op_a_source),
      .op_a_index      (op_a_index),
      .op_b_source     (op_b_source),
      .op_b_index      (op_b_index),
      .op_conjugate    (op_conjugate),
      .op_coefficient  (op_coefficient),
      .op_first        (op_first),
      .op_preset       (op_preset),
      .op_preset_index (op_preset_index),
      .op_last         (op_last),
      .op_narrow       (op_narrow),
      .op_destination  (op_destination),
      .pc0_data        ({4{operand_copy}}),
      .pc1_data        ({4{operand_copy}}),
      .bd_data         ({8{operand_copy}}),
      .ld_data         (row_copy),
      .ld_load         (ld_load[l]),
      .ld_row          (ld_row),
      .noise           (noise),
      .gather          (lane_gather[l*GROUPS_A*32 +: GROUPS_A*32]),
      .rn_diag         (rn_diag_all[l*64 +: 64]),
      .rn_off          (rn_off_all[l*192 +: 192]),
      .rn_exponent     (rn_exponent_all[l*5 +: 5]),
      .gram_m00        (gram_m00_all[l*32 +: 32]),
      .gram_m11        (gram_m11_all[l*32 +: 32]),
      .gram_m01        (gram_m01_all[l*64 +: 64]),
      .gram_floor      (gram_floor_all[l*4 +: 4])
    );
  end

  // SOLVER AND RECIPROCAL
  logic         solver_clk;
  logic         recip_clk;
  logic         solver_ld_request;
  logic         solver_ld_write;
  logic [7:0]   solver_ld_address;
  logic [255:0] solver_ld_data;
  logic         solver_recip_request;
  logic [31:0]  solver_recip_value;
  logic         sinr_recip_request;
  logic [31:0]  sinr_recip_value;
  logic         recip_valid;
  logic [15:0]  recip_mantissa;
  logic [5:0]   recip_exponent;

  csi_clock_gate u_gate_solver (
    .clk         (clk),
    .enable      (solver_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  csi_clock_gate u_gate_recip (
    .clk         (clk),
    .enable      (recip_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  logic [7:0] saturated;

  csi_solver u_solver (
    .clk             (solver_clk),
    .reset           (reset),
    .take            (solver_take),
    .take_lane       (take_lane),
    .take_hypothesis (take_hypothesis),
    .take_subband    (take_subband),
    .rn_diag_all     (rn_diag_all),
    .rn_off_all      (rn_off_all),
    .rn_exponent_all (rn_exponent_all),
    .ld_request      (solver_ld_request),
    .ld_write        (solver_ld_write),
    .ld_address      (solver_ld_address),
    .ld_data         (solver_ld_data),
    .recip_request   (solver_recip_request),
    .recip_value     (solver_recip_value),
    .recip_valid     (recip_valid),
    .recip_mantissa  (recip_mantissa),
    .recip_exponent  (recip_exponent),
    .solver_busy     (solver_busy),
    .saturated       (saturated)
  );

  // The solver uses the reciprocal in phases B and C, the SINR unit in phase D.
  csi_recip u_recip (
    .clk            (recip_clk),
    .reset          (reset),
    .request        (phase_d ? sinr_recip_request : solver_recip_request),
    .value          (phase_d ? sinr_recip_value : solver_recip_value),
    .response_valid (recip_valid),
    .mantissa       (recip_mantissa),
    .exponent       (recip_exponent)
  );

  // SINR, SEARCH AND REPORT
  logic               code_valid;
  logic [8:0]         code;
  logic [3:0]         code_subband;
  logic               code_column;
  logic               code_floor;
  logic               item_end;
  logic               item_rank2;
  logic [2:0]         item_hypothesis;
  logic [2:0]         item_candidate;
  logic               item_second_valid;
  logic               item_last_round;
  logic               item_last_item;
  logic               block_valid;
  logic               block_ready;
  logic [2:0]         block_hypothesis;
  logic               block_floor;
  logic [2:0]         block_rank1_position;
  logic [13:0]        block_rank1_metric;
  logic [16*9-1:0]    block_rank1_codes;
  logic [2:0]         block_rank2_position;
  logic [13:0]        block_rank2_metric;
  logic [32*9-1:0]    block_rank2_codes;

  csi_sinr u_sinr (
    .clk                 (clk),
    .test_enable         (scan_en),
    .reset               (reset),
    .result_valid        (result_valid),
    .result_rank2        (result_rank2),
    .result_hypothesis   (result_hypothesis),
    .result_candidate    (result_candidate),
    .result_second_valid (result_second_valid),
    .result_last_round   (result_last_round),
    .result_last_item    (result_last_item),
    .result_subband_base (result_subband_base),
    .result_lane_active  (result_lane_active),
    .phase_d             (phase_d),
    .gram_m00_all        (gram_m00_all),
    .gram_m11_all        (gram_m11_all),
    .gram_m01_all        (gram_m01_all),
    .gram_floor_all      (gram_floor_all),
    .recip_request       (sinr_recip_request),
    .recip_value         (sinr_recip_value),
    .recip_valid         (recip_valid),
    .recip_mantissa      (recip_mantissa),
    .recip_exponent      (recip_exponent),
    .code_valid          (code_valid),
    .code                (code),
    .code_subband        (code_subband),
    .code_column         (code_column),
    .code_floor          (code_floor),
    .item_end            (item_end),
    .item_rank2          (item_rank2),
    .item_hypothesis     (item_hypothesis),
    .item_candidate      (item_candidate),
    .item_second_valid   (item_second_valid),
    .item_last_round     (item_last_round),
    .item_last_item      (item_last_item)
  );

  csi_search u_search (
    .clk                  (clk),
    .test_enable          (scan_en),
    .reset                (reset),
    .code_valid           (code_valid),
    .code                 (code),
    .code_subband         (code_subband),
    .code_column          (code_column),
    .code_floor           (code_floor),
    .item_end             (item_end),
    .item_rank2           (item_rank2),
    .item_hypothesis      (item_hypothesis),
    .item_candidate       (item_candidate),
    .item_second_valid    (item_second_valid),
    .item_last_round      (item_last_round),
    .item_last_item       (item_last_item),
    .block_valid          (block_valid),
    .block_ready          (block_ready),
    .block_hypothesis     (block_hypothesis),
    .block_floor          (block_floor),
    .block_rank1_position (block_rank1_position),
    .block_rank1_metric   (block_rank1_metric),
    .block_rank1_codes    (block_rank1_codes),
    .block_rank2_position (block_rank2_position),
    .block_rank2_metric   (block_rank2_metric),
    .block_rank2_codes    (block_rank2_codes),
    .search_handoff_done  (search_handoff_done)
  );

  csi_report u_report (
    .clk                  (clk),
    .test_enable          (scan_en),
    .rst_n                (rst_n),
    .reset                (reset),
    .report_header_valid  (report_header_valid),
    .report_header        (report_header),
    .block_valid          (block_valid),
    .block_ready          (block_ready),
    .block_hypothesis     (block_hypothesis),
    .block_floor          (block_floor),
    .saturated            (saturated),
    .block_rank1_position (block_rank1_position),
    .block_rank1_metric   (block_rank1_metric),
    .block_rank1_codes    (block_rank1_codes),
    .block_rank2_position (block_rank2_position),
    .block_rank2_metric   (block_rank2_metric),
    .block_rank2_codes    (block_rank2_codes),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready),
    .report_done          (report_done)
  );

  // PORT-CHANNEL MEMORIES
  // Channel beats are held while the engine is busy, so ingest writes and phase A reads never meet.
  csi_sram #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_pc0 (
    .clk        (clk),
    .test_enable (scan_en),
    .reset      (reset),
    .request_next (pc_write_even_next || pc0_read_next),
    .write      (pc_write_even),
    .address    (pc_write_even ? pc_write_address : pc0_address),
    .write_data (pc_write_data),
    .read_data  (pc0_read_data)
  );

  csi_sram #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_pc1 (
    .clk        (clk),
    .test_enable (scan_en),
    .reset      (reset),
    .request_next (pc_write_odd_next || pc1_read_next),
    .write      (pc_write_odd),
    .address    (pc_write_odd ? pc_write_address : pc1_address),
    .write_data (pc_write_data),
    .read_data  (pc1_read_data)
  );

  // BEAM-DOMAIN MEMORY
  csi_sram #(
    .DEPTH (64),
    .WIDTH (256)
  ) u_bd (
    .clk        (clk),
    .test_enable (scan_en),
    .reset      (reset),
    .request_next (bd_request_next),
    .write      (bd_write),
    .address    (bd_address),
    .write_data (bd_write_data),
    .read_data  (bd_read_data)
  );

  // DESCRIPTOR MEMORY
  csi_sram #(
    .DEPTH (128),
    .WIDTH (64)
  ) u_hd (
    .clk        (clk),
    .test_enable (scan_en),
    .reset      (reset),
    .request_next (hd_request_next),
    .write      (hd_write),
    .address    (hd_address),
    .write_data (hd_data),
    .read_data  (hd_read_data)
  );

  // FACTOR MEMORIES
  // The solver writes them in phases B and C, the sequencer reads them in phase D.
  logic         ld_write;
  logic [7:0]   ld_address;

  assign ld_write = phase_d ? 1'b0 : solver_ld_write;
  assign ld_address = phase_d ? sequencer_ld_address : solver_ld_address;

  csi_sram #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_ld0 (
    .clk        (clk),
    .test_enable (scan_en),
    .reset      (reset),
    .request_next (ld_request_next),
    .write      (ld_write),
    .address    (ld_address),
    .write_data (solver_ld_data[63:0]),
    .read_data  (ld_read_data[63:0])
  );

  csi_sram #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_ld1 (
    .clk        (clk),
    .test_enable (scan_en),
    .reset      (reset),
    .request_next (ld_request_next),
    .write      (ld_write),
    .address    (ld_address),
    .write_data (solver_ld_data[127:64]),
    .read_data  (ld_read_data[127:64])
  );

  csi_sram #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_ld2 (
    .clk        (clk),
    .test_enable (scan_en),
    .reset      (reset),
    .request_next (ld_request_next),
    .write      (ld_write),
    .address    (ld_address),
    .write_data (solver_ld_data[191:128]),
    .read_data  (ld_read_data[191:128])
  );

  csi_sram #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_ld3 (
    .clk        (clk),
    .test_enable (scan_en),
    .reset      (reset),
    .request_next (ld_request_next),
    .write      (ld_write),
    .address    (ld_address),
    .write_data (solver_ld_data[255:192]),
    .read_data  (ld_read_data[255:192])
  );

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;        // checks wait for the first reset
  logic ld_request_registered;    // as in the u_ld request registers

  always_ff @(posedge clk) reset_seen <= reset_seen || reset;

  always_ff @(posedge clk) ld_request_registered <= !reset && ld_request_next;

  solver_rows_counted: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !phase_d |-> ld_request_registered == solver_ld_request);
`endif

endmodule
