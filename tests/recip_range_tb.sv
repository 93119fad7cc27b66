// The shared reciprocal over a list of values, each result compared with the model's.
module recip_range_tb;

  localparam int MAX_CASES = 1 << 17;
  localparam int LATENCY = 4;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        request = 1'b0;
  logic [31:0] value = '0;
  logic        response_valid;
  logic [15:0] mantissa;
  logic [5:0]  exponent;

  csi_recip dut (
    .clk            (clk),
    .reset          (reset),
    .request        (request),
    .value          (value),
    .response_valid (response_valid),
    .mantissa       (mantissa),
    .exponent       (exponent)
  );

  always #0.5 clk = ~clk;

  // CASES
  // One line per value: the value, then the model's rm and p, as 32, 16 and 16 bits of hex. A line
  // of all ones, which no case can be, marks the end, because an unread entry reads as zero in a
  // two-state simulator.
  logic [63:0] cases [MAX_CASES];
  int          case_count;

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
  endtask

  initial begin
    string file_name;
    int    issued;
    int    checked;
    int    cycles;

    if (!$value$plusargs("cases=%s", file_name)) begin
      fail("no +cases=FILE");
    end
    $readmemh(file_name, cases);
    case_count = 0;
    while (case_count < MAX_CASES && cases[case_count] !== '1) begin
      case_count++;
    end
    if (case_count == 0) begin
      fail($sformatf("no cases in %s", file_name));
    end
    if (case_count == MAX_CASES) begin
      fail($sformatf("no end line in %s", file_name));
    end

    // RESET
    repeat (2) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    // ONE REQUEST PER CYCLE
    // Each answer is checked in the second half of the cycle after the edge that registers it.
    issued = 0;
    checked = 0;
    cycles = 0;
    while (checked < case_count) begin
      if (issued < case_count) begin
        request = 1'b1;
        value = cases[issued][63:32];
        issued++;
      end else begin
        request = 1'b0;
        value = 'x;
      end
      @(posedge clk);
      @(negedge clk);
      cycles++;
      if (response_valid) begin
        if (mantissa !== cases[checked][31:16] || 16'(exponent) !== cases[checked][15:0]) begin
          fail($sformatf("value %h gives rm %0d and p %0d, the model %0d and %0d", cases[checked][63:32],
                         mantissa, exponent, cases[checked][31:16], cases[checked][15:0]));
        end
        checked++;
      end
      if (cycles > case_count + 4 * LATENCY) begin
        fail($sformatf("%0d answers for %0d requests after %0d cycles", checked, case_count, cycles));
      end
    end

    $display("FIGURE cases %0d", checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
