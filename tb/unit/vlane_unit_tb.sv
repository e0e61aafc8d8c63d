// Vertical lane unit testbench

`timescale 1ns / 1ps

module vlane_unit_tb;

  localparam int MAX_WORDS = 131072;
  localparam int DRAIN_CYCLES = 40;
  localparam int RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 2 * MAX_WORDS + 1000;

  logic        clk;
  logic        rst_n;
  logic        sample_valid;
  logic [15:0] sample_data;
  logic [6:0]  sample_column;
  logic [29:0] sample_tag;
  logic [1:0]  scan_out;
  logic        coef_valid;
  logic        coef_high_valid;
  logic [15:0] coef_low;
  logic [15:0] coef_high;
  logic [2:0]  coef_level;
  logic [6:0]  coef_column;
  logic [7:0]  coef_row;
  logic [1:0]  coef_bank;
  logic        coef_last_low;
  logic        coef_last_high;

  logic [55:0] drive_words [0:MAX_WORDS];
  logic [55:0] expect_words [0:MAX_WORDS];
  int          drive_count;
  int          expect_count;
  int          expect_index;
  int          checked;
  int          failures;
  int          dropped;
  bit          checking;
  real         period_ns;
  string       vectors;
  string       after_reset;
  int          reset_cycle;
  int          cycles;
  logic [53:0] held_fields;
  bit          held_known;

  vlane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_column(sample_column),
    .sample_tag(sample_tag),
    .coef_valid(coef_valid),
    .coef_high_valid(coef_high_valid),
    .coef_low(coef_low),
    .coef_high(coef_high),
    .coef_level(coef_level),
    .coef_column(coef_column),
    .coef_row(coef_row),
    .coef_bank(coef_bank),
    .coef_last_low(coef_last_low),
    .coef_last_high(coef_last_high)
  );

  // Clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.407;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    cycles++;
    if (cycles > WATCHDOG_CYCLES) begin
      $display("vlane_unit_tb: watchdog expired after %0d cycles", cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Load one vector set; the first word of each file is its count
  task automatic load(input string prefix);
    $readmemh({prefix, "_drive.hex"}, drive_words);
    $readmemh({prefix, "_expect.hex"}, expect_words);
    drive_count = int'(drive_words[0]);
    expect_count = int'(expect_words[0]);
    expect_index = 0;
    if (drive_count == 0 || drive_count > MAX_WORDS || expect_count > MAX_WORDS) begin
      $display("vlane_unit_tb: cannot read vectors %s", prefix);
      $display("BENCH FAIL");
      $finish;
    end
    $display("vlane_unit_tb: %s, %0d cycles, %0d coefficient words", prefix, drive_count, expect_count);
  endtask

  task automatic drive_idle();
    sample_valid = 1'b0;
    sample_data = '0;
    sample_column = '0;
    sample_tag = '0;
  endtask

  task automatic drive_word(input logic [55:0] word);
    sample_valid = word[53];
    sample_data = word[52:37];
    sample_column = word[36:30];
    sample_tag = word[29:0];
  endtask

  // Compare every coefficient with the next expected word, in order
  always @(negedge clk) begin
    logic [53:0] fields;
    if (rst_n && (^{coef_valid, coef_high_valid, coef_level, coef_column, coef_row, coef_bank,
                    coef_last_low, coef_last_high, scan_out}) === 1'bx) begin
      $display("vlane_unit_tb: unknown control output");
      failures++;
    end
    if (coef_high_valid && !coef_valid) begin
      $display("vlane_unit_tb: coef_high_valid without coef_valid");
      failures++;
    end
    if (!rst_n && coef_valid) begin
      $display("vlane_unit_tb: coef_valid in reset");
      failures++;
    end
    if (checking && coef_valid) begin
      check_coefficient();
    end

    // Check that the other fields hold between coefficients
    fields = {coef_low, coef_high, coef_level, coef_column, coef_row, coef_bank, coef_last_low, coef_last_high};
    if (rst_n && held_known && !coef_valid && fields !== held_fields) begin
      failures++;
      if (failures <= 20) begin
        $display("vlane_unit_tb: coefficient fields changed without coef_valid: %h to %h", held_fields, fields);
      end
    end
    held_fields = fields;
    held_known = rst_n;
  end

  task automatic check_coefficient();
    logic [55:0] word;
    bit          high_expected;
    bit          match;
    if (expect_index >= expect_count) begin
      $display("vlane_unit_tb: extra coefficient level %0d column %0d row %0d", coef_level, coef_column, coef_row);
      failures++;
      return;
    end
    expect_index++;
    word = expect_words[expect_index];
    high_expected = word[54];
    match = coef_high_valid == high_expected
      && coef_last_low == word[53]
      && coef_last_high == word[52]
      && coef_level == word[51:49]
      && coef_column == word[48:42]
      && coef_row == word[41:34]
      && coef_bank == word[33:32]
      && coef_low == word[31:16]
      && (!high_expected || coef_high == word[15:0]);
    checked++;
    if (!match) begin
      failures++;
      if (failures <= 20) begin
        $display("vlane_unit_tb: mismatch %0d: got high %0b last %0b%0b level %0d column %0d row %0d bank %0d L %0d H %0d",
                 expect_index, coef_high_valid, coef_last_low, coef_last_high, coef_level, coef_column, coef_row,
                 coef_bank, $signed(coef_low), $signed(coef_high));
        $display("vlane_unit_tb:   expected high %0b last %0b%0b level %0d column %0d row %0d bank %0d L %0d H %0d",
                 word[54], word[53], word[52], word[51:49], word[48:42], word[41:34], word[33:32],
                 $signed(word[31:16]), $signed(word[15:0]));
      end
    end
    if (checked % 10000 == 0) begin
      $display("vlane_unit_tb: %0d coefficients checked, %0d failed", checked, failures);
    end
  endtask

  // Stimulus
  initial begin
    int stop;
    rst_n = 1'b0;
    checking = 1'b0;
    cycles = 0;
    held_known = 1'b0;
    checked = 0;
    failures = 0;
    dropped = 0;
    drive_idle();
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("vlane_unit_tb: no +vectors=PREFIX");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("after_reset=%s", after_reset)) begin
      after_reset = "";
    end
    if (!$value$plusargs("reset_cycle=%d", reset_cycle)) begin
      reset_cycle = 0;
    end
    load(vectors);

    // Release the reset between clock edges
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // Drive the vector set. A reset cuts into it in the first cycle after reset_cycle that shows both
    // coefficients, so that the reset is seen to clear their valid flags.
    stop = drive_count;
    for (int i = 1; i <= drive_count; i++) begin
      @(negedge clk);
      if (after_reset != "" && i > reset_cycle && coef_valid && coef_high_valid) begin
        stop = i - 1;
        break;
      end
      drive_word(drive_words[i]);
    end

    if (after_reset != "") begin
      if (stop == drive_count) begin
        $display("vlane_unit_tb: no coefficient pair after cycle %0d to reset on", reset_cycle);
        failures++;
      end

      // Reset in mid-traffic, away from both clock edges, and drop the coefficients still in flight
      #(period_ns / 4.0);
      rst_n = 1'b0;
      checking = 1'b0;
      dropped = expect_count - expect_index;
      $display("vlane_unit_tb: reset at cycle %0d, %0d coefficients checked, %0d dropped in flight or not sent",
               stop, expect_index, dropped);

      // Check that the reset clears both valid flags before the next clock edge
      #(period_ns / 8.0);
      if (coef_valid || coef_high_valid) begin
        $display("vlane_unit_tb: coef_valid %0b coef_high_valid %0b after the reset is asserted", coef_valid,
                 coef_high_valid);
        failures++;
      end
      for (int i = stop + 1; i <= stop + RESET_CYCLES && i <= drive_count; i++) begin
        drive_word(drive_words[i]);
        @(negedge clk);
      end
      drive_idle();
      load(after_reset);

      // Release the reset and send the first sample in the first cycle after it
      @(negedge clk);
      rst_n = 1'b1;
      checking = 1'b1;
      drive_word(drive_words[1]);
      for (int i = 2; i <= drive_count; i++) begin
        @(negedge clk);
        drive_word(drive_words[i]);
      end
    end

    @(negedge clk);
    drive_idle();
    repeat (DRAIN_CYCLES) @(negedge clk);

    if (expect_index != expect_count) begin
      $display("vlane_unit_tb: %0d of %0d coefficients missing", expect_count - expect_index, expect_count);
      failures++;
    end
    $display("vlane_unit_tb: %0d coefficients checked, %0d failed", checked, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
