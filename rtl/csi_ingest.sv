// West stream input: beat decode, occasion state and descriptor writes.
module csi_ingest (
  input  logic         clk,
  input  logic         test_enable,          // scan_en
  input  logic         rst_n,
  input  logic         reset,

  // WEST STREAM
  input  logic [127:0] s_axis_tdata,
  input  logic [11:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // PORT CHANNEL WRITES
  output logic         pc_write_even_next,   // pc_write_even in the next cycle
  output logic         pc_write_odd_next,
  output logic         pc_write_even,
  output logic         pc_write_odd,
  output logic [7:0]   pc_address,
  output logic [127:0] pc_data,

  // DESCRIPTOR WRITES
  output logic         hd_write_request_next,   // hd_write_request in the next cycle
  output logic         hd_write_request,
  output logic [6:0]   hd_write_address,     // 64 x bank + word
  output logic [63:0]  hd_write_data,
  input  logic         hd_write_grant,

  // OCCASION
  input  logic         engine_busy,
  output logic         occasion_end,
  output logic [15:0]  occasion_number,
  output logic         order_error,
  output logic         early_header,
  output logic         no_config,
  output logic         active_bank,
  output logic         config_error,
  input  logic         config_error_clear,
  output logic         reserved_beat
);

  localparam logic [1:0] TYPE_CHANNEL = 2'd0;
  localparam logic [1:0] TYPE_CONFIG  = 2'd1;
  localparam logic [1:0] TYPE_HEADER  = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  // INPUT REGISTER AND SKID BUFFER
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [11:0]  beat_user;
  logic         beat_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [11:0]  skid_user;
  logic         skid_last;
  logic         take;
  logic         beat_done;
  logic         beat_free;
  logic         skid_next;
  logic         beat_valid_next;
  logic [11:0]  beat_user_next;
  logic         config_beat;        // a configuration beat in the beat register
  logic         config_beat_next;
  logic         config_stall_next;
  logic [1:0]   buffer_count_next;

  assign take      = s_axis_tvalid & s_axis_tready;
  assign beat_free = ~beat_valid | beat_done;
  assign skid_next = ~beat_free & (skid_valid | take);
  assign beat_valid_next = ~reset & (beat_free ? (skid_valid | take) : beat_valid);
  assign beat_user_next = skid_valid ? skid_user : s_axis_tuser;
  assign config_beat_next = beat_free ? (skid_valid | take) && beat_user_next[11:10] == TYPE_CONFIG : config_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      config_beat <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      skid_valid <= skid_next;
      config_beat <= config_beat_next;
    end
  end

  // s_axis_tready drops at the first edge that samples rst_n low. It is also low while the beat
  // register holds a configuration beat that the full write buffer cannot take. A beat taken
  // behind it would leave the beat register a cycle late, and an occasion's 512th beat would move
  // the schedule.
  assign config_stall_next = config_beat_next & (buffer_count_next == 2'd2);

  always_ff @(posedge clk) begin
    if (reset || !rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ~skid_next & ~config_stall_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_free) begin
      beat_data <= skid_valid ? skid_data : s_axis_tdata;
      beat_user <= beat_user_next;
      beat_last <= skid_valid ? skid_last : s_axis_tlast;
    end
    if (!skid_valid) begin
      skid_data <= s_axis_tdata;
      skid_user <= s_axis_tuser;
      skid_last <= s_axis_tlast;
    end
  end

  // UNIT CLOCK GATE
  // The occasion, packet and bank state move only with a beat in the input register, and the
  // pulses and buffer it leaves behind. The input register and skid buffer stay on the free clock.
  // The enable is registered from the next cycle's state, and rst_n stands in for the next
  // cycle's reset.
  logic       unit_clk;
  logic       unit_enable;
  logic       buffer_empty;
  logic       occasion_end_next;
  logic       config_error_next;

  always_ff @(posedge clk) begin
    unit_enable <= !rst_n || beat_valid_next || occasion_end_next || buffer_count_next != 2'd0 || config_error_next;
  end

  csi_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // BEAT DECODE
  // Channel beats and headers wait while the engine is busy, and also in the
  // cycle of occasion_end, before the sequencer has raised engine_busy.
  logic [1:0] beat_type;
  logic [3:0] beat_subband;
  logic [4:0] beat_port;
  logic       hold_stream;
  logic       buffer_room;
  logic       channel_done;
  logic       header_done;
  logic       config_done;

  assign beat_type    = beat_user[11:10];
  assign beat_subband = beat_user[3:0];
  assign beat_port    = beat_user[8:4];
  assign hold_stream  = engine_busy | occasion_end;

  always_comb begin
    case (beat_type)
      TYPE_CHANNEL: beat_done = beat_valid & ~reset & ~hold_stream;
      TYPE_HEADER:  beat_done = beat_valid & ~reset & ~hold_stream & buffer_empty;
      TYPE_CONFIG:  beat_done = beat_valid & ~reset & buffer_room;
      default:      beat_done = beat_valid & ~reset;
    endcase
  end

  assign channel_done = beat_done & (beat_type == TYPE_CHANNEL);
  assign header_done  = beat_done & (beat_type == TYPE_HEADER);
  assign config_done  = beat_done & (beat_type == TYPE_CONFIG);
  assign reserved_beat = beat_done & (beat_type == TYPE_RESERVED);

  // OCCASION
  logic        occasion_open;
  logic [8:0]  beat_count;
  logic        order_seen;
  logic [15:0] open_number;
  logic        in_order;
  logic        channel_write;
  logic        occasion_full;
  logic        pending;
  logic        bank_valid;

  assign channel_write = channel_done & occasion_open;
  assign in_order      = (beat_subband == beat_count[8:5]) && (beat_port == beat_count[4:0]);
  assign occasion_full = channel_write && (beat_count == 9'd511);

  // PORT-CHANNEL WRITE REGISTER
  // A channel beat is written a cycle after it leaves the beat register, so that its macro
  // request is known a cycle ahead.
  assign pc_write_even_next = channel_write & ~beat_subband[0];
  assign pc_write_odd_next  = channel_write & beat_subband[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      pc_write_even <= 1'b0;
      pc_write_odd  <= 1'b0;
    end else begin
      pc_write_even <= pc_write_even_next;
      pc_write_odd  <= pc_write_odd_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    pc_address <= {beat_subband[3:1], beat_port};
    pc_data    <= beat_data;
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      occasion_open <= 1'b0;
      beat_count    <= 9'd0;
      order_seen    <= 1'b0;
    end else if (header_done) begin
      occasion_open <= 1'b1;
      beat_count    <= 9'd0;
      order_seen    <= 1'b0;
    end else if (channel_write) begin
      beat_count <= beat_count + 9'd1;
      if (!in_order) begin
        order_seen <= 1'b1;
      end
      if (occasion_full) begin
        occasion_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (header_done) begin
      open_number <= beat_data[15:0];
    end
  end

  // OCCASION END
  // An early header ends the open occasion with the state from before its
  // own bank swap, then opens the next one.
  assign occasion_end_next = ~reset & (occasion_full | (header_done & occasion_open));

  always_ff @(posedge unit_clk) begin
    occasion_end <= occasion_end_next;
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      order_error  <= 1'b0;
      early_header <= 1'b0;
      no_config    <= 1'b0;
    end else begin
      if (occasion_full) begin
        order_error  <= order_seen | ~in_order;
        early_header <= 1'b0;
        no_config    <= ~bank_valid;
      end else if (header_done && occasion_open) begin
        order_error  <= order_seen;
        early_header <= 1'b1;
        no_config    <= ~bank_valid;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (occasion_full || (header_done && occasion_open)) begin
      occasion_number <= open_number;
    end
  end

  // CONFIGURATION PACKET
  logic       packet_open;
  logic [5:0] packet_beats;     // beats so far, 32 once past the 32nd
  logic [5:0] packet_index;
  logic       packet_short;
  logic       packet_bad_end;
  logic       packet_good_end;
  logic       buffer_push;

  assign packet_index    = packet_open ? packet_beats : 6'd0;
  assign packet_short    = packet_open & (channel_done | header_done);
  assign packet_good_end = config_done & beat_last & (packet_index == 6'd31);
  assign packet_bad_end  = config_done & beat_last & (packet_index != 6'd31);
  assign buffer_push     = config_done & ~packet_index[5];

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      packet_open  <= 1'b0;
      packet_beats <= 6'd0;
    end else if (config_done) begin
      packet_open  <= ~beat_last;
      packet_beats <= packet_index[5] ? 6'd32 : packet_index + 6'd1;
    end else if (packet_short) begin
      packet_open <= 1'b0;
    end
  end

  assign config_error_next = ~reset & ((config_error & ~config_error_clear) | packet_bad_end | packet_short);

  always_ff @(posedge unit_clk) begin
    config_error <= config_error_next;
  end

  // BANKS
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      pending     <= 1'b0;
      bank_valid  <= 1'b0;
      active_bank <= 1'b0;
    end else if (header_done && pending) begin
      pending     <= 1'b0;
      bank_valid  <= 1'b1;
      active_bank <= ~active_bank;
    end else if (packet_good_end) begin
      pending <= 1'b1;
    end else if (config_done && !packet_open) begin
      pending <= 1'b0;
    end
  end

  // CONFIGURATION WRITE BUFFER
  // Two beats of two words each, written to the shadow bank as the
  // sequencer grants the descriptor port.
  logic [1:0]   buffer_count;
  logic         buffer_write_slot;
  logic         buffer_read_slot;
  logic         buffer_half;
  logic         buffer_pop;
  logic [127:0] buffer_data [2];
  logic [5:0]   buffer_row [2];   // bank and beat index
  logic         buffer_clk;

  assign buffer_empty     = buffer_count == 2'd0;
  assign buffer_room      = buffer_count != 2'd2;
  assign buffer_count_next = reset ? 2'd0 : buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
  assign hd_write_request = ~buffer_empty & ~reset;
  assign hd_write_request_next = (buffer_count_next != 2'd0) & rst_n;
  assign hd_write_address = {buffer_row[buffer_read_slot], buffer_half};
  assign hd_write_data    = buffer_half ? buffer_data[buffer_read_slot][127:64] : buffer_data[buffer_read_slot][63:0];
  assign buffer_pop       = hd_write_request & hd_write_grant & buffer_half;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      buffer_count      <= 2'd0;
      buffer_write_slot <= 1'b0;
      buffer_read_slot  <= 1'b0;
      buffer_half       <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      if (buffer_push) begin
        buffer_write_slot <= ~buffer_write_slot;
      end
      if (hd_write_request && hd_write_grant) begin
        buffer_half <= ~buffer_half;
        if (buffer_half) begin
          buffer_read_slot <= ~buffer_read_slot;
        end
      end
    end
  end

  // Open while a configuration beat waits in the beat register, which covers every push
  csi_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (config_beat),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (buffer_push) begin
      buffer_data[buffer_write_slot] <= beat_data;
      buffer_row[buffer_write_slot]  <= {~active_bank, packet_index[4:0]};
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;  // checks wait for the first reset

  always_ff @(posedge clk) reset_seen <= reset_seen || reset;

  end_when_idle: assert property (@(posedge clk) disable iff (reset || !reset_seen) occasion_end |-> !engine_busy);
`endif

endmodule
