// Single-port SRAM wrapper with its read data registered beside the macro.
module csi_sram #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 128
) (
  input  logic                     clk,
  input  logic                     test_enable,  // scan_en
  input  logic                     reset,
  input  logic                     request_next, // read or write in the next cycle
  input  logic                     write,        // write, address and data in the request's cycle
  input  logic [$clog2(DEPTH)-1:0] address,
  input  logic [WIDTH-1:0]         write_data,
  output logic [WIDTH-1:0]         read_data     // two cycles after a read request
);

  logic [WIDTH-1:0] macro_data;
  logic             request;
  logic             read_pending;
  logic             macro_clk;
  logic             read_clk;

  // REQUEST REGISTER
  // The requester forms its request a cycle early, so that the macro's gate and ce_in come
  // straight from this register.
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= request_next;
    end
  end

  // MACRO CLOCK GATE
  // The macro's clock pin draws its energy on every edge, even with ce_in low, so its clock
  // is stopped outside the cycles of a request.
  csi_clock_gate u_gate_macro (
    .clk         (clk),
    .enable      (request),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // MACRO
  generate
    if (DEPTH == 256 && WIDTH == 128) begin : g_pc
      fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (request),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (macro_data)
      );
    end else if (DEPTH == 64 && WIDTH == 256) begin : g_bd
      fakeram7_64x256 u_macro (
        .clk     (macro_clk),
        .ce_in   (request),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (macro_data)
      );
    end else if (DEPTH == 128 && WIDTH == 64) begin : g_hd
      fakeram7_128x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (request),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (macro_data)
      );
    end else begin : g_ld
      fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (request),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (macro_data)
      );
    end
  endgenerate

  // READ CAPTURE
  // The capture register is enabled only after a read, so the macro's
  // undefined output after an idle cycle never reaches the logic.
  always_ff @(posedge clk) begin
    read_pending <= request & ~write;
  end

  // Loaded only in the cycle after a read.
  csi_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
