// Chip reset X check

`timescale 1ns/1ps

module reset_xcheck_tb;

  // Pins
  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic out_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [23:0] pix_data = 24'h0;
  logic pix_fval = 1'b0;
  logic pix_lval = 1'b0;
  logic pix_cfg = 1'b0;
  logic out_hold = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  wire out_clk_fwd;
  wire [31:0] out_data;
  wire out_valid;
  wire out_start;
  wire irq;

  runnel_chip dut (
    .pix_clk     (pix_clk),
    .pix_data    (pix_data),
    .pix_fval    (pix_fval),
    .pix_lval    (pix_lval),
    .pix_cfg     (pix_cfg),
    .out_clk     (out_clk),
    .out_clk_fwd (out_clk_fwd),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .out_hold    (out_hold),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .irq         (irq)
  );

  // Clocks
  realtime core_period = 7.407;
  realtime pix_period = 11.111;
  realtime out_period = 10.0;
  bit running = 1'b0;

  // Return a clock's high time, rounded to the picosecond
  function automatic realtime high_time(realtime period);
    return $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  always begin : core_clock
    if (!running) wait (running);
    core_clk = 1'b1;
    #(high_time(core_period));
    core_clk = 1'b0;
    #(core_period - high_time(core_period));
  end

  always begin : pix_clock
    if (!running) wait (running);
    pix_clk = 1'b1;
    #(high_time(pix_period));
    pix_clk = 1'b0;
    #(pix_period - high_time(pix_period));
  end

  always begin : out_clock
    if (!running) wait (running);
    out_clk = 1'b1;
    #(high_time(out_period));
    out_clk = 1'b0;
    #(out_period - high_time(out_period));
  end

  // Control outputs, sampled 1 ns after every edge of every clock once checking starts
  // The offset keeps the sample clear of the zero-delay races at the edge itself.
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int unknown_data = 0;

  task automatic sample(string clock_name);
    samples++;

    // Test each output alone, because Icarus finds a concatenation of known nets unknown.
    if ($isunknown(out_valid) || $isunknown(out_start) || $isunknown(irq) || $isunknown(out_clk_fwd)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("%t ERROR unknown control output at %s edge: out_valid %b out_start %b irq %b out_clk_fwd %b",
          $realtime, clock_name, out_valid, out_start, irq, out_clk_fwd);
      end
    end
    if ($isunknown(out_data)) begin
      unknown_data++;
    end
  endtask

  always @(posedge core_clk or negedge core_clk) begin
    #1.0;
    if (checking) sample("core_clk");
  end

  always @(posedge out_clk or negedge out_clk) begin
    #1.0;
    if (checking) sample("out_clk");
  end

  always @(posedge pix_clk or negedge pix_clk) begin
    #1.0;
    if (checking) sample("pix_clk");
  end

  // Send one pixel word with its flags on the falling edge, as the pixel source does
  task automatic send_word(logic [23:0] data, logic config_word);
    @(negedge pix_clk);
    pix_data = data;
    pix_cfg = config_word;
    pix_lval = !config_word;
    @(negedge pix_clk);
    pix_cfg = 1'b0;
    pix_lval = 1'b0;
    pix_data = 24'h0;
  endtask

  initial begin : main
    $timeformat(-9, 3, " ns", 12);
    $display("reset_xcheck: reset held, clocks start");
    running = 1'b1;
    repeat (8) @(posedge pix_clk);
    rst_n = 1'b1;
    $display("%t reset released", $realtime);

    // Check from the third edge of the slowest clock, after every domain has left reset
    repeat (3) @(posedge pix_clk);
    checking = 1'b1;
    $display("%t checking out_valid, out_start, irq and out_clk_fwd", $realtime);

    // Run idle, then set a configuration and send a bad one, which raises irq
    repeat (200) @(posedge core_clk);
    $display("%t configuration word, 5/3 filter, two levels, 64 rows", $realtime);
    send_word(24'hCA_2000, 1'b1);
    repeat (200) @(posedge core_clk);
    $display("%t bad configuration word", $realtime);
    send_word(24'h5A_0000, 1'b1);
    repeat (200) @(posedge core_clk);
    if (irq !== 1'b1) begin
      unknown++;
      $display("%t ERROR irq is %b after a bad configuration word, expected 1", $realtime, irq);
    end

    // Report
    $display("%t %0d samples, %0d with an unknown control output, %0d with unknown out_data", $realtime, samples,
      unknown, unknown_data);
    if (samples > 0 && unknown == 0) begin
      $display("RESET_XCHECK PASS");
    end else begin
      $display("RESET_XCHECK FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin : watchdog
    #100000;
    $display("%t ERROR watchdog", $realtime);
    $display("RESET_XCHECK FAIL");
    $finish;
  end

endmodule
