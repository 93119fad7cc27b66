// Descriptor reads on the u_hd port, coefficient expansion requests and the coefficient store.
module csi_sequencer_fetch (
  input  logic          clk,
  input  logic          test_enable,          // scan_en
  input  logic          reset,

  // REQUESTS FROM THE SEQUENCER
  input  logic          active_bank,
  input  logic          fetch_parameters,     // words 0 and 1
  input  logic          fetch_cousers,        // co-user precoders of fetch_hypothesis into columns 0 to 2
  input  logic          fetch_list,           // candidate list of fetch_hypothesis
  input  logic          fetch_candidate,      // codebook entries of one item into columns 2 x set and 2 x set + 1
  input  logic [2:0]    fetch_hypothesis,
  input  logic [1:0]    couser_count,
  input  logic          candidate_rank2,
  input  logic [2:0]    candidate_index,      // rank-2 candidate, or rank-1 pair
  input  logic          candidate_second,     // the rank-1 pair has a second candidate
  input  logic          candidate_set,

  // DESCRIPTOR FIELDS
  output logic          parameters_valid,     // pulse with word 0 on parameter_word, a register
  output logic [63:0]   parameter_word,       // bypassed in the pulse cycle, then held
  output logic [31:0]   noise,

  // COEFFICIENT STORE
  input  logic [1:0]    read_column,
  input  logic [2:0]    read_beam_port,
  output logic [19:0]   read_coefficient,

  // DESCRIPTOR MEMORY PORT
  output logic          hd_request_next,      // read or write in the next cycle
  output logic          hd_write,
  output logic [6:0]    hd_address,
  output logic [63:0]   hd_write_data,
  input  logic [63:0]   hd_read_data,
  input  logic          buffer_request_next,
  input  logic          buffer_request,       // ingest write buffer
  input  logic [6:0]    buffer_address,
  input  logic [63:0]   buffer_data,
  output logic          buffer_grant,

  // EXPANSION
  output logic          expand_request,       // a register
  output logic          expand_rank2,
  output logic [63:0]   expand_word,
  input  logic          expand_done,
  input  logic [159:0]  expand_coefficients
);

  // READ TAGS
  localparam logic [2:0] TAG_NONE = 3'd0;
  localparam logic [2:0] TAG_PARAMETERS = 3'd1;
  localparam logic [2:0] TAG_NOISE = 3'd2;
  localparam logic [2:0] TAG_LIST = 3'd3;
  localparam logic [2:0] TAG_EXPAND = 3'd4;

  // READ JOB
  // A job is up to three reads on consecutive cycles. The sequencer spaces its requests so that a
  // job never overlaps the previous one.
  logic [1:0]   job_remaining;
  logic [1:0]   job_remaining_next;
  logic [5:0]   job_word [3];
  logic [2:0]   job_tag [3];
  logic [1:0]   job_column [3];
  logic         job_rank2;
  logic [1:0]   job_next;
  logic [47:0]  candidate_list;
  logic [2:0]   entry_first;
  logic [2:0]   entry_second;
  logic [2:0]   entry_rank2;

  assign entry_first = candidate_list[6*candidate_index[1:0] +: 3];
  assign entry_second = candidate_list[6*candidate_index[1:0] + 3 +: 3];
  assign entry_rank2 = candidate_list[24 + 3*candidate_index +: 3];

  always_comb begin
    if (reset) begin
      job_remaining_next = '0;
    end else if (fetch_parameters) begin
      job_remaining_next = 2'd2;
    end else if (fetch_cousers) begin
      job_remaining_next = couser_count;
    end else if (fetch_list) begin
      job_remaining_next = 2'd1;
    end else if (fetch_candidate) begin
      job_remaining_next = (candidate_rank2 || candidate_second) ? 2'd2 : 2'd1;
    end else if (job_remaining != 2'd0) begin
      job_remaining_next = job_remaining - 2'd1;
    end else begin
      job_remaining_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    job_remaining <= job_remaining_next;
  end

  always_ff @(posedge clk) begin
    if (fetch_parameters) begin
      job_word[0] <= 6'd0;
      job_word[1] <= 6'd1;
      job_tag[0] <= TAG_PARAMETERS;
      job_tag[1] <= TAG_NOISE;
      job_next <= 2'd0;
    end else if (fetch_cousers) begin
      for (int k = 0; k < 3; k++) begin
        job_word[k] <= 6'd2 + 6'd3 * 6'(fetch_hypothesis) + 6'(k);
        job_tag[k] <= TAG_EXPAND;
        job_column[k] <= 2'(k);
      end
      job_rank2 <= 1'b0;
      job_next <= 2'd0;
    end else if (fetch_list) begin
      job_word[0] <= 6'd26 + 6'(fetch_hypothesis);
      job_tag[0] <= TAG_LIST;
      job_next <= 2'd0;
    end else if (fetch_candidate) begin
      if (candidate_rank2) begin
        job_word[0] <= 6'd42 + {2'b00, entry_rank2, 1'b0};
        job_word[1] <= 6'd43 + {2'b00, entry_rank2, 1'b0};
      end else begin
        job_word[0] <= 6'd34 + 6'(entry_first);
        job_word[1] <= 6'd34 + 6'(entry_second);
      end
      job_tag[0] <= TAG_EXPAND;
      job_tag[1] <= TAG_EXPAND;
      job_column[0] <= {candidate_set, 1'b0};
      job_column[1] <= {candidate_set, 1'b1};
      job_rank2 <= candidate_rank2;
      job_next <= 2'd0;
    end else if (job_remaining != 2'd0) begin
      job_next <= job_next + 2'd1;
    end
  end

  // PORT
  // The ingest write buffer gets every cycle without a read. The request is formed from both
  // sides' next state, a cycle ahead of the macro.
  logic         read_active;
  logic [2:0]   read_tag;
  logic [1:0]   tag_column [2];
  logic         tag_rank2 [2];
  logic         noise_valid;
  logic         list_valid;
  logic         descriptor_load;

  assign read_active = job_remaining != 2'd0;
  assign buffer_grant = !read_active;
  assign hd_request_next = job_remaining_next != 2'd0 || buffer_request_next;
  assign hd_write = !read_active;
  assign hd_address = read_active ? {active_bank, job_word[job_next]} : buffer_address;
  assign hd_write_data = buffer_data;

  // READ TAGS
  // The second stage is decoded into one flag per use, so that the gates below take registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_tag <= TAG_NONE;
      parameters_valid <= 1'b0;
      noise_valid <= 1'b0;
      list_valid <= 1'b0;
      descriptor_load <= 1'b0;
      expand_request <= 1'b0;
    end else begin
      read_tag <= read_active ? job_tag[job_next] : TAG_NONE;
      parameters_valid <= read_tag == TAG_PARAMETERS;
      noise_valid <= read_tag == TAG_NOISE;
      list_valid <= read_tag == TAG_LIST;
      descriptor_load <= read_tag == TAG_PARAMETERS || read_tag == TAG_NOISE || read_tag == TAG_LIST;
      expand_request <= read_tag == TAG_EXPAND;
    end
  end

  always_ff @(posedge clk) begin
    tag_column[0] <= job_column[job_next];
    tag_column[1] <= tag_column[0];
    tag_rank2[0] <= job_rank2;
    tag_rank2[1] <= tag_rank2[0];
  end

  // DESCRIPTOR FIELDS
  logic [63:0]  parameter_held;
  logic         descriptor_clk;

  assign parameter_word = parameters_valid ? hd_read_data : parameter_held;

  // Loaded a few times per occasion
  csi_clock_gate u_gate_descriptor (
    .clk         (clk),
    .enable      (descriptor_load),
    .test_enable (test_enable),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (parameters_valid) begin
      parameter_held <= hd_read_data;
    end
    if (noise_valid) begin
      noise <= hd_read_data[31:0];
    end
    if (list_valid) begin
      candidate_list <= hd_read_data[47:0];
    end
  end

  // EXPANSION
  // Columns of expansions in flight wait in a short queue, since done follows the requests in order.
  logic [1:0]   pending_column [4];
  logic [1:0]   pending_write;
  logic [1:0]   pending_read;

  assign expand_rank2 = tag_rank2[1];
  assign expand_word = hd_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_write <= '0;
      pending_read <= '0;
    end else begin
      if (expand_request) begin
        pending_write <= pending_write + 2'd1;
      end
      if (expand_done) begin
        pending_read <= pending_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (expand_request) begin
      pending_column[pending_write] <= tag_column[1];
    end
  end

  // COEFFICIENT STORE
  // A rank-1 pair without a second candidate reads zeros from its second column.
  logic [159:0] store [4];
  logic         column_zero [4];
  logic         store_clk;

  // Loaded once per expansion
  csi_clock_gate u_gate_store (
    .clk         (clk),
    .enable      (expand_done),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (expand_done) begin
      store[pending_column[pending_read]] <= expand_coefficients;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_candidate) begin
      column_zero[{candidate_set, 1'b1}] <= !candidate_rank2 && !candidate_second;
      column_zero[{candidate_set, 1'b0}] <= 1'b0;
    end else if (fetch_cousers) begin
      column_zero[0] <= 1'b0;
      column_zero[1] <= 1'b0;
      column_zero[2] <= 1'b0;
    end
  end

  assign read_coefficient = column_zero[read_column] ? 20'd0 : store[read_column][20*read_beam_port +: 20];

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;  // checks wait for the first reset

  always_ff @(posedge clk) reset_seen <= reset_seen || reset;

  logic hd_request_registered;  // the macro's request register

  always_ff @(posedge clk) hd_request_registered <= !reset && hd_request_next;

  job_free: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    (fetch_parameters || fetch_cousers || fetch_list || fetch_candidate) |-> job_remaining == 2'd0);
  hd_request_ahead: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    hd_request_registered == (read_active || buffer_request));
  expand_in_order: assert property (@(posedge clk) disable iff (reset || !reset_seen) expand_done |-> pending_read != pending_write);
`endif

endmodule
