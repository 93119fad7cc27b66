// Report packet assembly and the east stream output stage.
module csi_report (
  input  logic              clk,
  input  logic              test_enable,       // scan_en
  input  logic              rst_n,
  input  logic              reset,

  // HEADER FROM THE SEQUENCER
  input  logic              report_header_valid,
  input  logic [63:0]       report_header,

  // RESULTS FROM THE SEARCH
  input  logic              block_valid,       // the block is offered in the next cycle
  output logic              block_ready,
  input  logic [2:0]        block_hypothesis,
  input  logic              block_floor,
  input  logic [7:0]        saturated,         // per hypothesis, from the solver
  input  logic [2:0]        block_rank1_position,
  input  logic [13:0]       block_rank1_metric,
  input  logic [16*9-1:0]   block_rank1_codes,
  input  logic [2:0]        block_rank2_position,
  input  logic [13:0]       block_rank2_metric,
  input  logic [32*9-1:0]   block_rank2_codes,

  // EAST STREAM
  output logic [63:0]       m_axis_tdata,
  output logic              m_axis_tlast,
  output logic              m_axis_tvalid,
  input  logic              m_axis_tready,

  output logic              report_done
);

  localparam logic [3:0] RANK1_HEADER = 4'd0;
  localparam logic [3:0] RANK1_LAST   = 4'd4;
  localparam logic [3:0] RANK2_HEADER = 4'd5;
  localparam logic [3:0] RANK2_LAST   = 4'd13;

  // REPORT HEADER
  // report_header_valid is a sequencer register, so it enables the header gate itself.
  logic        header_pending;
  logic        header_pending_next;
  logic [63:0] header_beat;
  logic        rank1_present;
  logic        rank2_present;
  logic [2:0]  last_hypothesis;
  logic        blocks_open;      // header sent, blocks to follow
  logic        blocks_open_next;
  logic        block_held;
  logic        block_held_next;
  logic        block_take;
  logic        block_take_next;
  logic        header_clk;
  logic        unit_clk;
  logic        unit_open;

  csi_clock_gate u_gate_header (
    .clk         (clk),
    .enable      (report_header_valid),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (report_header_valid) begin
      header_beat     <= report_header;
      rank1_present   <= report_header[24:21] != 4'd0;
      rank2_present   <= report_header[28:25] != 4'd0;
      last_hypothesis <= report_header[18:16];
    end
  end

  // BLOCK BUFFER
  logic [3:0]       beat_index;
  logic [2:0]       held_hypothesis;
  logic             held_floor;
  logic             held_saturated;
  logic [2:0]       held_rank1_position;
  logic [13:0]      held_rank1_metric;
  logic [15:0][8:0] held_rank1_code;
  logic [2:0]       held_rank2_position;
  logic [13:0]      held_rank2_metric;
  logic [31:0][8:0] held_rank2_code;
  logic             block_clk;

  assign block_ready = blocks_open & ~block_held;

  // Loaded once per block
  csi_clock_gate u_gate_block (
    .clk         (clk),
    .enable      (block_take),
    .test_enable (test_enable),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (block_take) begin
      held_hypothesis     <= block_hypothesis;
      held_floor          <= block_floor;
      held_saturated      <= saturated[block_hypothesis];
      held_rank1_position <= block_rank1_position;
      held_rank1_metric   <= block_rank1_metric;
      held_rank1_code     <= block_rank1_codes;
      held_rank2_position <= block_rank2_position;
      held_rank2_metric   <= block_rank2_metric;
      held_rank2_code     <= block_rank2_codes;
    end
  end

  // BEAT FORMAT
  logic [63:0] block_beat;
  logic [1:0]  rank1_beat;
  logic [2:0]  rank2_beat;
  logic [8:0]  beat_code [4];

  assign rank1_beat = 2'(beat_index - 4'd1);
  assign rank2_beat = 3'(beat_index - 4'd6);

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      if (beat_index <= RANK1_LAST) begin
        beat_code[n] = held_rank1_code[{rank1_beat, 2'(n)}];
      end else begin
        beat_code[n] = held_rank2_code[{rank2_beat, 2'(n)}];
      end
    end
  end

  always_comb begin
    case (beat_index)
      RANK1_HEADER: block_beat = {41'd0, held_saturated, held_floor, held_rank1_metric, held_rank1_position, 1'b0, held_hypothesis};
      RANK2_HEADER: block_beat = {41'd0, held_saturated, held_floor, held_rank2_metric, held_rank2_position, 1'b1, held_hypothesis};
      default:      block_beat = {7'd0, beat_code[3], 7'd0, beat_code[2], 7'd0, beat_code[1], 7'd0, beat_code[0]};
    endcase
  end

  // BEAT SOURCE
  logic        source_ready;
  logic        source_valid;
  logic [63:0] source_data;
  logic        source_last;
  logic        push;
  logic        block_final;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;

  assign block_final  = (beat_index == RANK2_LAST) || (beat_index == RANK1_LAST && !rank2_present);
  assign source_ready = ~skid_valid;
  assign source_valid = header_pending | block_held;
  assign source_data  = header_pending ? header_beat : block_beat;
  assign source_last  = header_pending ? header_beat[32] : (block_final && held_hypothesis == last_hypothesis);
  assign push         = source_valid & source_ready;

  // PACKET STATE
  // The next state is formed here, so that the gate enables below can be registered from it.
  always_comb begin
    header_pending_next = header_pending;
    blocks_open_next    = blocks_open;
    block_held_next     = block_held;
    if (report_header_valid) begin
      header_pending_next = 1'b1;
    end else if (push && header_pending) begin
      header_pending_next = 1'b0;
      blocks_open_next    = ~header_beat[32];
    end
    if (block_take) begin
      block_held_next = 1'b1;
    end else if (push && !header_pending && block_final) begin
      block_held_next = 1'b0;
      if (held_hypothesis == last_hypothesis) begin
        blocks_open_next = 1'b0;
      end
    end
    if (reset) begin
      header_pending_next = 1'b0;
      blocks_open_next    = 1'b0;
      block_held_next     = 1'b0;
    end
  end

  assign block_take_next = block_valid && blocks_open_next && !block_held_next;

  // The header flag moves on report_header_valid, which is not known a cycle ahead, so it stays
  // on the free clock. block_take is the registered hand-off.
  always_ff @(posedge clk) begin
    header_pending <= header_pending_next;
    block_take     <= block_take_next;
  end

  // UNIT CLOCK GATE
  // The packet state moves only with a pending header, a held block or a block hand-off. The
  // output stage stays on the free clock to take m_axis_tready in any cycle. Reset sets the
  // enable, so the gate is open from the second cycle of a reset.
  always_ff @(posedge clk) begin
    unit_open <= reset || header_pending_next || block_held_next || block_take_next;
  end

  csi_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (unit_open),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    blocks_open <= blocks_open_next;
    block_held  <= block_held_next;
    if (reset) begin
      beat_index <= RANK1_HEADER;
    end else if (block_take) begin
      beat_index <= rank1_present ? RANK1_HEADER : RANK2_HEADER;
    end else if (push && !header_pending) begin
      beat_index <= beat_index + 4'd1;
    end
  end

  // OUTPUT STAGE
  // The source moves only on the registered skid state, so nothing depends
  // on m_axis_tready within a cycle. rst_n clears the valid bits directly,
  // which drops m_axis_tvalid right after the first edge of a reset.
  logic output_free;

  assign output_free = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (reset || !rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast  <= skid_last;
        skid_valid    <= 1'b0;
      end else begin
        m_axis_tvalid <= push;
        m_axis_tlast  <= push & source_last;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      m_axis_tdata <= skid_valid ? skid_data : source_data;
    end
    if (!skid_valid) begin
      skid_data <= source_data;
      skid_last <= source_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      report_done <= 1'b0;
    end else begin
      report_done <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;  // checks wait for the first reset

  always_ff @(posedge clk) reset_seen <= reset_seen || reset;

  header_when_idle: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    report_header_valid |-> !header_pending && !blocks_open && !block_held);
`endif

endmodule
