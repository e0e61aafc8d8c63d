// Horizontal lifting unit testbench

module hlift_unit_tb;

  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 65536;

  // Count latency from the line that carries pair i+2, or the last pair of the pass
  localparam int MINIMUM_LATENCY = 13;
  localparam int LATENCY_LIMIT = 15;

  localparam int FLUSH_CYCLES = 40;
  localparam int REPORT_LIMIT = 20;
  localparam logic [23:0] NO_RELEASE = 24'hFFFFFF;

  logic        clk;
  logic        rst_n;
  logic        pair_valid;
  logic [15:0] pair_even;
  logic [15:0] pair_odd;
  logic [6:0]  pair_index;
  logic        pair_final;
  logic [29:0] pair_tag;
  logic        sample_valid;
  logic [15:0] sample_low;
  logic [15:0] sample_high;
  logic [6:0]  sample_column;
  logic [29:0] sample_tag;

  logic [71:0]  stimulus [STIMULUS_DEPTH];
  logic [103:0] expected [EXPECTED_DEPTH];
  logic [31:0]  counts [2];

  real    period_ns;
  string  vectors;
  int     stimulus_count;
  int     expected_count;
  int     pointer;
  int     segment;
  int     checked;
  int     mismatches;
  int     late;
  int     extra;
  int     cut;
  int     reset_leaks;
  int     latency_minimum;
  int     latency_maximum;
  int     late_reported;
  logic   in_reset;

  hlift dut (
    .clk(clk),
    .rst_n(rst_n),
    .pair_valid(pair_valid),
    .pair_even(pair_even),
    .pair_odd(pair_odd),
    .pair_index(pair_index),
    .pair_final(pair_final),
    .pair_tag(pair_tag),
    .sample_valid(sample_valid),
    .sample_low(sample_low),
    .sample_high(sample_high),
    .sample_column(sample_column),
    .sample_tag(sample_tag)
  );

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.407;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Watchdog
  initial begin
    #(period_ns * (STIMULUS_DEPTH + 1000));
    $display("BENCH FAIL watchdog expired");
    $finish;
  end

  // Compare one output slot with the next expected one
  task automatic check_output(input int cycle);
    logic [103:0] entry;
    logic [7:0]   entry_segment;
    logic [23:0]  entry_release;
    logic [6:0]   entry_column;
    logic [29:0]  entry_tag;
    logic [15:0]  entry_low;
    logic [15:0]  entry_high;
    int           latency;

    if (pointer >= expected_count) begin
      extra++;
      if (extra <= REPORT_LIMIT) begin
        $display("ERROR cycle %0d: output beyond the expected %0d slots", cycle, expected_count);
      end
      return;
    end

    entry = expected[pointer];
    entry_segment = entry[103:96];
    entry_release = entry[95:72];
    entry_column = entry[70:64];
    entry_tag = entry[61:32];
    entry_low = entry[31:16];
    entry_high = entry[15:0];
    latency = cycle - int'(entry_release);
    checked++;

    if (entry_segment != 8'(segment) || sample_column != entry_column || sample_tag != entry_tag
        || sample_low != entry_low || sample_high != entry_high) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT) begin
        $display("ERROR cycle %0d slot %0d: column %0d tag %08h low %04h high %04h, expected column %0d tag %08h low %04h high %04h (segment %0d of %0d)",
                 cycle, pointer, sample_column, sample_tag, sample_low, sample_high,
                 entry_column, entry_tag, entry_low, entry_high, entry_segment, segment);
      end
    end else if (entry_release == NO_RELEASE || latency < MINIMUM_LATENCY || latency > LATENCY_LIMIT) begin
      late++;
      if (late <= REPORT_LIMIT) begin
        $display("ERROR cycle %0d slot %0d: latency %0d outside %0d to %0d", cycle, pointer, latency,
                 MINIMUM_LATENCY, LATENCY_LIMIT);
      end
    end

    if (entry_release != NO_RELEASE) begin
      if (latency < latency_minimum) begin
        latency_minimum = latency;
      end
      if (latency > latency_maximum) begin
        latency_maximum = latency;
      end
    end
    pointer++;
  endtask

  // Report an expected slot that has not appeared in time
  task automatic check_overdue(input int cycle);
    logic [103:0] entry;

    if (pointer >= expected_count || pointer == late_reported) begin
      return;
    end
    entry = expected[pointer];
    if (entry[103:96] == 8'(segment) && entry[95:72] != NO_RELEASE && cycle > int'(entry[95:72]) + LATENCY_LIMIT) begin
      late++;
      late_reported = pointer;
      if (late <= REPORT_LIMIT) begin
        $display("ERROR cycle %0d slot %0d: no output by latency %0d", cycle, pointer, LATENCY_LIMIT);
      end
    end
  endtask

  // Drive one input line
  task automatic drive_line(input logic [71:0] line);
    if (line[71] && !in_reset) begin

      // Drop the slots that a reset cuts off
      while (pointer < expected_count && expected[pointer][103:96] == 8'(segment)) begin
        pointer++;
        cut++;
      end
      segment++;
    end
    in_reset = line[71];
    rst_n = ~line[71];
    pair_valid = line[70];
    pair_final = line[69];
    pair_index = line[68:62];
    pair_tag = line[61:32];
    pair_even = line[31:16];
    pair_odd = line[15:0];
  endtask

  // Main sequence
  initial begin
    int total_cycles;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/hlift_unit/lengths";
    end
    $readmemh({vectors, ".count.hex"}, counts);
    stimulus_count = int'(counts[0]);
    expected_count = int'(counts[1]);
    if (stimulus_count > STIMULUS_DEPTH || expected_count > EXPECTED_DEPTH) begin
      $display("BENCH FAIL vectors %s exceed the bench's arrays", vectors);
      $finish;
    end
    $readmemh({vectors, ".stimulus.hex"}, stimulus, 0, stimulus_count - 1);
    $readmemh({vectors, ".expected.hex"}, expected, 0, expected_count - 1);
    $display("hlift_unit_tb: %s, %0d cycles, %0d output slots", vectors, stimulus_count, expected_count);

    pointer = 0;
    segment = 0;
    checked = 0;
    mismatches = 0;
    late = 0;
    extra = 0;
    cut = 0;
    reset_leaks = 0;
    latency_minimum = 1 << 30;
    latency_maximum = 0;
    late_reported = -1;
    in_reset = 1'b0;
    rst_n = 1'b0;
    pair_valid = 1'b0;
    pair_final = 1'b0;
    pair_index = '0;
    pair_tag = '0;
    pair_even = '0;
    pair_odd = '0;

    total_cycles = stimulus_count + FLUSH_CYCLES;
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);

      // Check the outputs of the last clock edge
      if (cycle > 0) begin
        if (in_reset) begin
          if (sample_valid !== 1'b0) begin
            reset_leaks++;
            $display("ERROR cycle %0d: sample_valid is %b in reset", cycle, sample_valid);
          end
        end else if (sample_valid === 1'b1) begin
          check_output(cycle);
        end else if (sample_valid !== 1'b0) begin
          mismatches++;
          $display("ERROR cycle %0d: sample_valid is %b", cycle, sample_valid);
        end
        check_overdue(cycle);
      end

      // Apply the next line, then idle
      if (cycle < stimulus_count) begin
        drive_line(stimulus[cycle]);
      end else begin
        drive_line({2'b00, 70'd0});
      end

      if (cycle % 2000 == 1999) begin
        $display("cycle %0d: %0d slots checked, %0d errors", cycle + 1, checked, mismatches + late + extra);
      end
    end

    $display("slots checked %0d, matched %0d, mismatched %0d, late %0d, extra %0d, missing %0d, cut by reset %0d, valid in reset %0d",
             checked, checked - mismatches - late, mismatches, late, extra, expected_count - pointer, cut, reset_leaks);
    $display("latency from the releasing pair %0d to %0d cycles", latency_minimum, latency_maximum);
    if (checked > 0 && mismatches == 0 && late == 0 && extra == 0 && reset_leaks == 0 && pointer == expected_count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
