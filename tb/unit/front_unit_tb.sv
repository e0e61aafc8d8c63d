// Pixel input, scheduler and LL buffer unit testbench

`timescale 1ns / 1ps

module front_unit_tb;

  localparam real CORE_HALF = 3.7035;
  localparam real PIXEL_HALF = 5.5555;
  int lane_latency = 40;

  // Clocks and resets

  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  bit   pix_clock_run = 1'b1;
  logic rst_n = 1'b0;
  logic pix_rst_n = 1'b0;
  bit   core_clock_run = 1'b1;

  always #(CORE_HALF) core_clk = core_clock_run ? ~core_clk : 1'b0;
  real pixel_phase = 0.0;

  initial begin
    void'($value$plusargs("pixel_phase=%f", pixel_phase));
    #(pixel_phase);
    forever #(PIXEL_HALF) pix_clk = pix_clock_run ? ~pix_clk : 1'b0;
  end

  // Pixel bus

  logic [23:0] pix_data = 24'd0;
  logic        pix_fval = 1'b0;
  logic        pix_lval = 1'b0;
  logic        pix_cfg = 1'b0;

  // Interconnect

  logic        ibuf_write_enable;
  logic [7:0]  ibuf_write_address;
  logic [31:0] ibuf_write_data;
  logic [31:0] ibuf_write_mask;
  logic        ibuf_read_enable;
  logic [7:0]  ibuf_read_address;
  logic [31:0] ibuf_read_data;
  logic [1:0]  row_release_toggle;
  logic [17:0] row_release_info;
  logic [1:0]  row_free_toggle;
  logic        event_request;
  logic [4:0]  event_data;
  logic        event_acknowledge;

  logic        ll_read_enable;
  logic [7:0]  ll_read_address;
  logic [31:0] ll_read_data;
  logic        ll_row_done;
  logic [2:0]  ll_row_level;
  logic        ll_row_slot;
  logic [1:0]  ll_row_bank;
  logic        ll_row_last;

  logic        pair_valid;
  logic [15:0] pair_even;
  logic [15:0] pair_odd;
  logic [6:0]  pair_index;
  logic        pair_final;
  logic [29:0] pair_tag;

  logic [11:0] bank_levels;
  logic [3:0]  bank_filter;
  logic [31:0] bank_tile;

  logic        input_overrun_event;
  logic        bad_config_event;
  logic        clear_event;
  logic [2:0]  clear_mask;
  logic [2:0]  flags;
  logic        irq;

  logic        coef_valid = 1'b0;
  logic [15:0] coef_low = 16'd0;
  logic [2:0]  coef_level = 3'd0;
  logic [6:0]  coef_column = 7'd0;
  logic [7:0]  coef_row = 8'd0;
  logic [1:0]  coef_bank = 2'd0;
  logic        coef_last_low = 1'b0;

  logic        llbuf_write_enable;
  logic [7:0]  llbuf_write_address;
  logic [31:0] llbuf_write_data;
  logic [31:0] llbuf_write_mask;
  logic        llbuf_read_enable;
  logic [7:0]  llbuf_read_address;
  logic [31:0] llbuf_read_data;

  logic        copy_read_request;
  logic [7:0]  copy_read_address;
  logic        copy_read_grant;
  logic [31:0] copy_read_data;

  // Units under test

  pix_in u_pix_in (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .pix_data(pix_data),
    .pix_fval(pix_fval),
    .pix_lval(pix_lval),
    .pix_cfg(pix_cfg),
    .ibuf_write_enable(ibuf_write_enable),
    .ibuf_write_address(ibuf_write_address),
    .ibuf_write_data(ibuf_write_data),
    .ibuf_write_mask(ibuf_write_mask),
    .row_release_toggle(row_release_toggle),
    .row_release_info(row_release_info),
    .row_free_toggle(row_free_toggle),
    .event_request(event_request),
    .event_data(event_data),
    .event_acknowledge(event_acknowledge)
  );

  mem_2p_256x32 #(
    .SAME_CLOCK(0)
  ) u_ibuf (
    .write_clock(pix_clk),
    .write_enable(ibuf_write_enable),
    .write_address(ibuf_write_address),
    .write_data(ibuf_write_data),
    .write_mask(ibuf_write_mask),
    .read_clock(core_clk),
    .read_enable(ibuf_read_enable),
    .read_address(ibuf_read_address),
    .read_data(ibuf_read_data)
  );

  row_sched u_row_sched (
    .clk(core_clk),
    .rst_n(rst_n),
    .row_release_toggle(row_release_toggle),
    .row_release_info(row_release_info),
    .row_free_toggle(row_free_toggle),
    .event_request(event_request),
    .event_data(event_data),
    .event_acknowledge(event_acknowledge),
    .ibuf_read_enable(ibuf_read_enable),
    .ibuf_read_address(ibuf_read_address),
    .ibuf_read_data(ibuf_read_data),
    .ll_read_enable(ll_read_enable),
    .ll_read_address(ll_read_address),
    .ll_read_data(ll_read_data),
    .ll_row_done(ll_row_done),
    .ll_row_level(ll_row_level),
    .ll_row_slot(ll_row_slot),
    .ll_row_bank(ll_row_bank),
    .ll_row_last(ll_row_last),
    .stripe_wait(5'd0),
    .stripe_wait_tile(40'd0),
    .stripe_next_buffer(5'd0),
    .ll_stripe_wait(8'd0),
    .ll_stripe_tile(24'd0),
    .pair_valid(pair_valid),
    .pair_even(pair_even),
    .pair_odd(pair_odd),
    .pair_index(pair_index),
    .pair_final(pair_final),
    .pair_tag(pair_tag),
    .bank_levels(bank_levels),
    .bank_filter(bank_filter),
    .bank_tile(bank_tile),
    .input_overrun_event(input_overrun_event),
    .bad_config_event(bad_config_event),
    .clear_event(clear_event),
    .clear_mask(clear_mask)
  );

  ll_buf u_ll_buf (
    .clk(core_clk),
    .rst_n(rst_n),
    .coef_valid(coef_valid),
    .coef_low(coef_low),
    .coef_level(coef_level),
    .coef_column(coef_column),
    .coef_row(coef_row),
    .coef_bank(coef_bank),
    .coef_last_low(coef_last_low),
    .bank_levels(bank_levels),
    .llbuf_write_enable(llbuf_write_enable),
    .llbuf_write_address(llbuf_write_address),
    .llbuf_write_data(llbuf_write_data),
    .llbuf_write_mask(llbuf_write_mask),
    .llbuf_read_enable(llbuf_read_enable),
    .llbuf_read_address(llbuf_read_address),
    .llbuf_read_data(llbuf_read_data),
    .sched_read_enable(ll_read_enable),
    .sched_read_address(ll_read_address),
    .sched_read_data(ll_read_data),
    .copy_read_request(copy_read_request),
    .copy_read_address(copy_read_address),
    .copy_read_grant(copy_read_grant),
    .copy_read_data(copy_read_data),
    .row_done(ll_row_done),
    .row_level(ll_row_level),
    .row_slot(ll_row_slot),
    .row_bank(ll_row_bank),
    .row_last(ll_row_last)
  );

  mem_2p_256x32 #(
    .SAME_CLOCK(1)
  ) u_llbuf (
    .write_clock(core_clk),
    .write_enable(llbuf_write_enable),
    .write_address(llbuf_write_address),
    .write_data(llbuf_write_data),
    .write_mask(llbuf_write_mask),
    .read_clock(core_clk),
    .read_enable(llbuf_read_enable),
    .read_address(llbuf_read_address),
    .read_data(llbuf_read_data)
  );

  error_flags u_error_flags (
    .clk(core_clk),
    .rst_n(rst_n),
    .input_overrun_event(input_overrun_event),
    .output_overrun_event(1'b0),
    .bad_config_event(bad_config_event),
    .clear_event(clear_event),
    .clear_mask(clear_mask),
    .flags(flags),
    .irq(irq)
  );

  // Bookkeeping

  int errors = 0;
  int frame_gap = 16;
  longint core_cycle = 0;
  longint last_pair_cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Coefficient value that the lane stand-in gives LL column c of row j at a level
  function automatic logic [15:0] ll_value(input int tile, input int level, input int row, input int column);
    int value;
    value = (tile * 131 + level * 977 + row * 61 + column * 7) ^ (row << 9) ^ (tile << 12);
    return value[15:0];
  endfunction

  // Level shift of a pixel
  function automatic logic [15:0] shifted(input int pixel, input bit filter);
    int value;
    value = filter ? pixel - 2048 : (pixel - 2048) * 2;
    return value[15:0];
  endfunction

  // Pixel source: even pixel is the frame row, odd pixel is the frame code and the word
  function automatic logic [23:0] pixel_word(input int frame, input int row, input int word);
    logic [11:0] even;
    logic [11:0] odd;
    even = row[11:0];
    odd = {frame[4:0], word[6:0]};
    return {odd, even};
  endfunction

  // Expected tiles, written by the pixel driver

  typedef struct {
    int frame;
    int first_row;
    int rows;
    bit filter;
    int levels;
    bit any_rows;
  } expected_tile_t;

  expected_tile_t expected_tiles[$];
  bit short_rows [int];

  // Observed tiles and passes

  typedef struct {
    int frame;
    int first_row;
    int rows;
    bit filter;
    int levels;
  } tile_t;

  typedef struct {
    int level;
    bit row_valid;
    int row;
    bit last;
    int row_tile;
    int close;
    int close_row;
    int close_tile;
  } pass_t;

  tile_t tiles [int];
  int    tile_index [int];
  pass_t passes[$];
  longint level_start [5];
  int tiles_seen = 0;

  // Pixel driver

  int pending_filter = 0;
  int pending_levels = 5;
  int pending_height = 128;

  task automatic word(input bit fval, input bit lval, input bit cfg, input logic [23:0] data);
    @(negedge pix_clk);
    pix_fval = fval;
    pix_lval = lval;
    pix_cfg = cfg;
    pix_data = data;
  endtask

  task automatic config_word(input logic [23:0] data, input bit fval);
    word(fval, 1'b0, 1'b1, data);
    if (data[23:20] == 4'hC && data[18:16] >= 1 && data[18:16] <= 5 && data[15:12] >= 2 && data[15:12] <= 8) begin
      pending_filter = data[19];
      pending_levels = data[18:16];
      pending_height = 32 * data[15:12];
    end
  endtask

  // Frame blanking after a frame whose last tile has one row
  task automatic blank_words(input int count);
    for (int g = 0; g < count; g++) begin
      word(1'b0, 1'b0, 1'b0, 24'd0);
    end
  endtask

  // Send a frame; a row listed as short ends after short_length words, and a configuration word can go in mid-row
  task automatic send_frame(input int frame, input int rows, input int gap, input int short_row, input int short_length,
                            input int config_row, input logic [23:0] config_data, input int loose_tile);
    int tile_row;
    int height;
    $display("frame %0d: %0d rows, gap %0d, filter %0d, levels %0d", frame, rows, gap, pending_filter, pending_levels);
    tile_row = 0;
    height = 0;
    for (int row = 0; row < rows; row++) begin
      // Record the tile that starts here with the configuration in effect
      if (tile_row == 0) begin
        expected_tile_t tile;
        height = pending_height;
        tile.frame = frame;
        tile.first_row = row;
        tile.rows = (rows - row < height) ? rows - row : height;
        tile.filter = pending_filter[0];
        tile.levels = pending_levels;
        tile.any_rows = (expected_tiles.size() == loose_tile);
        expected_tiles.push_back(tile);
      end

      for (int w = 0; w < 128; w++) begin
        if (row == config_row && w == 50) begin
          config_word(config_data, 1'b1);
        end
        if (row == short_row && w == short_length) begin
          short_rows[frame * 4096 + row] = 1'b1;
          break;
        end
        word(1'b1, 1'b1, 1'b0, pixel_word(frame, row, w));
      end

      for (int g = 0; g < gap; g++) begin
        word(1'b1, 1'b0, 1'b0, 24'd0);
      end

      tile_row = (tile_row + 1 == height) ? 0 : tile_row + 1;
    end
    word(1'b0, 1'b0, 1'b0, 24'd0);
  endtask

  // Lane stand-in: LL rows of each pass after a fixed latency

  typedef struct {
    longint start;
    int level;
    int bank;
    int row;
    bit last;
    int tile;
    int width;
  } emission_t;

  emission_t emissions[$];

  typedef struct {
    logic [7:0] address;
    logic [31:0] mask;
    logic [15:0] value;
  } write_t;

  write_t expected_writes[$];

  // LL row that a pass emits, from the lane tables
  task automatic pass_emission(input bit filter, input bit row_valid, input int row, input bit last, input int close, input int close_row,
                               output bit emits, output int j, output bit last_low, output bit from_close);
    int n;
    int m;
    emits = 0;
    j = 0;
    last_low = 0;
    from_close = 0;
    if (close != 0) begin
      n = close_row + 1;
      emits = 1;
      from_close = 1;
      if (!filter) begin
        if (close == 1 && n % 2 == 0) begin
          j = (n - 2) / 2;
          last_low = 1;
        end else if (close == 1) begin
          j = (n - 3) / 2;
        end else begin
          j = (n - 1) / 2;
          last_low = 1;
        end
      end else begin
        j = (n - 1) / 2;
        last_low = 1;
      end
    end else if (row_valid) begin
      if (row == 0) begin
        emits = last;
        last_low = 1;
      end else if (!filter) begin
        if (row % 2 == 1) begin
          m = (row - 1) / 2;
          emits = last && m >= 1;
          j = m - 1;
        end else begin
          m = (row - 2) / 2;
          emits = m >= 1;
          j = m - 1;
        end
      end else begin
        if (row % 2 == 1) begin
          m = (row - 1) / 2;
          emits = last;
          j = m;
          last_low = 1;
        end else begin
          emits = 1;
          j = row / 2 - 1;
        end
      end
    end
  endtask

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      emissions.delete();
      expected_writes.delete();
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= 1'b0;
      if (emissions.size() != 0 && emissions[0].start <= core_cycle) begin
        emission_t e;
        int column;
        int levels;
        int base;
        int place;
        write_t expected;
        e = emissions[0];
        column = int'(core_cycle - e.start);
        if (!u_row_sched.bank_used[e.bank]) begin
          fail($sformatf("bank %0d released before its coefficients left the lanes", e.bank));
        end
        coef_valid <= 1'b1;
        coef_low <= ll_value(e.tile, e.level, e.row, column);
        coef_level <= 3'(e.level);
        coef_column <= 7'(column);
        coef_row <= 8'(e.row);
        coef_bank <= 2'(e.bank);
        coef_last_low <= e.last;

        // Predict the LL buffer write
        levels = bank_levels[3 * e.bank +: 3];
        base = 256 - (512 >> e.level);
        place = (e.level < levels) ? e.row % 2 : e.row % 4;
        expected.address = 8'(base + place * (64 >> (e.level - 1)) + column / 2);
        expected.mask = (column % 2 == 1) ? 32'hFFFF_0000 : 32'h0000_FFFF;
        expected.value = ll_value(e.tile, e.level, e.row, column);
        if (e.level <= levels) begin
          expected_writes.push_back(expected);
        end

        if (column == e.width - 1) begin
          void'(emissions.pop_front());
        end
      end
    end
  end

  // LL buffer shadow and write check

  logic [31:0] shadow [256];
  bit          shadow_known [256];

  always @(posedge core_clk) begin
    if (llbuf_write_enable) begin
      if (expected_writes.size() == 0) begin
        fail($sformatf("unexpected LL write at %0d", llbuf_write_address));
      end else begin
        write_t expected;
        expected = expected_writes.pop_front();
        if (expected.address != llbuf_write_address || expected.mask != llbuf_write_mask
            || (llbuf_write_data & llbuf_write_mask) != ({expected.value, expected.value} & expected.mask)) begin
          fail($sformatf("LL write %0d mask %h data %h, expected %0d mask %h value %h", llbuf_write_address, llbuf_write_mask,
                         llbuf_write_data, expected.address, expected.mask, expected.value));
        end
      end
      shadow[llbuf_write_address] = (shadow[llbuf_write_address] & ~llbuf_write_mask) | (llbuf_write_data & llbuf_write_mask);
      shadow_known[llbuf_write_address] = 1'b1;
    end
  end

  // Copy port, used the way the assembler would

  logic       copy_want = 1'b0;
  logic [7:0] copy_want_address = 8'd0;
  int         copy_checks = 0;

  typedef struct {
    longint due;
    logic [31:0] value;
    bit known;
    logic [7:0] address;
  } copy_t;

  copy_t copies[$];

  // Never ask for the word that the buffer writes in the same cycle
  assign copy_read_request = copy_want & ~(llbuf_write_enable & (llbuf_write_address == copy_want_address));
  assign copy_read_address = copy_want_address;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      copies.delete();
    end else begin
      if (copy_read_grant !== (copy_read_request & ~ll_read_enable)) begin
        fail("copy grant differs from request and no scheduler read");
      end

      if (copy_read_grant) begin
        copy_t copy;
        copy.due = core_cycle + 2;
        copy.value = shadow[copy_read_address];
        copy.known = shadow_known[copy_read_address];
        copy.address = copy_read_address;
        copies.push_back(copy);
      end

      if (copies.size() != 0 && copies[0].due == core_cycle) begin
        copy_t copy;
        copy = copies.pop_front();
        copy_checks++;
        if (copy.known && copy_read_data !== copy.value) begin
          fail($sformatf("copy read of %0d gave %h, expected %h", copy.address, copy_read_data, copy.value));
        end
      end

      copy_want <= ($urandom % 4) == 0;
      copy_want_address <= 8'($urandom);
    end
  end

  // Pair interface monitor

  logic [2:0]  tag_level;
  logic        tag_row_valid;
  logic [7:0]  tag_row;
  logic        tag_last;
  logic        tag_filter;
  logic [1:0]  tag_bank;
  logic [1:0]  tag_close;
  logic [7:0]  tag_close_row;
  logic        tag_close_filter;
  logic [1:0]  tag_close_bank;

  assign {tag_level, tag_row_valid, tag_row, tag_last, tag_filter, tag_bank, tag_close, tag_close_row, tag_close_filter, tag_close_bank} = pair_tag[29:1];

  logic [29:0] pass_tag;
  int          pass_index = 0;
  bit          in_pass = 0;
  int          pass_tile = 0;
  int          pass_close_tile = 0;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pass = 0;
    end else if (pair_valid) begin
      int level;
      int pairs;
      level = tag_level;
      pairs = 128 >> (level - 1);

      if (pair_index == 0) begin
        pass_t pass;
        bit emits;
        int j;
        bit last_low;
        bit from_close;
        int emit_bank;

        if (in_pass) begin
          fail("pass started before the previous one ended");
        end
        if (level < 1 || level > 5) begin
          fail($sformatf("bad level %0d", level));
          level = 1;
        end
        if (pair_tag[0] != 1'b0) begin
          fail("reserved tag bit set");
        end
        if (level_start[level - 1] != 0 && core_cycle - level_start[level - 1] < 16) begin
          fail($sformatf("level %0d passes %0d cycles apart", level, core_cycle - level_start[level - 1]));
        end
        level_start[level - 1] = core_cycle;

        in_pass = 1;
        pass_tag = pair_tag;
        pass_index = 0;
        pass_tile = bank_tile[8 * tag_bank +: 8];
        pass_close_tile = bank_tile[8 * tag_close_bank +: 8];

        // Number tiles in order of their first level 1 row within the check period
        if (level == 1 && tag_row_valid && tag_row == 0) begin
          tile_index[pass_tile] = tiles_seen;
        end

        pass.level = level;
        pass.row_valid = tag_row_valid;
        pass.row = tag_row;
        pass.last = tag_last;
        pass.row_tile = (tag_row_valid && tile_index.exists(pass_tile)) ? tile_index[pass_tile] : -1;
        pass.close = tag_close;
        pass.close_row = tag_close_row;
        pass.close_tile = (tag_close != 0 && tile_index.exists(pass_close_tile)) ? tile_index[pass_close_tile] : -1;
        passes.push_back(pass);

        if (tag_close != 0 && tag_close_filter != bank_filter[tag_close_bank]) begin
          fail("close filter differs from its bank");
        end
        if (tag_row_valid && tag_filter != bank_filter[tag_bank]) begin
          fail("row filter differs from its bank");
        end

        // Open a tile at its first level 1 row
        if (level == 1 && tag_row_valid && tag_row == 0) begin
          tile_t tile;
          tile.frame = (tag_filter ? int'($signed(pair_odd)) + 2048 : int'($signed(pair_odd)) / 2 + 2048) >> 7;
          tile.first_row = tag_filter ? int'($signed(pair_even)) + 2048 : int'($signed(pair_even)) / 2 + 2048;
          tile.rows = -1;
          tile.filter = tag_filter;
          tile.levels = bank_levels[3 * tag_bank +: 3];
          tiles[tiles_seen] = tile;
          tiles_seen++;
        end
        if (level == 1 && tag_row_valid && tag_last) begin
          if (tile_index.exists(pass_tile)) begin
            tiles[tile_index[pass_tile]].rows = tag_row + 1;
          end
        end

        // Schedule the LL row of this pass in the lane stand-in
        pass_emission(tag_close != 0 ? tag_close_filter : tag_filter, tag_row_valid, tag_row, tag_last, tag_close, tag_close_row,
                      emits, j, last_low, from_close);
        if (emits) begin
          emission_t e;
          emit_bank = from_close ? tag_close_bank : tag_bank;
          e.start = core_cycle + lane_latency;
          e.level = level;
          e.bank = emit_bank;
          e.row = j;
          e.last = last_low;
          e.tile = bank_tile[8 * emit_bank +: 8];
          e.width = pairs;
          emissions.push_back(e);
        end
      end else begin
        if (!in_pass) begin
          fail("pair outside a pass");
        end
        if (pair_tag != pass_tag) begin
          fail("tag changed inside a pass");
        end
        if (pair_index != pass_index + 1) begin
          fail($sformatf("pair index %0d after %0d", pair_index, pass_index));
        end
        if (core_cycle != last_pair_cycle + 1) begin
          fail("gap inside a pass");
        end
        pass_index = pair_index;
      end

      // Check the data of the pair
      if (!tag_row_valid) begin
        if (pair_even != 0 || pair_odd != 0) begin
          fail("closing pass alone with data");
        end
      end else if (level == 1) begin
        if (tile_index.exists(pass_tile)) begin
          int frame;
          int frame_row;
          frame = tiles[tile_index[pass_tile]].frame;
          frame_row = tiles[tile_index[pass_tile]].first_row + tag_row;
          if (short_rows.exists(frame * 4096 + frame_row)) begin
            if (pair_even != 0 || pair_odd != 0) begin
              fail($sformatf("blank row %0d of frame %0d has data", frame_row, frame));
            end
          end else begin
            logic [23:0] pixels;
            pixels = pixel_word(frame, frame_row, pair_index);
            if (pair_even != shifted(pixels[11:0], tag_filter) || pair_odd != shifted(pixels[23:12], tag_filter)) begin
              fail($sformatf("level 1 pair %0d of row %0d frame %0d: %h %h", pair_index, frame_row, frame, pair_even, pair_odd));
            end
          end
        end else begin
          fail("level 1 row of an unknown tile");
        end
      end else begin
        if (pair_even != ll_value(pass_tile, level - 1, tag_row, 2 * pair_index)
            || pair_odd != ll_value(pass_tile, level - 1, tag_row, 2 * pair_index + 1)) begin
          fail($sformatf("level %0d pair %0d of row %0d tile %0d: %h %h", level, pair_index, tag_row, pass_tile, pair_even, pair_odd));
        end
      end

      if (pair_final) begin
        if (pair_index != pairs - 1) begin
          fail($sformatf("final pair at index %0d", pair_index));
        end
        in_pass = 0;
      end else if (pair_index == pairs - 1) begin
        fail("missing final pair");
      end
      last_pair_cycle = core_cycle;
    end else if (in_pass) begin
      fail("pass interrupted");
      in_pass = 0;
    end
  end

  // LL rows waiting in the scheduler never exceed the two slots of a level

  always @(posedge core_clk) begin
    if (rst_n) begin
      for (int i = 1; i < 5; i++) begin
        if (u_row_sched.queue_count[i] == 2'd3) begin
          fail($sformatf("LL row queue of level %0d overflowed", i + 1));
        end
      end
    end
  end

  // Longest wait of an accepted level 1 row for its pass

  int level1_wait_max = 0;

  always @(posedge core_clk) begin
    if (rst_n && u_row_sched.level1_take && int'(u_row_sched.level1_age) > level1_wait_max) begin
      level1_wait_max = int'(u_row_sched.level1_age);
    end
  end


  // Reference passes of one level: the row passes and the closing passes of its tiles, each in tile order. The
  // scheduling rules leave open whether a closing pass merges or runs alone, because that depends on which pass is
  // ready first, so the check places each closing pass between bounds instead of at one place.

  function automatic int closes_of(input bit filter, input int n);
    if (n == 1) begin
      return 0;
    end
    if (!filter) begin
      return (n % 2 == 0) ? 1 : 2;
    end
    return (n % 2 == 1) ? 1 : 0;
  endfunction

  typedef struct {
    int tile;
    int close;
    int close_row;
    int after;
    int partner;
    int bound;
  } closing_t;

  task automatic check_level(input int level, input int tile_first, input int tile_count);
    pass_t    rows[$];
    closing_t closings[$];
    pass_t    seen_passes[$];
    int       level_rows [int];
    int       first_row [int];
    int       row_index;
    int       next_row;
    int       next_closing;
    int       merged;
    int       alone;
    int       mismatches;

    // List the row passes of every tile that has this level
    for (int t = tile_first; t < tile_first + tile_count; t++) begin
      int n;
      level_rows[t] = 0;
      if (tiles[t].levels < level) begin
        continue;
      end
      n = tiles[t].rows;
      for (int k = 1; k < level; k++) begin
        n = (n + 1) / 2;
      end
      level_rows[t] = n;
      first_row[t] = rows.size();
      for (int r = 0; r < n; r++) begin
        pass_t pass;
        pass.level = level;
        pass.row_valid = 1;
        pass.row = r;
        pass.last = (r == n - 1);
        pass.row_tile = t;
        pass.close = 0;
        pass.close_row = 0;
        pass.close_tile = -1;
        rows.push_back(pass);
      end
    end

    // List the closing passes. Each comes after its tile's last row. Close k merges with row k-1 of the next tile
    // at this level, or runs alone before it. When that row is missing or is the tile's last, close k runs alone
    // before the tile's last row.
    for (int t = tile_first; t < tile_first + tile_count; t++) begin
      int successor;
      if (level_rows[t] == 0) begin
        continue;
      end
      successor = -1;
      for (int u = t + 1; u < tile_first + tile_count && successor < 0; u++) begin
        if (level_rows[u] != 0) begin
          successor = u;
        end
      end
      for (int k = 1; k <= closes_of(tiles[t].filter, level_rows[t]); k++) begin
        closing_t closing;
        closing.tile = t;
        closing.close = k;
        closing.close_row = level_rows[t] - 1;
        closing.after = first_row[t] + level_rows[t] - 1;
        closing.partner = -1;
        closing.bound = -1;
        if (successor >= 0) begin
          if (k - 1 < level_rows[successor] - 1) begin
            closing.partner = first_row[successor] + k - 1;
            closing.bound = closing.partner;
          end else begin
            closing.bound = first_row[successor] + level_rows[successor] - 1;
          end
        end
        closings.push_back(closing);
      end
    end

    foreach (passes[p]) begin
      if (passes[p].level == level) begin
        seen_passes.push_back(passes[p]);
      end
    end

    // Follow the seen passes through both lists
    next_row = 0;
    next_closing = 0;
    merged = 0;
    alone = 0;
    mismatches = 0;
    foreach (seen_passes[p]) begin
      pass_t seen;
      string problem;
      seen = seen_passes[p];
      problem = "";
      row_index = -1;

      // Check the row part against the next row pass
      if (seen.row_valid) begin
        if (next_row >= rows.size()) begin
          problem = "a row pass too many";
        end else if (seen.row != rows[next_row].row || seen.last != rows[next_row].last
                     || seen.row_tile != rows[next_row].row_tile) begin
          problem = $sformatf("expected row %0d last %0d tile %0d", rows[next_row].row, rows[next_row].last,
                              rows[next_row].row_tile);
        end
        row_index = next_row;
        next_row++;
      end

      // Check the closing part against the next closing pass and its bounds
      if (seen.close != 0) begin
        if (next_closing >= closings.size()) begin
          problem = "a closing pass too many";
        end else begin
          closing_t closing;
          closing = closings[next_closing];
          if (seen.close != closing.close || seen.close_row != closing.close_row || seen.close_tile != closing.tile) begin
            problem = $sformatf("expected close %0d/%0d tile %0d", closing.close, closing.close_row, closing.tile);
          end else if (next_row <= closing.after) begin
            problem = "closing pass before its tile's last row";
          end else if (seen.row_valid && row_index != closing.partner) begin
            problem = "closing pass merged with a row that is not its partner";
          end else if (!seen.row_valid && closing.bound >= 0 && next_row > closing.bound) begin
            problem = "closing pass alone after the row it had to precede";
          end
          if (seen.row_valid) begin
            merged++;
          end else begin
            alone++;
          end
        end
        next_closing++;
      end else if (!seen.row_valid) begin
        problem = "pass with neither row nor closing";
      end

      // Check that no row passed a closing pass still due
      if (seen.row_valid && next_closing < closings.size() && closings[next_closing].bound >= 0
          && row_index >= closings[next_closing].bound && problem == "") begin
        problem = $sformatf("row before close %0d of tile %0d", closings[next_closing].close, closings[next_closing].tile);
      end

      if (problem != "") begin
        if (mismatches < 4) begin
          fail($sformatf("level %0d pass %0d: row %0d/%0d last %0d tile %0d close %0d/%0d tile %0d: %s", level, p,
                         seen.row_valid, seen.row, seen.last, seen.row_tile, seen.close, seen.close_row, seen.close_tile,
                         problem));
        end
        mismatches++;
      end
    end

    if (next_row != rows.size() || next_closing != closings.size()) begin
      fail($sformatf("level %0d: %0d of %0d row passes and %0d of %0d closing passes seen", level, next_row, rows.size(),
                     next_closing, closings.size()));
    end
    $display("  level %0d: %0d passes checked, %0d closing passes merged, %0d alone, %0d mismatches", level,
             seen_passes.size(), merged, alone, mismatches);
  endtask


  // Compare the tiles with the driver's list and the pass sequence of every level
  task automatic check_epoch(input string name);
    $display("check %s: %0d tiles seen, %0d expected, longest level 1 wait %0d cycles", name, tiles_seen, expected_tiles.size(),
             level1_wait_max);
    if (tiles_seen != expected_tiles.size()) begin
      fail($sformatf("%s: %0d tiles, expected %0d", name, tiles_seen, expected_tiles.size()));
    end
    for (int t = 0; t < tiles_seen && t < expected_tiles.size(); t++) begin
      if (!tiles.exists(t)) begin
        fail($sformatf("tile %0d missing", t));
        continue;
      end
      if (tiles[t].frame != expected_tiles[t].frame || tiles[t].first_row != expected_tiles[t].first_row
          || tiles[t].filter != expected_tiles[t].filter || tiles[t].levels != expected_tiles[t].levels
          || (expected_tiles[t].any_rows ? (tiles[t].rows < 1 || tiles[t].rows > expected_tiles[t].rows)
                                         : tiles[t].rows != expected_tiles[t].rows)) begin
        fail($sformatf("tile %0d: frame %0d row %0d rows %0d filter %0d levels %0d; expected frame %0d row %0d rows %0d filter %0d levels %0d",
                       t, tiles[t].frame, tiles[t].first_row, tiles[t].rows, tiles[t].filter, tiles[t].levels,
                       expected_tiles[t].frame, expected_tiles[t].first_row, expected_tiles[t].rows, expected_tiles[t].filter,
                       expected_tiles[t].levels));
      end else begin
        $display("  tile %0d: frame %0d rows %0d to %0d, filter %0d, levels %0d", t, tiles[t].frame, tiles[t].first_row,
                 tiles[t].first_row + tiles[t].rows - 1, tiles[t].filter, tiles[t].levels);
      end
    end
    if (tiles_seen == expected_tiles.size()) begin
      for (int level = 1; level <= 5; level++) begin
        check_level(level, 0, tiles_seen);
      end
    end
    if (u_row_sched.bank_used != 4'd0) begin
      fail($sformatf("banks still in use: %b", u_row_sched.bank_used));
      for (int i = 0; i < 5; i++) begin
        $display("  L%0d next_row %0d close_due %0d second %0d close_row %0d close_bank %0d ready_a %b in_valid %b", i + 1,
                 u_row_sched.next_row[i], u_row_sched.close_due[i], u_row_sched.close_second[i], u_row_sched.close_row[i],
                 u_row_sched.close_bank[i], u_row_sched.ready_a, u_row_sched.in_valid);
      end
      for (int i = 0; i < 4; i++) begin
        $display("  busy L%0d %b", i + 1, u_row_sched.slot_busy[i]);
      end
      for (int i = 1; i < 5; i++) begin
        $display("  queue L%0d count %0d bank0 %0d last %b", i + 1, u_row_sched.queue_count[i], u_row_sched.queue_bank[i][0], u_row_sched.queue_last[i]);
      end
      $display("  successor %b levels %0d %0d %0d %0d tiles %h newest %0d/%0d", u_row_sched.bank_successor_known,
               u_row_sched.bank_levels_table[0], u_row_sched.bank_levels_table[1], u_row_sched.bank_levels_table[2], u_row_sched.bank_levels_table[3],
               bank_tile, u_row_sched.newest_valid, u_row_sched.newest_bank);
    end
    if (emissions.size() != 0 || expected_writes.size() != 0) begin
      fail("lane stand-in still busy");
    end
  endtask

  // Start a new epoch of tile numbers after a core reset
  task automatic clear_records();
    tiles.delete();
    tile_index.delete();
    tiles_seen = 0;
    level1_wait_max = 0;
    expected_tiles.delete();
    passes.delete();
    for (int level = 0; level < 5; level++) begin
      level_start[level] = 0;
    end
  endtask

  // Wait until the pair interface has been quiet for a while
  task automatic wait_idle();
    longint quiet_since;
    quiet_since = core_cycle;
    while (core_cycle - quiet_since < 3000) begin
      @(posedge core_clk);
      if (pair_valid || coef_valid) begin
        quiet_since = core_cycle;
      end
    end
  endtask

  task automatic expect_flags(input logic [2:0] value, input string when);
    if (flags !== value || irq !== (value != 3'd0)) begin
      fail($sformatf("flags %b irq %0d %s, expected %b", flags, irq, when, value));
    end else begin
      $display("flags %b irq %0d %s", flags, irq, when);
    end
  endtask

  // Release a domain's reset on its own clock edge, as its synchronizer does
  task automatic release_core();
    @(posedge core_clk);
    #0.5;
    rst_n = 1'b1;
  endtask

  task automatic release_pixel();
    @(posedge pix_clk);
    #0.5;
    pix_rst_n = 1'b1;
  endtask

  // Watchdog

  initial begin
    #60ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Scenario

  initial begin
    for (int level = 0; level < 5; level++) begin
      level_start[level] = 0;
    end

    void'($value$plusargs("frame_gap=%d", frame_gap));
    void'($value$plusargs("lane_latency=%d", lane_latency));
    $display("lane stand-in latency %0d cycles, frame blanking %0d words after a one-row last tile", lane_latency, frame_gap);
    #100;
    release_pixel();
    release_core();
    repeat (10) @(negedge pix_clk);

    // Full rate, 9/7, five levels, 64-row tiles and a short last tile, then a second frame at once
    $display("phase 1: full rate, back-to-back frames");
    config_word(24'hC52000, 1'b0);
    send_frame(0, 160, 0, -1, 0, -1, 24'd0, -1);
    config_word(24'hCB2000, 1'b0);
    send_frame(1, 100, 0, -1, 0, -1, 24'd0, -1);

    // Level count change from three to one, with line blanking
    $display("phase 2: level count change");
    config_word(24'hC12000, 1'b0);
    send_frame(2, 70, 20, -1, 0, -1, 24'd0, -1);

    // A one-row last tile at every level
    config_word(24'hC53000, 1'b0);
    send_frame(3, 97, 0, -1, 0, -1, 24'd0, -1);

    // Back-to-back frames at full rate with short last tiles
    config_word(24'hC52000, 1'b0);
    blank_words(frame_gap);
    send_frame(9, 65, 0, -1, 0, -1, 24'd0, -1);
    blank_words(frame_gap);
    send_frame(10, 130, 0, -1, 0, -1, 24'd0, -1);
    send_frame(11, 64, 0, -1, 0, -1, 24'd0, -1);
    config_word(24'hCD2000, 1'b0);
    send_frame(12, 99, 0, -1, 0, -1, 24'd0, -1);
    config_word(24'hC48000, 1'b0);
    send_frame(13, 300, 0, -1, 0, -1, 24'd0, -1);
    config_word(24'hC52000, 1'b0);
    send_frame(14, 67, 0, -1, 0, -1, 24'd0, -1);
    wait_idle();
    expect_flags(3'b000, "after full-rate frames");

    // 5/3 with a short row, a bad word and a configuration change in mid-tile
    $display("phase 3: short row, bad configuration, mid-tile configuration");
    config_word(24'hCD2000, 1'b0);
    config_word(24'h500000, 1'b0);
    send_frame(4, 131, 4, 10, 50, 20, 24'hC42000, -1);
    wait_idle();
    expect_flags(3'b101, "after short row and bad word");
    config_word(24'hE00001, 1'b0);
    repeat (20) @(negedge pix_clk);
    expect_flags(3'b100, "after clearing input overrun");
    config_word(24'hE00004, 1'b0);
    repeat (20) @(negedge pix_clk);
    expect_flags(3'b000, "after clearing bad configuration");
    config_word(24'hC59000, 1'b0);
    repeat (20) @(negedge pix_clk);
    expect_flags(3'b100, "after height code 9");
    config_word(24'hE00004, 1'b0);
    config_word(24'hC02000, 1'b0);
    repeat (20) @(negedge pix_clk);
    expect_flags(3'b100, "after a clear and then levels 0");
    config_word(24'hC62000, 1'b0);
    config_word(24'hE00007, 1'b0);
    repeat (20) @(negedge pix_clk);
    expect_flags(3'b000, "after levels 6 and then a clear");
    check_epoch("phases 1 to 3");
    clear_records();

    // Core clock stopped for ten rows in mid-tile: the tile ends at its last kept row
    $display("phase 4: core clock stopped for ten rows");
    config_word(24'hC52000, 1'b0);
    fork
      send_frame(5, 192, 0, -1, 0, -1, 24'd0, 0);
      begin
        repeat (20 * 128) @(negedge pix_clk);
        core_clock_run = 1'b0;
        repeat (10 * 128) @(negedge pix_clk);
        core_clock_run = 1'b1;
      end
    join
    wait_idle();

    // Core clock stopped across a frame end, so that both slots are released before the core takes either
    fork
      send_frame(16, 100, 0, -1, 0, -1, 24'd0, 4);
      begin
        repeat (88 * 128) @(negedge pix_clk);
        core_clock_run = 1'b0;
        repeat (15 * 128) @(negedge pix_clk);
        core_clock_run = 1'b1;
      end
    join
    wait_idle();
    fork
      send_frame(17, 101, 0, -1, 0, -1, 24'd0, 6);
      begin
        repeat (90 * 128) @(negedge pix_clk);
        core_clock_run = 1'b0;
        repeat (15 * 128) @(negedge pix_clk);
        core_clock_run = 1'b1;
      end
    join
    wait_idle();

    // Core clock stopped over two tile starts, so that whole tiles are dropped
    fork
      send_frame(18, 200, 0, -1, 0, -1, 24'd0, 7);
      begin
        repeat (60 * 128) @(negedge pix_clk);
        core_clock_run = 1'b0;
        repeat (80 * 128) @(negedge pix_clk);
        core_clock_run = 1'b1;
      end
    join
    expected_tiles.delete(8);
    expected_tiles.delete(8);
    wait_idle();
    expect_flags(3'b001, "after the stalls");
    check_epoch("phase 4");
    clear_records();

    // Core held in reset with its clock stopped while the pixel domain leaves reset and takes a frame at once
    $display("phase 5: core held in reset");
    core_clock_run = 1'b0;
    #20;
    rst_n = 1'b0;
    pix_rst_n = 1'b0;
    pending_filter = 0;
    pending_levels = 5;
    pending_height = 128;
    #200;
    release_pixel();
    fork
      send_frame(6, 130, 0, -1, 0, -1, 24'd0, 0);
      begin
        repeat (40 * 128) @(negedge pix_clk);
        core_clock_run = 1'b1;
        repeat (3) @(posedge core_clk);
        release_core();
      end
    join
    wait_idle();
    expect_flags(3'b001, "after the core left reset");
    check_epoch("phase 5");
    clear_records();

    // Both domains reset in mid-frame: the rest of the frame is ignored and the next frame is taken
    $display("phase 6: reset in mid-frame");
    config_word(24'hE00007, 1'b0);
    fork
      send_frame(7, 40, 0, -1, 0, -1, 24'd0, -1);
      begin
        repeat (10 * 128 + 17) @(negedge pix_clk);
        rst_n = 1'b0;
        pix_rst_n = 1'b0;
        #300;
        release_pixel();
        repeat (5) @(posedge core_clk);
        release_core();
      end
    join
    clear_records();
    pending_filter = 0;
    pending_levels = 5;
    pending_height = 128;
    send_frame(8, 64, 0, -1, 0, -1, 24'd0, -1);
    wait_idle();
    expect_flags(3'b000, "after the reset");
    check_epoch("phase 6");
    clear_records();

    // Pixel domain held in reset with its clock stopped while the core runs, then a frame at its first word
    $display("phase 7: pixel domain held in reset");
    pix_clock_run = 1'b0;
    #20;
    rst_n = 1'b0;
    pix_rst_n = 1'b0;
    #200;
    release_core();
    repeat (2000) @(posedge core_clk);
    if (pair_valid || u_row_sched.head_valid) begin
      fail("core saw a row while the pixel domain was in reset");
    end
    pix_clock_run = 1'b1;
    pending_filter = 0;
    pending_levels = 5;
    pending_height = 128;
    repeat (2) @(posedge pix_clk);
    #0.5;
    pix_rst_n = 1'b1;
    send_frame(15, 70, 0, -1, 0, -1, 24'd0, -1);
    wait_idle();
    expect_flags(3'b000, "after the pixel domain left reset");
    check_epoch("phase 7");

    $display("%0d copy reads checked", copy_checks);
    $display("BENCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
