// Runnel-DWT chip testbench

`timescale 1ns/1ps

module runnel_tb;

  // Sizes
  localparam int StimulusLimit = 1 << 18;
  localparam int ExpectedLimit = 1 << 18;
  localparam int ChunkLimit = 1 << 13;
  localparam int RowWords = 128;
  localparam int PrintLimit = 25;
  localparam logic [31:0] Missing = 32'hFFFF_FFFF;

  // Frame gap and line blanking that the interface guide asks for around short tiles, in pixel clock cycles
  localparam int FrameGap = 1456;
  localparam int OneRowBlanking = 256;

  // Hold of the hold_stripe_free run: its first start after the first word of the second frame, its steps and
  // its length, in ns
  localparam realtime HoldSweepStart = 15613.1;
  localparam int HoldSweepSteps = 16;
  localparam realtime HoldSweepLength = 7000.0;

  // Duty-cycled hold of the duty_hold run, in ns, and the number of hold phases that it steps over
  localparam realtime DutyHoldHigh = 2000.0;
  localparam realtime DutyHoldPeriod = 3000.0;
  localparam int DutyHoldSteps = 12;

  // Output clock periods of the slow_output runs, in ns, and their steps
  localparam realtime SlowOutputPeriod = 29.773;
  localparam realtime SlowShortTilePeriod = 52.872;
  localparam realtime SlowOneLevelPeriod = 57.1;
  localparam int SlowOutputSteps = 4;

  // Configuration words
  localparam logic [23:0] BadKindWord = 24'h5A_0000;
  localparam logic [23:0] ClearInputOverrun = 24'hE0_0001;
  localparam logic [23:0] ClearOutputOverrun = 24'hE0_0002;
  localparam logic [23:0] ClearBadConfig = 24'hE0_0004;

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

  // Run state
  string test_name = "";
  int errors = 0;
  int printed = 0;
  string fault_label = "ERROR";
  bit verbose = 1'b0;
  realtime watchdog_ns = 3000000.0;

  // Clocks
  realtime core_period = 7.407;
  realtime pix_period = 11.111;
  realtime out_period = 10.0;
  realtime out_phase = 0.0;
  bit core_running = 1'b0;
  bit pix_running = 1'b0;
  bit out_running = 1'b0;
  int core_edges = 0;
  int pix_edges = 0;
  int out_edges = 0;
  int core_mark = 0;
  int pix_mark = 0;
  int out_mark = 0;

  // Expected output
  logic [31:0] stimulus_mem [StimulusLimit];
  logic [31:0] expected_mem [ExpectedLimit];
  string case_name = "";
  int stimulus_count = 0;
  int expected_count = 0;
  int chunk_count = 0;
  int chunk_start [ChunkLimit];
  int chunk_seen [ChunkLimit];
  logic [2:0] chunk_flags [ChunkLimit];
  realtime chunk_time [ChunkLimit];
  int chunk_of [bit [28:0]];
  bit [255:0] unchecked_tiles = '0;
  bit [255:0] optional_tiles = '0;
  bit [5:1] optional_levels [256];
  bit any_optional = 1'b0;
  int required_total = 0;
  int required_seen = 0;

  // Header flag policy
  logic [2:0] flags_allowed = 3'b000;
  logic [2:0] flags_required = 3'b000;
  int flagged_headers [3];

  // Frame of the stimulus that had started last when a header first carried the output overrun flag
  int overrun_frame = -1;

  // Time of the stimulus's first word that clears the output overrun flag, and the first tile that starts
  // after its last such word, which the run gives
  realtime first_clear_time = 0.0;
  bit stimulus_clears = 1'b0;
  int cleared_tile = 0;

  // Receiver
  bit receive_enable = 1'b0;
  bit in_chunk = 1'b0;
  bit header_expected = 1'b1;
  logic [31:0] chunk_header = 32'h0;
  logic [31:0] chunk_words [64];
  int chunk_length = 0;
  int chunk_fill = 0;
  int received_words = 0;
  int received_chunks = 0;
  int unchecked_chunks = 0;
  int cut_chunks = 0;
  int wrong_chunks = 0;
  int last_order [6];
  realtime last_word_time = 0.0;

  // Hold monitor
  int hold_edges = 0;
  realtime hold_limit_time = 0.0;
  int hold_stops = 0;
  bit hold_counted = 1'b0;

  // Pixel driver
  int blank_cycles = 0;
  int frame_lead = 2;
  int frame_gap = 8;
  int frame_gap_list [$];
  int frames_ended = 0;
  int frames_started = 0;
  bit frame_open = 1'b0;
  int rows_driven = 0;
  int word_in_row = 0;
  int config_words_driven = 0;
  int abort_row = 1 << 30;
  int pause_row = -1;
  int pause_cycles = 0;
  bit inject_pending = 1'b0;
  int inject_row = 0;
  int inject_word = 0;
  logic [23:0] inject_data = 24'h0;
  bit stimulus_busy = 1'b0;
  realtime stimulus_end_time = 0.0;
  logic [31:0] noise = 32'h1357_9BDF;

  // Return a clock's high time, rounded to the picosecond
  function automatic realtime high_time(realtime period);
    return $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  // Return a picosecond-rounded period
  function automatic realtime round_period(realtime period);
    return $floor(period * 1000.0 + 0.5) / 1000.0;
  endfunction

  // Clock generators; each stops low when disabled
  always begin : core_clock
    if (!core_running) wait (core_running);
    core_clk = 1'b1;
    core_edges++;
    #(high_time(core_period));
    core_clk = 1'b0;
    #(core_period - high_time(core_period));
  end

  always begin : pix_clock
    if (!pix_running) wait (pix_running);
    pix_clk = 1'b1;
    pix_edges++;
    #(high_time(pix_period));
    pix_clk = 1'b0;
    #(pix_period - high_time(pix_period));
  end

  always begin : out_clock
    if (!out_running) wait (out_running);
    out_clk = 1'b1;
    out_edges++;
    #(high_time(out_period));
    out_clk = 1'b0;
    #(out_period - high_time(out_period));
  end

  // Report a fault
  task automatic fail(string message);
    errors++;
    printed++;
    if (printed <= PrintLimit) begin
      $display("%t %s %s", $realtime, fault_label, message);
    end else if (printed == PrintLimit + 1) begin
      $display("%t further faults are counted but not printed", $realtime);
    end
  endtask

  // Report a header flag fault, printing only the first few
  int flag_faults = 0;

  task automatic fail_flags(string message);
    flag_faults++;
    if (flag_faults <= 3) begin
      fail(message);
    end else begin
      errors++;
    end
  endtask

  // End the run at once
  task automatic abort_run(string message);
    $display("%t ERROR %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
    #1.0;
  endtask

  // Pseudo-random numbers of the bench's own
  function automatic int next_random(int range);
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    return int'(noise[15:0]) % range;
  endfunction

  function automatic logic [23:0] noise_word();
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    return noise[23:0] ^ noise[31:8];
  endfunction

  // Header fields
  function automatic int payload_length(logic [2:0] level);
    if (level == 3'd4) return 32;
    if (level == 3'd5) return 16;
    return 64;
  endfunction

  function automatic string describe(logic [31:0] header);
    string names [4];
    names[0] = "LL";
    names[1] = "HL";
    names[2] = "LH";
    names[3] = "HH";
    return $sformatf("tile %0d level %0d %s stripe %0d chunk %0d rows %0d%s (header %08h)",
                     header[27:20], header[18:16], names[header[15:14]], header[13:8], header[7:6],
                     header[5:4] + 1, header[3] ? " last" : "", header);
  endfunction

  // Return the position of a chunk among the chunks of its level
  function automatic int order_of(logic [31:0] header);
    logic [1:0] rank;
    rank = (header[15:14] == 2'd0) ? 2'd3 : header[15:14] - 2'd1;
    return int'({header[27:20], header[13:8], rank, header[7:6]});
  endfunction

  // Read a case's stimulus and expected chunks
  task automatic load_case(string name);
    string stimulus_path;
    string expected_path;
    int position;
    int index;
    logic [31:0] header;
    bit [28:0] key;

    case_name = name;
    stimulus_path = {"tests/cases/", name, "/stimulus.hex"};
    expected_path = {"tests/cases/", name, "/expected.hex"};
    stimulus_mem[0] = Missing;
    expected_mem[0] = Missing;
    $readmemh(stimulus_path, stimulus_mem);
    $readmemh(expected_path, expected_mem);
    if (stimulus_mem[0] == Missing || expected_mem[0] == Missing) begin
      abort_run($sformatf("case %s: %s or %s cannot be read", name, stimulus_path, expected_path));
    end
    stimulus_count = int'(stimulus_mem[0]);
    expected_count = int'(expected_mem[0]);
    if (stimulus_count >= StimulusLimit || expected_count >= ExpectedLimit) begin
      abort_run($sformatf("case %s: %0d entries and %0d words exceed the bench's arrays", name,
                          stimulus_count, expected_count));
    end

    // Index the expected chunks by header without flags
    chunk_of.delete();
    chunk_count = 0;
    position = 1;
    while (position <= expected_count) begin
      header = expected_mem[position];
      if (header[31:28] != 4'hA || header[18:16] < 3'd1 || header[18:16] > 3'd5 || chunk_count == ChunkLimit) begin
        abort_run($sformatf("case %s: expected word %0d (%08h) is not a header", name, position, header));
      end
      key = header[31:3];
      if (chunk_of.exists(key)) begin
        abort_run($sformatf("case %s: %s is expected twice", name, describe(header)));
      end
      chunk_of[key] = chunk_count;
      chunk_start[chunk_count] = position;
      chunk_count++;
      position += 1 + payload_length(header[18:16]);
    end
    if (position != expected_count + 1) begin
      abort_run($sformatf("case %s: the expected words end inside a chunk", name));
    end
    unchecked_tiles = '0;
    optional_tiles = '0;
    any_optional = 1'b0;
    for (int tile = 0; tile < 256; tile++) begin
      optional_levels[tile] = '0;
    end
    for (index = 0; index < chunk_count; index++) begin
      chunk_seen[index] = 0;
    end
    $display("%t case %s: %0d stimulus entries, %0d expected chunks in %0d words", $realtime, name,
             stimulus_count, chunk_count, expected_count);
    clear_scoreboard();
  endtask

  // Count the chunks that must arrive, and those that have
  task automatic count_required();
    logic [31:0] header;
    required_total = 0;
    required_seen = 0;
    for (int index = 0; index < chunk_count; index++) begin
      header = expected_mem[chunk_start[index]];
      if (!unchecked_tiles[header[27:20]] && !is_optional(header)) begin
        required_total++;
        if (chunk_seen[index] != 0) required_seen++;
      end
    end
  endtask

  // Forget every chunk received so far
  task automatic clear_scoreboard();
    for (int index = 0; index < chunk_count; index++) begin
      chunk_seen[index] = 0;
    end
    for (int level = 0; level < 6; level++) begin
      last_order[level] = -1;
    end
    count_required();
  endtask

  // Mark a tile whose chunks are compared but need not all arrive
  task automatic set_optional_tile(int tile);
    optional_tiles[tile] = 1'b1;
    any_optional = 1'b1;
    count_required();
  endtask

  // Mark levels of a tile whose chunks are compared but need not all arrive
  task automatic set_optional_levels(int tile, int first_level, int last_level);
    for (int level = first_level; level <= last_level; level++) begin
      optional_levels[tile][level] = 1'b1;
    end
    any_optional = 1'b1;
    count_required();
  endtask

  // Tell whether a chunk need not arrive
  function automatic bit is_optional(logic [31:0] header);
    return optional_tiles[header[27:20]] || optional_levels[header[27:20]][header[18:16]];
  endfunction

  // Mark a tile whose content the run changes on purpose
  task automatic set_unchecked_tile(int tile);
    unchecked_tiles[tile] = 1'b1;
    count_required();
  endtask

  // Compare a complete chunk with the expected chunk of the same header
  task automatic finish_chunk();
    bit [28:0] key;
    int index;
    int base;
    int word;
    int differences;
    int first_difference;
    int level;
    int order;
    logic [31:0] header;

    header = chunk_header;
    received_chunks++;
    level = int'(header[18:16]);
    if (verbose) $display("%t received %s", $realtime, describe(header));

    // Check the flags
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (header[bit_index]) flagged_headers[bit_index]++;
    end
    if (header[1] && overrun_frame < 0) overrun_frame = frames_started - 1;
    if ((header[2:0] & ~flags_allowed) != 3'b000) begin
      fail_flags($sformatf("flags %03b not expected in %s", header[2:0], describe(header)));
    end
    if ((header[2:0] & flags_required) != flags_required) begin
      fail_flags($sformatf("flags %03b lack %03b in %s", header[2:0], flags_required, describe(header)));
    end

    // Check the order within the level
    order = order_of(header);
    if (order <= last_order[level]) begin
      wrong_chunks++;
      fail($sformatf("%s arrives after a later chunk of its level", describe(header)));
    end
    last_order[level] = order;

    // Find the expected chunk
    key = header[31:3];
    if (unchecked_tiles[header[27:20]]) begin
      unchecked_chunks++;
      return;
    end
    if (!chunk_of.exists(key)) begin
      wrong_chunks++;
      fail($sformatf("unexpected chunk %s", describe(header)));
      return;
    end
    index = chunk_of[key];
    chunk_seen[index]++;
    chunk_flags[index] = header[2:0];
    chunk_time[index] = $realtime;
    if (chunk_seen[index] > 1) begin
      wrong_chunks++;
      fail($sformatf("chunk %s arrives %0d times", describe(header), chunk_seen[index]));
      return;
    end
    if (!is_optional(header)) required_seen++;

    // Compare the payload
    base = chunk_start[index] + 1;
    differences = 0;
    first_difference = 0;
    for (word = 0; word < chunk_length; word++) begin
      if (chunk_words[word] !== expected_mem[base + word]) begin
        if (differences == 0) first_difference = word;
        differences++;
      end
    end
    if (differences != 0) begin
      wrong_chunks++;
      fail($sformatf("chunk %s: %0d of %0d words differ, first word %0d is %08h, expected %08h",
                     describe(header), differences, chunk_length, first_difference,
                     chunk_words[first_difference], expected_mem[base + first_difference]));
    end
  endtask

  // Take one output word
  task automatic take_word(logic start, logic [31:0] data);
    received_words++;
    last_word_time = $realtime;
    if (start) begin
      if (in_chunk) begin
        cut_chunks++;
        fail($sformatf("chunk %s is cut after %0d of %0d words", describe(chunk_header), chunk_fill,
                       chunk_length));
      end
      in_chunk = 1'b0;
      header_expected = 1'b0;
      if (data[31:28] != 4'hA || data[18:16] < 3'd1 || data[18:16] > 3'd5) begin
        fail($sformatf("word %08h with out_start is not a header", data));
        return;
      end
      chunk_header = data;
      chunk_length = payload_length(data[18:16]);
      chunk_fill = 0;
      in_chunk = 1'b1;
    end else if (header_expected) begin
      fail($sformatf("first word %08h after reset is not a header", data));
      header_expected = 1'b0;
    end else if (!in_chunk) begin
      fail($sformatf("word %08h arrives outside a chunk", data));
    end else begin
      chunk_words[chunk_fill] = data;
      chunk_fill++;
      if (chunk_fill == chunk_length) begin
        in_chunk = 1'b0;
        finish_chunk();
      end
    end
  endtask

  // Drop a chunk that a reset cut short
  task automatic reset_receiver();
    if (in_chunk) begin
      $display("%t reset cuts chunk %s after %0d words", $realtime, describe(chunk_header), chunk_fill);
    end
    in_chunk = 1'b0;
    header_expected = 1'b1;
    for (int level = 0; level < 6; level++) begin
      last_order[level] = -1;
    end
  endtask

  // Sample the output bus just before each forwarded clock edge
  clocking output_sample @(posedge out_clk_fwd);
    default input #1step;
    input out_valid;
    input out_start;
    input out_data;
  endclocking

  always @(output_sample) begin
    if (receive_enable) begin

      // Check that the output stops within five out_clk edges of out_hold
      if (out_hold && hold_edges >= 5 && $realtime > hold_limit_time) begin
        hold_stop: assert (output_sample.out_valid == 1'b0)
        else fail($sformatf("out_valid is high %0d out_clk edges after out_hold rose", hold_edges));
      end

      if (output_sample.out_valid) begin
        take_word(output_sample.out_start, output_sample.out_data);
      end
    end
  end

  // Check that the output bus changes only just after a rising edge of out_clk_fwd. A reset changes it at
  // once, so changes while rst_n is low are not judged.
  localparam realtime OutputChangeWindow = 1.5;
  realtime forward_rise_time = -100.0;
  int forward_faults = 0;

  always @(posedge out_clk_fwd) begin
    forward_rise_time = $realtime;
  end

  always @(out_data or out_valid or out_start) begin
    if (receive_enable && rst_n === 1'b1 && $realtime - forward_rise_time > OutputChangeWindow) begin
      forward_faults++;
      if (forward_faults <= 3) begin
        fail($sformatf("the output bus changes %0.3f ns after the last rising edge of out_clk_fwd",
                       $realtime - forward_rise_time));
      end else begin
        errors++;
      end
    end
  end

  // Count out_clk edges while out_hold is high
  always @(posedge out_clk) begin
    if (out_hold) begin
      hold_edges++;
    end else begin
      hold_edges = 0;
      hold_counted = 1'b0;
    end
    if (hold_edges == 5) begin
      hold_limit_time = $realtime;
      if (!hold_counted) hold_stops++;
      hold_counted = 1'b1;
    end
  end

  // Drive one pixel bus cycle, changing the pins at the falling edge
  task automatic pix_cycle(logic fval, logic lval, logic cfg, logic [23:0] data);
    @(negedge pix_clk);
    pix_fval = fval;
    pix_lval = lval;
    pix_cfg = cfg;
    pix_data = data;
  endtask

  task automatic pix_idle(int cycles);
    repeat (cycles) pix_cycle(frame_open, 1'b0, 1'b0, noise_word());
  endtask

  // Send one configuration word outside the stimulus
  task automatic send_config(logic [23:0] word);
    pix_cycle(frame_open, 1'b0, 1'b1, word);
    pix_idle(2);
    $display("%t configuration word %06h sent", $realtime, word);
  endtask

  // Drive the case's stimulus; a row at or after abort_row ends the frame early, and frame_gap_list gives the
  // gaps after the first frames where they differ from frame_gap
  task automatic drive_stimulus(int last_row);
    int entry;
    logic [31:0] word;

    stimulus_busy = 1'b1;
    stimulus_clears = 1'b0;
    rows_driven = 0;
    word_in_row = 0;
    config_words_driven = 0;
    frames_ended = 0;
    frames_started = 0;
    abort_row = last_row;
    for (entry = 1; entry <= stimulus_count; entry++) begin
      word = stimulus_mem[entry];
      case (word[25:24])

        // Pixel word
        2'd0: begin
          if (word_in_row == 0 && rows_driven >= abort_row) begin
            while (entry < stimulus_count && stimulus_mem[entry + 1][25:24] != 2'd3) entry++;
            $display("%t frame ends early after %0d rows", $realtime, rows_driven);
            continue;
          end
          if (word_in_row == 0 && rows_driven == pause_row) begin
            $display("%t line blanking of %0d cycles before row %0d", $realtime, pause_cycles, rows_driven);
            pix_idle(pause_cycles);
          end
          if (inject_pending && rows_driven == inject_row && word_in_row == inject_word) begin
            pix_cycle(1'b1, 1'b1, 1'b1, inject_data);
            inject_pending = 1'b0;
            $display("%t configuration word %06h sent inside row %0d", $realtime, inject_data, rows_driven);
          end
          pix_cycle(1'b1, 1'b1, 1'b0, word[23:0]);
          word_in_row++;
          if (word_in_row == RowWords) begin
            word_in_row = 0;
            rows_driven++;
            if (rows_driven % 32 == 0) begin
              $display("%t %0d rows driven, %0d chunks received", $realtime, rows_driven, received_chunks);
            end
            pix_idle(blank_cycles);
          end
        end

        // Configuration word, inside a row when one is open
        2'd1: begin
          if (word[23:20] == 4'hE && word[1] && !stimulus_clears) begin
            stimulus_clears = 1'b1;
            first_clear_time = $realtime;
          end
          pix_cycle(frame_open, word_in_row != 0, 1'b1, word[23:0]);
          config_words_driven++;
        end

        // Frame start
        2'd2: begin
          frame_open = 1'b1;
          frames_started++;
          pix_idle(frame_lead);
        end

        // Frame end, which cuts a row still open
        2'd3: begin
          if (word_in_row != 0) begin
            $display("%t frame end cuts row %0d after %0d words", $realtime, rows_driven, word_in_row);
            word_in_row = 0;
          end
          frame_open = 1'b0;
          pix_idle((frames_ended < frame_gap_list.size()) ? frame_gap_list[frames_ended] : frame_gap);
          frames_ended++;
        end
      endcase
    end
    frame_open = 1'b0;
    pix_idle(1);
    stimulus_end_time = $realtime;
    stimulus_busy = 1'b0;
    $display("%t stimulus of case %s done: %0d rows", $realtime, case_name, rows_driven);
  endtask

  // Assert rst_n for a while, then release it
  task automatic pulse_reset(realtime width);
    rst_n = 1'b0;
    reset_receiver();
    $display("%t rst_n asserted", $realtime);
    #(width);
    rst_n = 1'b1;
    core_mark = core_edges;
    pix_mark = pix_edges;
    out_mark = out_edges;
    $display("%t rst_n released", $realtime);
  endtask

  // Wait until each running domain has left reset
  task automatic wait_domains();
    if (core_running) wait (core_edges - core_mark >= 3);
    if (pix_running) wait (pix_edges - pix_mark >= 3);
    if (out_running) wait (out_edges - out_mark >= 3);
  endtask

  // Start the clocks at unrelated phases and apply the first reset
  task automatic power_on();
    rst_n = 1'b0;

    // Start out_clk later by out_phase
    fork
      begin
        #(0.9 + out_phase);
        out_running = 1'b1;
      end
    join_none
    #1.3;
    core_running = 1'b1;
    #1.4;
    pix_running = 1'b1;
    #60.3;
    receive_enable = 1'b1;
    pulse_reset(20.0);
    wait_domains();
  endtask

  // Reset between two parts of a run, with every clock running
  task automatic reset_between();
    #137.1;
    pulse_reset(50.0);
    wait_domains();
    flags_allowed = 3'b000;
    flags_required = 3'b000;

    // Print the first faults of each part
    printed = 0;
  endtask

  // Wait for every required chunk, or until the output has been quiet for a while
  task automatic wait_output(realtime quiet);
    forever begin
      #1000.0;
      if (!stimulus_busy && !any_optional && required_seen == required_total && !in_chunk) break;
      if (!stimulus_busy && $realtime - last_word_time > quiet && $realtime - stimulus_end_time > quiet) break;
    end

    // Catch chunks that arrive twice or late
    #3000.0;
    $display("%t output of case %s: %0d of %0d required chunks, %0d chunks and %0d words received",
             $realtime, case_name, required_seen, required_total, received_chunks, received_words);
  endtask

  // Check that every required chunk has arrived
  task automatic check_complete();
    int missing;
    logic [31:0] header;
    missing = 0;
    for (int index = 0; index < chunk_count; index++) begin
      header = expected_mem[chunk_start[index]];
      if (chunk_seen[index] == 0 && !unchecked_tiles[header[27:20]] && !is_optional(header)) begin
        missing++;
        if (missing <= 8) $display("%t chunk %s never arrives", $realtime, describe(header));
      end
    end
    if (missing > 0) fail($sformatf("%0d chunks of case %s never arrive", missing, case_name));
    if (flag_faults > 0) fail($sformatf("%0d headers carry wrong flags", flag_faults));
    flag_faults = 0;
    if (in_chunk) fail($sformatf("chunk %s stops after %0d words", describe(chunk_header), chunk_fill));
  endtask

  // Count the expected chunks of one tile that never arrived
  function automatic int missing_in_tile(int tile);
    int missing;
    logic [31:0] header;
    missing = 0;
    for (int index = 0; index < chunk_count; index++) begin
      header = expected_mem[chunk_start[index]];
      if (chunk_seen[index] == 0 && int'(header[27:20]) == tile) missing++;
    end
    return missing;
  endfunction

  // Count the expected chunks of one tile
  function automatic int chunk_count_of_tile(int tile);
    int count;
    count = 0;
    for (int index = 0; index < chunk_count; index++) begin
      if (int'(expected_mem[chunk_start[index]][27:20]) == tile) count++;
    end
    return count;
  endfunction

  // Count the expected last stripes of one tile that never arrived
  function automatic int missing_last_in_tile(int tile);
    int missing;
    logic [31:0] header;
    missing = 0;
    for (int index = 0; index < chunk_count; index++) begin
      header = expected_mem[chunk_start[index]];
      if (chunk_seen[index] == 0 && int'(header[27:20]) == tile && header[3]) begin
        missing++;
        if (missing <= 4) $display("%t last stripe chunk %s never arrives", $realtime, describe(header));
      end
    end
    return missing;
  endfunction

  // Check that every later chunk of the level of each missing optional chunk carries the output overrun flag,
  // that some header carries it and that irq is high; return the number of missing chunks. When the stimulus
  // clears the output overrun flag, a chunk of a tile before cleared_tile may have been dropped before the clear,
  // so only the chunks that arrived before the first clear word must then carry the flag.
  task automatic check_drops_flagged(output int missing);
    logic [31:0] header;
    logic [31:0] other;
    int unflagged;
    int reported;
    int dropped_after_clear;
    bit after_clear;
    int tile_drops [256];
    bit [5:1] tile_drop_levels [256];
    string levels;
    missing = 0;
    reported = 0;
    dropped_after_clear = 0;
    for (int tile = 0; tile < 256; tile++) begin
      tile_drops[tile] = 0;
      tile_drop_levels[tile] = '0;
    end
    for (int index = 0; index < chunk_count; index++) begin
      header = expected_mem[chunk_start[index]];
      if (chunk_seen[index] != 0 || !is_optional(header)) continue;
      missing++;
      tile_drops[header[27:20]]++;
      tile_drop_levels[header[27:20]][header[18:16]] = 1'b1;
      if (verbose) $display("%t chunk %s never arrives", $realtime, describe(header));
      after_clear = !stimulus_clears || int'(header[27:20]) >= cleared_tile;
      if (after_clear) dropped_after_clear++;

      // Look at the chunks of the same level sent after it
      unflagged = 0;
      for (int later = 0; later < chunk_count; later++) begin
        other = expected_mem[chunk_start[later]];
        if (chunk_seen[later] != 0 && other[18:16] == header[18:16] && order_of(other) > order_of(header)
            && !chunk_flags[later][1] && (after_clear || chunk_time[later] < first_clear_time)) begin
          unflagged++;
        end
      end
      if (unflagged > 0) begin
        reported++;
        if (reported <= 4) begin
          fail($sformatf("chunk %s never arrives, and %0d later chunks of its level lack the output overrun flag",
                         describe(header), unflagged));
        end else begin
          errors++;
        end
      end
    end
    $display("%t %0d optional chunks were dropped", $realtime, missing);

    // Name the tiles and levels that lost chunks
    for (int tile = 0; tile < 256; tile++) begin
      if (tile_drops[tile] == 0) continue;
      levels = "";
      for (int level = 1; level <= 5; level++) begin
        if (tile_drop_levels[tile][level]) levels = {levels, $sformatf(" %0d", level)};
      end
      $display("%t tile %0d: %0d chunks dropped, levels%s", $realtime, tile, tile_drops[tile], levels);
    end
    if (dropped_after_clear > 0) begin
      if (flagged_headers[1] == 0) fail("stripes were dropped, but no header carries the output overrun flag");
      expect_irq(1'b1, "after stripes were dropped");
    end
  endtask

  task automatic expect_irq(logic level, string when);
    if (irq !== level) begin
      fail($sformatf("irq is %b %s, expected %b", irq, when, level));
    end else begin
      $display("%t irq is %b %s", $realtime, irq, when);
    end
  endtask

  // Drive a case from reset and check every chunk
  task automatic run_plain(string name, int blank);
    load_case(name);
    blank_cycles = blank;
    $display("%t case %s with %0d blank cycles a row", $realtime, name, blank);
    drive_stimulus(1 << 30);
    wait_output(40000.0);
    check_complete();
    expect_irq(1'b0, "after the case");
  endtask

  // Workload: back-to-back tiles at the full pixel rate with no blanking
  task automatic run_workload();
    power_on();
    run_plain("workload", 0);
  endtask

  // Capacity: raise the pixel rate step by step over 64-row tiles
  task automatic run_capacity();
    int targets [5];
    realtime row_cycles;
    realtime best;
    int errors_before;
    targets[0] = 208;
    targets[1] = 192;
    targets[2] = 184;
    targets[3] = 176;
    targets[4] = 170;
    best = 0.0;
    power_on();
    load_case("capacity");
    for (int step = 0; step < 5; step++) begin
      pix_period = round_period(targets[step] * core_period / 128.0);
      row_cycles = 128.0 * pix_period / core_period;
      errors_before = errors;
      printed = 0;
      fault_label = (targets[step] < 192) ? "capacity step fault:" : "ERROR";
      $display("%t capacity step %0d: pixel clock %0.3f ns, a row every %0.1f core cycles", $realtime,
               step, pix_period, row_cycles);
      if (step > 0) reset_between();
      clear_scoreboard();
      drive_stimulus(1 << 30);
      wait_output(30000.0);
      check_complete();
      expect_irq(1'b0, "after the step");
      if (errors != errors_before) begin
        $display("%t capacity step %0d: a row every %0.1f core cycles is not sustained", $realtime, step,
                 row_cycles);
        if (targets[step] < 192) errors = errors_before;
        break;
      end
      $display("%t capacity step %0d: a row every %0.1f core cycles is sustained", $realtime, step, row_cycles);
      best = row_cycles;
    end
    fault_label = "ERROR";
    pix_period = 11.111;
    if (best > 0.0) begin
      $display("FIGURE row_cycles %0.1f", best);
    end else begin
      fail("no step of the capacity run is sustained");
    end
  endtask

  // Flags: bad configuration words set their flag and irq, clear words clear them
  task automatic run_flags_then_case();
    power_on();

    // Send the bad words of the badconfig case, then its frames
    load_case("badconfig");
    flags_allowed = 3'b100;
    flags_required = 3'b100;
    fork
      drive_stimulus(1 << 30);
      begin
        wait (config_words_driven >= 2);
        #2000.0;
        expect_irq(1'b1, "after a word of unknown kind");
        wait (config_words_driven >= 7);
        #2000.0;
        expect_irq(1'b1, "after a clear word that leaves bad configuration set");
        wait (config_words_driven >= 8);
        flags_required = 3'b000;
      end
    join
    wait_output(40000.0);
    check_complete();
    expect_irq(1'b0, "after the clear word of every flag");
    if (flagged_headers[2] == 0) fail("no header carries the bad configuration flag");

    // Run the one-level case with a bad word inside a row
    reset_between();
    expect_irq(1'b0, "after reset");
    load_case("l1_97");
    inject_pending = 1'b1;
    inject_row = 70;
    inject_word = 33;
    inject_data = BadKindWord;
    fork
      drive_stimulus(1 << 30);
      begin
        wait (rows_driven == inject_row);
        flags_allowed = 3'b100;
      end
    join
    wait_output(40000.0);
    check_complete();
    expect_irq(1'b1, "after a bad word inside a row");
    send_config(ClearInputOverrun);
    #2000.0;
    expect_irq(1'b1, "after clearing only the input overrun flag");
    send_config(ClearBadConfig);
    #2000.0;
    expect_irq(1'b0, "after clearing the bad configuration flag");
  endtask

  // Frames that end in short tiles, some followed by the next frame at once, and frames of odd heights
  task automatic run_frame_short();
    power_on();
    frame_gap = 1;
    frame_lead = 0;
    run_plain("frame1080_short", 0);
    reset_between();

    // Leave the gap that the interface guide asks for after frames of fewer than 64 rows
    frame_gap = FrameGap;
    frame_lead = 2;
    run_plain("short_frames", 0);
    reset_between();

    // Start each frame at once after a tile whose columns are odd at levels 1 and 2, so that the tile's
    // closing passes merge with the first rows of the next frame
    frame_gap = 1;
    frame_lead = 0;
    run_plain("merge_odd", 0);
    reset_between();
    run_odd_frames();
  endtask

  // Odd frames: level 3 columns of seven rows in both stripe buffers, then a tile whose only row the frame end
  // cuts after one word, with a new configuration in the cycle before that word
  task automatic run_odd_frames();
    load_case("odd_frames");
    blank_cycles = 0;

    // Leave the interface guide's gap after each 26-row frame
    frame_gap = FrameGap;
    frame_lead = 2;
    fork
      drive_stimulus(1 << 30);
      begin
        wait (rows_driven == 52);
        flags_allowed = 3'b001;
      end
    join
    wait_output(40000.0);
    check_complete();
    if (flagged_headers[0] == 0) fail("no header carries the input overrun flag");
    expect_irq(1'b1, "after a row cut short by the frame end");
    send_config(ClearInputOverrun);
    #2000.0;
    expect_irq(1'b0, "after the clear word");
  endtask

  // Drive a case below its least gap or line blanking, and check that the stated tiles lose stripes with the
  // output overrun flag and irq
  task automatic run_below_gap(string name, int gap, int first_optional, int last_optional);
    int missing;
    load_case(name);
    frame_gap = gap;
    for (int tile = first_optional; tile <= last_optional; tile++) begin
      set_optional_tile(tile);
    end
    flagged_headers[1] = 0;
    flags_allowed = 3'b010;
    $display("%t case %s with a gap of %0d cycles and %0d cycles of blanking before row %0d", $realtime, name,
             gap, pause_cycles, pause_row);
    drive_stimulus(1 << 30);
    wait_output(40000.0);
    check_complete();
    missing = 0;
    for (int tile = first_optional; tile <= last_optional; tile++) begin
      missing += missing_in_tile(tile);
    end
    $display("%t %0d chunks were dropped at a gap of %0d cycles", $realtime, missing, gap);
    if (missing == 0) fail($sformatf("case %s at a gap of %0d cycles drops no stripe", name, gap));
    if (flagged_headers[1] == 0) fail("no header carries the output overrun flag");
    expect_irq(1'b1, "after stripes were dropped");
    send_config(ClearOutputOverrun);
    #2000.0;
    expect_irq(1'b0, "after the clear word");
  endtask

  // Drive a case at the interface guide's gap, where every stripe must arrive, then below its least gap
  task automatic run_at_and_below_gap(string name, int gap, int first_optional, int last_optional);
    frame_gap = FrameGap;
    run_plain(name, 0);
    reset_between();
    run_below_gap(name, gap, first_optional, last_optional);
  endtask

  // Short tile gap: frames whose last tile is short, each followed by the next frame after the interface
  // guide's gap and below its own least gap
  task automatic run_short_tile_gap();
    power_on();
    frame_lead = 0;

    // Send the worst case, a frame of one row after a 193-row tile, which needs 1449 cycles
    run_at_and_below_gap("tile_then_row", 1440, 1, 1);
    reset_between();

    // Send a 5/3 tile of 34 rows after two full tiles, which needs 557 cycles before a 64-row frame
    run_at_and_below_gap("short_tile", 554, 3, 3);
    reset_between();

    // Leave line blanking before a last tile of one row
    frame_gap = FrameGap;
    pause_row = 128;
    pause_cycles = OneRowBlanking;
    run_plain("one_row_tile", 0);
    reset_between();

    // Send the one-row tile with no blanking, where every stripe must arrive at five levels, because the
    // scheduler holds the single row's level-2 pass until the full tile's stripe in its buffer has left
    pause_row = -1;
    pause_cycles = 0;
    run_plain("one_row_tile", 0);
  endtask

  // Short frame gap: frames of fewer than 64 rows after the interface guide's gap and below their least gap
  task automatic run_short_frame_gap();
    power_on();
    frame_lead = 0;

    // Send a frame of one row after a 33-row frame, which needs 1208 cycles
    run_at_and_below_gap("frame_then_row", 1200, 1, 1);
    reset_between();

    // Send frames of three rows back to back, which need 788 cycles each in the long run
    run_at_and_below_gap("short_frame", 736, 0, 39);
  endtask

  // Short tiles with one level: 9/7 frames that end in an 18-row tile and in a one-row tile
  task automatic run_short_tile_levels();
    power_on();
    frame_lead = 0;
    frame_gap = FrameGap;

    // Send the 18-row tile, whose last stripe opens before the bus has sent the stripe two before it
    run_plain("short_tile_levels", 0);
    reset_between();

    // Leave line blanking before the one-row tile, which needs 224 cycles, then 192 cycles
    pause_row = 128;
    pause_cycles = OneRowBlanking;
    run_plain("one_row_level", 0);
    reset_between();
    pause_cycles = 192;
    run_below_gap("one_row_level", FrameGap, 1, 2);
  endtask

  // Raise out_hold in short bursts at times unrelated to out_clk
  bit bursts_on = 1'b0;

  task automatic hold_bursts();
    while (bursts_on) begin
      repeat (200 + next_random(300)) @(negedge out_clk);
      if (!bursts_on) break;
      #(0.5 + next_random(4000) / 1000.0);
      out_hold = 1'b1;
      repeat (2 + next_random(24)) @(negedge out_clk);
      #(0.5 + next_random(4000) / 1000.0);
      out_hold = 1'b0;
    end
  endtask

  // Hold: bursts that lose no word, then a hold longer than the ping-pong slack
  task automatic run_hold();
    int missing;
    power_on();
    load_case("workload");
    blank_cycles = 8;
    set_optional_tile(1);
    bursts_on = 1'b1;
    fork
      drive_stimulus(1 << 30);
      hold_bursts();
      begin
        wait (rows_driven == 216);
        bursts_on = 1'b0;
        #300.0;
        wait (out_hold == 1'b0);
        @(negedge out_clk);
        #2.3;
        flags_allowed = 3'b010;
        out_hold = 1'b1;
        $display("%t out_hold raised for 50 us after %0d short holds", $realtime, hold_stops);
        #50000.0;
        expect_irq(1'b1, "at the end of the long hold");
        out_hold = 1'b0;
        $display("%t out_hold released", $realtime);
        #1000.0;
        flags_required = 3'b010;
      end
    join
    wait_output(40000.0);
    check_complete();
    missing = missing_in_tile(1);
    $display("%t %0d chunks of tile 1 were dropped during the long hold", $realtime, missing);
    if (missing == 0) fail("the long hold dropped no stripe");
    if (flagged_headers[1] == 0) fail("no header carries the output overrun flag");
    if (hold_stops < 20) fail($sformatf("only %0d holds lasted five out_clk edges", hold_stops));
    expect_irq(1'b1, "after the run");
    flags_required = 3'b000;
    send_config(ClearOutputOverrun);
    #2000.0;
    expect_irq(1'b0, "after the clear word");
  endtask

  // Core stop: core_clk stops for ten row times in the middle of tile 0
  task automatic run_core_stop();
    power_on();
    load_case("workload");
    fork
      drive_stimulus(1 << 30);
      begin
        wait (rows_driven == 40 && word_in_row == 50);
        flags_allowed = 3'b001;
        set_unchecked_tile(0);
        core_running = 1'b0;
        $display("%t core_clk stopped", $realtime);
        #(10.0 * RowWords * pix_period);
        core_running = 1'b1;
        $display("%t core_clk started", $realtime);
        #3000.0;
        expect_irq(1'b1, "after the core clock stop");
        flags_required = 3'b001;
      end
    join
    wait_output(40000.0);
    check_complete();
    if (unchecked_chunks == 0) fail("tile 0 sends nothing after the core clock stop");
    flags_required = 3'b000;
    send_config(ClearInputOverrun);
    #2000.0;
    expect_irq(1'b0, "after the clear word");
  endtask

  // Check that out_valid stays low while the bus must be idle
  bit idle_watch = 1'b0;

  task automatic watch_idle_output(string when);
    while (idle_watch) begin
      #5.0;
      if (idle_watch && out_valid !== 1'b0) begin
        fail($sformatf("out_valid is %b %s", out_valid, when));
        break;
      end
    end
  endtask

  // Output reset: out_clk stopped through a reset release in mid-traffic
  task automatic run_out_reset();
    power_on();
    load_case("l5_97");
    drive_stimulus_with_out_reset();
    $display("%t replaying case %s with the output domain in reset", $realtime, case_name);
    fork
      drive_stimulus(1 << 30);
      begin
        wait (rows_driven == 12);
        idle_watch = 1'b0;
        #2.1;
        out_running = 1'b1;
        $display("%t out_clk started with out_hold high", $realtime);

        // Release out_hold for the first out_clk edge after the domain leaves reset
        wait (out_edges - out_mark == 2);
        @(negedge out_clk);
        out_hold = 1'b0;
        $display("%t out_hold released for the first out_clk edge after reset", $realtime);
      end
    join
    wait_output(40000.0);
    check_complete();
    expect_irq(1'b0, "after the run");
  endtask

  task automatic drive_stimulus_with_out_reset();
    fork
      drive_stimulus(1 << 30);
      begin
        wait (rows_driven >= 30 && in_chunk && chunk_fill >= 8);
        @(negedge out_clk);
        out_running = 1'b0;
        $display("%t out_clk stopped inside chunk %s", $realtime, describe(chunk_header));
        #23.7;
        idle_watch = 1'b1;
        fork
          begin
            #1.0;
            watch_idle_output("while the output domain is in reset");
          end
        join_none
        pulse_reset(50.0);
        clear_scoreboard();
        out_hold = 1'b1;
      end
    join
  endtask

  // First cycle: transfers at the first edge after each domain leaves reset
  task automatic run_first_cycle();
    load_case("workload");

    // Offer a bad word that the pixel domain must not take while in reset
    pix_cfg = 1'b1;
    pix_data = BadKindWord;
    rst_n = 1'b0;
    #0.9;
    out_running = 1'b1;
    #0.4;
    core_running = 1'b1;
    #1.4;
    pix_running = 1'b1;
    #60.0;
    receive_enable = 1'b1;
    @(negedge pix_clk);
    #0.37;
    pulse_reset(0.0);

    // Start the frame at the third pix_clk edge and raise out_hold for the third out_clk edge
    frame_lead = 0;
    fork
      begin
        wait (pix_edges - pix_mark == 2);
        drive_stimulus(128);
      end
      begin
        wait (out_edges - out_mark == 2);
        @(negedge out_clk);
        out_hold = 1'b1;
        $display("%t out_hold raised for the first out_clk edge after reset", $realtime);
        #20000.0;
        out_hold = 1'b0;
      end
      begin
        wait (pix_edges - pix_mark == 3);
        $display("%t first pix_clk edge after reset takes the frame start", $realtime);
        wait (rows_driven == 24 && word_in_row == 60);
        expect_irq(1'b0, "after the bad word offered during reset");
        pix_running = 1'b0;
        $display("%t pix_clk stopped inside row 24", $realtime);
        #100.3;
        pulse_reset(50.0);
        clear_scoreboard();
        fork
          begin
            wait (out_edges - out_mark == 2);
            @(negedge out_clk);
            out_hold = 1'b1;
            #1000.0;
            out_hold = 1'b0;
          end
        join_none
        #1500.0;
        abort_row = rows_driven + 1;
        pix_running = 1'b1;
        $display("%t pix_clk started inside the old frame", $realtime);
      end
    join
    frame_lead = 2;

    // Replay the first tile as a new frame
    set_optional_tile(1);
    $display("%t replaying the first tile of case %s", $realtime, case_name);
    drive_stimulus(128);
    wait_output(40000.0);
    check_complete();
    expect_irq(1'b0, "after the run");
  endtask

  // Core reset: core_clk stopped through a reset release in mid-traffic
  task automatic run_core_reset();
    power_on();
    load_case("workload");
    fork
      drive_stimulus(1 << 30);
      begin
        wait (rows_driven == 40 && word_in_row == 50);
        core_running = 1'b0;
        $display("%t core_clk stopped", $realtime);
        #50.0;
        idle_watch = 1'b1;
        fork
          begin
            #1.0;
            watch_idle_output("while the core is in reset");
          end
        join_none
        pulse_reset(50.0);
        clear_scoreboard();
        abort_row = rows_driven + 1;
      end
    join

    // Replay the case while the core stays in reset for ten rows
    set_unchecked_tile(0);
    flags_allowed = 3'b001;
    $display("%t replaying case %s with the core in reset", $realtime, case_name);
    fork
      drive_stimulus(1 << 30);
      begin
        wait (rows_driven == 10);
        idle_watch = 1'b0;
        #1.3;
        core_running = 1'b1;
        $display("%t core_clk started", $realtime);
        #3000.0;
        expect_irq(1'b1, "after rows were dropped in core reset");
        flags_required = 3'b001;
      end
    join
    wait_output(40000.0);
    check_complete();
    flags_required = 3'b000;
    send_config(ClearInputOverrun);
    #2000.0;
    expect_irq(1'b0, "after the clear word");
  endtask

  // Raise out_hold for a time, then release it
  task automatic hold_output(realtime length);
    out_hold = 1'b1;
    $display("%t out_hold raised for %0.1f us", $realtime, length / 1000.0);
    #(length);
    out_hold = 1'b0;
    $display("%t out_hold released", $realtime);
  endtask

  // Wait until the stimulus has sent a word of a row, counting the rows of every frame of the case
  task automatic wait_pixel_word(int row, int word);
    wait (rows_driven == row && word_in_row == word);
  endtask

  // Clear the output overrun flag and check that irq falls
  task automatic clear_output_overrun();
    send_config(ClearOutputOverrun);
    #2000.0;
    expect_irq(1'b0, "after the clear word");
  endtask

  // Hold after short tile: a hold over the end of a frame whose last tile is short, and a slow output clock
  // with such frames, must not cost the next frame a row
  task automatic run_hold_short_tile();
    int missing;
    power_on();
    frame_lead = 0;
    frame_gap = FrameGap;

    // Hold from 20 us before the last word of a 27-row frame until 4 us after the next frame starts. The short
    // tile's stripes and the next tile's first stripes may drop, but the next tile's last ones must arrive.
    load_case("hold_short_tile");
    set_optional_tile(0);
    set_optional_tile(1);
    flags_allowed = 3'b010;
    fork
      drive_stimulus(1 << 30);
      begin
        wait_pixel_word(12, 119);
        hold_output(40000.0);
      end
    join
    wait_output(40000.0);
    check_complete();
    check_drops_flagged(missing);
    if (missing_last_in_tile(1) > 0) fail("last stripes of tile 1 never arrive");
    clear_output_overrun();

    // Send frames whose last tiles are short with the output clock at 17.1 MHz, which drops most stripes. Every
    // chunk that arrives must be right, and no input row may be lost.
    out_period = 58.5;
    $display("%t output clock period %0.1f ns", $realtime, out_period);
    reset_between();
    load_case("short_tile_slow");
    for (int tile = 0; tile < 5; tile++) begin
      set_optional_tile(tile);
    end
    flags_allowed = 3'b010;
    drive_stimulus(1 << 30);
    wait_output(40000.0);
    check_complete();
    check_drops_flagged(missing);
    if (missing_in_tile(3) == chunk_count_of_tile(3)) fail("no chunk of tile 3 arrives");
    clear_output_overrun();
    out_period = 10.0;
    $display("%t output clock period %0.1f ns", $realtime, out_period);
    reset_between();

    // Hold from 19 us before the end of a frame that ends in a 38-row tile, for 54 us, into a frame with more
    // levels. The next frame's first stripes may drop, but its last ones must arrive.
    load_case("hold_short_levels");
    set_optional_tile(1);
    set_optional_tile(2);
    flags_allowed = 3'b010;
    fork
      drive_stimulus(1 << 30);
      begin
        wait_pixel_word(152, 81);
        hold_output(54000.0);
      end
    join
    wait_output(40000.0);
    check_complete();
    check_drops_flagged(missing);
    if (missing_last_in_tile(2) > 0) fail("last stripes of tile 2 never arrive");
    clear_output_overrun();
  endtask

  // Level increase: tiles with more levels after tiles with fewer, with out_hold low and the interface guide's
  // gap after each short tile, lose no stripe
  task automatic run_level_increase();
    power_on();
    frame_lead = 0;
    frame_gap = FrameGap;
    run_plain("level_increase", 0);
    reset_between();

    // Send the five-level tile as a frame of its own, one cycle after a frame that ends in a full tile
    frame_gap_list = '{FrameGap, 1};
    run_plain("level_increase_frame", 0);
    frame_gap_list.delete();
  endtask

  // Short tile level increase: a frame with one level more after a frame that ends in a short tile, sent after
  // the interface guide's gap with out_hold low at the rated clocks, loses no stripe
  task automatic run_short_tile_level_increase();
    power_on();
    frame_lead = 0;
    frame_gap = FrameGap;

    // Send a two-row five-level 5/3 frame after a four-level 9/7 frame of one 147-row tile
    run_plain("level_rise_short_tile", 0);
    reset_between();

    // Send a one-row frame after the same 147-row frame
    run_plain("level_rise_one_row", 0);
    reset_between();

    // Send a two-row four-level frame after a three-level 147-row frame
    run_plain("level_rise_three_four", 0);
    reset_between();

    // Send short frames of one level more after frames of 34 to 36 rows, from one, two and four levels
    run_plain("level_rise_one_two", 0);
    reset_between();
    run_plain("level_rise_two_three", 0);
    reset_between();
    run_plain("level_rise_four_five", 0);
  endtask

  // Short last tile: frames whose last tile has a few rows behind a full tile, with the gap, lose no stripe
  task automatic run_short_last_tile();
    power_on();
    frame_lead = 0;
    frame_gap = FrameGap;

    // Send a 6-row four-level tile after a 96-row tile
    run_plain("short_last_tile", 0);
    reset_between();

    // Send a 9-row 5/3 tile after a 160-row 9/7 tile, with one level
    run_plain("short_last_tile53", 0);
  endtask

  // LL copy: level count decreases, after which the LL copy must never read an LL buffer word in the cycle that
  // lane 0 writes it. The LL buffer's wrapper asserts this, and every chunk is compared.
  task automatic run_ll_copy();
    int missing;
    power_on();
    frame_lead = 0;

    // Follow a five-level tile with a one-level tile in its frame, four times, with 3000 idle cycles after
    // each gap. The five-level tile may lose stripes of levels 2 to 5 and the one-level tile any stripe
    // (interface guide, section Drops at a level count decrease), each with the output overrun flag.
    frame_gap = FrameGap + 3000;
    load_case("ll_copy_levels");
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      set_optional_levels(4 * repeat_index + 2, 2, 5);
      set_optional_tile(4 * repeat_index + 3);
    end
    flags_allowed = 3'b010;
    drive_stimulus(1 << 30);
    wait_output(40000.0);
    check_complete();
    check_drops_flagged(missing);
    if (missing > 0) clear_output_overrun();
    reset_between();

    // Hold from 1.85 us before the first of two one-row frames until ten words into the second
    frame_gap = FrameGap;
    load_case("ll_copy_rows");
    set_optional_tile(1);
    set_optional_tile(2);
    flags_allowed = 3'b010;
    fork
      drive_stimulus(1 << 30);
      begin
        wait (rows_driven == 64);
        wait (!frame_open);
        #((FrameGap + 2 + frame_lead) * pix_period - 1850.0);
        out_hold = 1'b1;
        $display("%t out_hold raised before the first one-row frame", $realtime);
        wait_pixel_word(65, 10);
        out_hold = 1'b0;
        $display("%t out_hold released", $realtime);
      end
    join
    wait_output(40000.0);
    check_complete();
    check_drops_flagged(missing);
    if (missing > 0) clear_output_overrun();
  endtask

  // Hold at stripe free: a short hold that keeps the second tile's first level-1 stripe in its buffer until
  // about the time that the level's third stripe starts in the same buffer. The start of the hold steps by a
  // quarter of a pixel clock cycle across that time. The third stripe may drop, but only with the output overrun
  // flag and irq.
  task automatic run_hold_stripe_free();
    realtime start_ns;
    realtime step_ns;
    realtime length_ns;
    realtime delay_ns;
    int steps;
    int missing;
    int dropped_steps;
    if (!$value$plusargs("hold_start_ns=%f", start_ns)) start_ns = HoldSweepStart;
    if (!$value$plusargs("hold_step_ns=%f", step_ns)) step_ns = pix_period / 4.0;
    if (!$value$plusargs("hold_steps=%d", steps)) steps = HoldSweepSteps;
    if (!$value$plusargs("hold_ns=%f", length_ns)) length_ns = HoldSweepLength;
    power_on();
    frame_lead = 0;
    frame_gap = FrameGap;
    load_case("hold_stripe_free");
    dropped_steps = 0;
    for (int step = 0; step < steps; step++) begin
      if (step > 0) reset_between();
      clear_scoreboard();
      set_optional_tile(1);
      flags_allowed = 3'b010;
      flagged_headers[1] = 0;
      delay_ns = start_ns + step * step_ns;
      $display("%t hold step %0d: out_hold rises %0.3f ns after the first word of the second frame", $realtime,
               step, delay_ns);
      fork
        drive_stimulus(1 << 30);
        begin
          wait (rows_driven == 128 && word_in_row == 1);
          #(delay_ns);
          hold_output(length_ns);
        end
      join
      wait_output(20000.0);
      check_complete();
      check_drops_flagged(missing);
      if (missing > 0) dropped_steps++;
    end
    $display("%t %0d of %0d hold steps dropped a stripe", $realtime, dropped_steps, steps);
  endtask

  // Raise out_hold for hold_high of every hold_period, starting hold_phase after the call, while duty_on is set
  bit duty_on = 1'b0;

  task automatic duty_hold_output(realtime hold_high, realtime hold_period, realtime hold_phase);
    #(hold_phase);
    while (duty_on) begin
      out_hold = 1'b1;
      #(hold_high);
      out_hold = 1'b0;
      if (duty_on) #(hold_period - hold_high);
    end
  endtask

  // Drive the loaded case, with a duty-cycled hold from its start when hold_high is above zero, and check that
  // every chunk that arrives is right and that no input row is lost. Stripes may drop, each with the output
  // overrun flag. Return whether the input overrun flag was seen.
  task automatic run_with_drops(realtime hold_high, realtime hold_period, realtime hold_phase, output bit lost);
    int missing;
    clear_scoreboard();
    for (int tile = 0; tile < 256; tile++) begin
      set_optional_tile(tile);
    end
    flags_allowed = 3'b010;
    flagged_headers[0] = 0;
    flagged_headers[1] = 0;
    overrun_frame = -1;
    wrong_chunks = 0;
    if (hold_high > 0.0) begin
      $display("%t out_hold high for %0.3f us of every %0.3f us from %0.3f ns after the stimulus starts",
               $realtime, hold_high / 1000.0, hold_period / 1000.0, hold_phase);
    end

    // Keep the hold going until the output is complete
    duty_on = (hold_high > 0.0);
    fork
      begin
        drive_stimulus(1 << 30);
        wait_output(40000.0);
        duty_on = 1'b0;
      end
      if (hold_high > 0.0) duty_hold_output(hold_high, hold_period, hold_phase);
    join
    out_hold = 1'b0;
    check_complete();
    check_drops_flagged(missing);
    if (overrun_frame >= 0) begin
      $display("%t the first header with the output overrun flag arrived after frame %0d started", $realtime,
               overrun_frame);
    end

    // Clear the output overrun flag, after which irq must fall, because no input row may have been lost
    send_config(ClearOutputOverrun);
    #2000.0;
    $display("%t case %s: %0d chunks dropped, %0d wrong chunks, %0d headers with the input overrun flag, irq %b",
             $realtime, case_name, missing, wrong_chunks, flagged_headers[0], irq);
    lost = (flagged_headers[0] > 0) || (irq !== 1'b0);
    expect_irq(1'b0, "after the output overrun flag is cleared");
  endtask

  // Duty hold: three frames of one full tile each, 9/7 with one level, 5/3 with three levels and 9/7 with four
  // levels, with the interface guide's gap and out_hold high for 2 us of every 3 us, as a receiver that takes a
  // third of the bus holds it. The hold starts later by a twelfth of its period in each step. Stripes may drop
  // with the output overrun flag, but every row of every tile must be transformed.
  task automatic run_duty_hold();
    realtime phase;
    bit lost;
    int lost_steps;
    power_on();
    frame_lead = 0;
    frame_gap = FrameGap;
    load_case("full_tile_frames");
    lost_steps = 0;
    for (int step = 0; step < DutyHoldSteps; step++) begin
      if (step > 0) reset_between();
      phase = step * DutyHoldPeriod / DutyHoldSteps;
      $display("%t duty hold step %0d: hold phase %0.1f ns", $realtime, step, phase);
      run_with_drops(DutyHoldHigh, DutyHoldPeriod, phase, lost);
      if (lost) lost_steps++;
    end
    $display("%t %0d of %0d duty hold steps lost input rows", $realtime, lost_steps, DutyHoldSteps);
  endtask

  // Drive a case with out_hold low and the output clock as set, starting the stimulus later by a quarter of an
  // output period in each step
  task automatic run_slow_steps(string name);
    realtime delay;
    bit lost;
    int lost_steps;
    load_case(name);
    lost_steps = 0;
    for (int step = 0; step < SlowOutputSteps; step++) begin
      if (step > 0) reset_between();
      delay = step * out_period / SlowOutputSteps;
      $display("%t slow output step %0d: output clock period %0.3f ns, stimulus delayed by %0.3f ns", $realtime,
               step, out_period, delay);
      #(delay);
      run_with_drops(0.0, 0.0, 0.0, lost);
      if (lost) lost_steps++;
    end
    $display("%t %0d of %0d slow output steps lost input rows", $realtime, lost_steps, SlowOutputSteps);
  endtask

  // Slow output: the three frames of the duty hold run with out_hold low and out_clk at 33.6 MHz. Stripes may
  // drop with the output overrun flag, but every row of every tile must be transformed.
  task automatic run_slow_output();
    out_period = SlowOutputPeriod;
    power_on();
    frame_lead = 0;
    frame_gap = FrameGap;
    run_slow_steps("full_tile_frames");
  endtask

  // Slow output after a short tile: a five-level 9/7 frame of 130 rows, whose last tile has two rows, then a
  // clear word of the output overrun flag and a three-level 5/3 frame of 64 rows, with out_hold low and out_clk
  // at 18.9 MHz. Stripes may drop with the output overrun flag, but all 64 rows of the last tile must be
  // transformed.
  task automatic run_slow_output_short_tile();
    out_period = SlowShortTilePeriod;
    power_on();
    frame_lead = 0;
    frame_gap = FrameGap;
    cleared_tile = 2;
    run_slow_steps("slow_output_short_tile");

    // Send a one-level frame after a three-level frame that ends in a 30-row tile, with out_clk at 17.5 MHz.
    // The random sequences of three frames lose the rows of the one-level frame's first tile here.
    out_period = SlowOneLevelPeriod;
    reset_between();
    run_slow_steps("short_tile_one_level");
  endtask

  // Read the gaps after the first frames from a comma-separated list into frame_gap_list
  task automatic read_gap_list(string text);
    int start;
    frame_gap_list.delete();
    start = 0;
    for (int position = 0; position <= text.len(); position++) begin
      if (position == text.len() || text.getc(position) == ",") begin
        if (position > start) frame_gap_list.push_back(text.substr(start, position - 1).atoi());
        start = position + 1;
      end
    end
    $display("%t gaps of %s cycles after the first %0d frames, %0d after the others", $realtime, text,
             frame_gap_list.size(), frame_gap);
  endtask

  // Any case with the timing given by plusargs, for debugging. +gaps gives the gaps after the first frames as a
  // comma-separated list, and +gap the gap after the others.
  task automatic run_any_case();
    string name;
    string gaps;
    int blank;
    realtime hold_high;
    realtime hold_period;
    realtime hold_phase;
    bit lost;
    if (!$value$plusargs("case=%s", name)) name = "workload";
    if (!$value$plusargs("blank=%d", blank)) blank = 0;
    void'($value$plusargs("lead=%d", frame_lead));
    void'($value$plusargs("gap=%d", frame_gap));
    if ($value$plusargs("gaps=%s", gaps)) read_gap_list(gaps);
    void'($value$plusargs("pause_row=%d", pause_row));
    void'($value$plusargs("pause=%d", pause_cycles));
    if ($value$plusargs("out_ns=%f", out_period)) out_period = round_period(out_period);
    void'($value$plusargs("out_phase_ns=%f", out_phase));
    void'($value$plusargs("clear_tile=%d", cleared_tile));
    if (!$value$plusargs("hold_high_ns=%f", hold_high)) hold_high = 0.0;
    if (!$value$plusargs("hold_period_ns=%f", hold_period)) hold_period = DutyHoldPeriod;
    if (!$value$plusargs("hold_phase_ns=%f", hold_phase)) hold_phase = 0.0;
    $display("%t output clock period %0.3f ns, started %0.3f ns late", $realtime, out_period, out_phase);
    power_on();

    // Allow dropped stripes with +drops or a hold, and check every chunk that arrives
    if ($test$plusargs("drops") || hold_high > 0.0) begin
      load_case(name);
      blank_cycles = blank;
      run_with_drops(hold_high, hold_period, hold_phase, lost);
    end else begin
      run_plain(name, blank);
    end
  endtask

  // Watchdog
  initial begin : watchdog
    #1.0;
    #(watchdog_ns);
    abort_run($sformatf("watchdog: run %s is still busy after %0.0f us", test_name, watchdog_ns / 1000.0));
  end

  // Run selection
  initial begin : main
    realtime period;
    $timeformat(-9, 1, " ns", 13);
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      flagged_headers[bit_index] = 0;
    end
    for (int level = 0; level < 6; level++) begin
      last_order[level] = -1;
    end
    if ($value$plusargs("period_ns=%f", period)) core_period = round_period(period);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    case (test_name)
      "capacity", "frame_short", "hold_short_tile": watchdog_ns = 3000000.0;
      "ll_copy": watchdog_ns = 4000000.0;
      "hold_stripe_free": watchdog_ns = 10000000.0;
      "duty_hold": watchdog_ns = 15000000.0;
      "slow_output": watchdog_ns = 6000000.0;
      "slow_output_short_tile": watchdog_ns = 6000000.0;
      "case": watchdog_ns = 4000000.0;
      "short_tile_gap", "short_frame_gap": watchdog_ns = 4000000.0;
      "short_tile_level_increase": watchdog_ns = 3000000.0;
      default: watchdog_ns = 1500000.0;
    endcase
    $display("%t run %s: core %0.3f ns, pixel %0.3f ns, output %0.3f ns", $realtime, test_name, core_period,
             pix_period, out_period);

    case (test_name)
      "workload": run_workload();
      "capacity": run_capacity();
      "lossless53": begin
        power_on();
        run_plain("lossless53", 16);
      end
      "l1_97": run_flags_then_case();
      "l5_97": begin
        power_on();
        run_plain("l5_97", 40);
      end
      "cfgchange": begin
        power_on();
        run_plain("cfgchange", 0);
      end
      "frame_short": run_frame_short();
      "hold": run_hold();
      "core_stop": run_core_stop();
      "out_reset": run_out_reset();
      "first_cycle": run_first_cycle();
      "core_reset": run_core_reset();
      "short_tile_gap": run_short_tile_gap();
      "short_frame_gap": run_short_frame_gap();
      "short_tile_levels": run_short_tile_levels();
      "hold_short_tile": run_hold_short_tile();
      "level_increase": run_level_increase();
      "short_tile_level_increase": run_short_tile_level_increase();
      "short_last_tile": run_short_last_tile();
      "ll_copy": run_ll_copy();
      "hold_stripe_free": run_hold_stripe_free();
      "duty_hold": run_duty_hold();
      "slow_output": run_slow_output();
      "slow_output_short_tile": run_slow_output_short_tile();
      "case": run_any_case();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("%t run %s done: %0d faults, %0d chunks and %0d words received, %0d holds of five edges", $realtime,
             test_name, errors, received_chunks, received_words, hold_stops);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
