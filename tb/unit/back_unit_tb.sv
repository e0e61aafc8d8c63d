// Stripe assembly and output link unit testbench

`timescale 1ns/1ps

module back_unit_tb;

  // Sizes
  localparam int RowCycles = 192;
  localparam int MaxTiles = 4;
  localparam int Watchdog_ns = 3_000_000;

  // Clocks and resets
  logic clk = 1'b0;
  logic out_clk = 1'b0;
  logic out_clock_run = 1'b1;
  logic rst_n = 1'b0;
  logic [1:0] core_reset_sync = 2'b00;
  logic [1:0] out_reset_sync = 2'b00;
  logic core_rst_n;
  logic out_rst_n;

  always #3.7035 clk = !clk;
  always #5.0 if (out_clock_run) out_clk = !out_clk;

  // Release each domain on the second edge of its own clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_reset_sync <= 2'b00;
    else core_reset_sync <= {core_reset_sync[0], 1'b1};
  end
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) out_reset_sync <= 2'b00;
    else out_reset_sync <= {out_reset_sync[0], 1'b1};
  end
  assign core_rst_n = core_reset_sync[1];
  assign out_rst_n = out_reset_sync[1];

  // Lane coefficient interfaces, driven as the lanes' output registers
  logic        lane0_coef_valid = 1'b0;
  logic        lane0_coef_high_valid = 1'b0;
  logic [15:0] lane0_coef_low = '0;
  logic [15:0] lane0_coef_high = '0;
  logic [2:0]  lane0_coef_level = 3'd1;
  logic [6:0]  lane0_coef_column = '0;
  logic [7:0]  lane0_coef_row = '0;
  logic [1:0]  lane0_coef_bank = '0;
  logic        lane0_coef_last_low = 1'b0;
  logic        lane1_coef_valid = 1'b0;
  logic        lane1_coef_high_valid = 1'b0;
  logic [15:0] lane1_coef_low = '0;
  logic [15:0] lane1_coef_high = '0;
  logic [2:0]  lane1_coef_level = 3'd1;
  logic [6:0]  lane1_coef_column = '0;
  logic [7:0]  lane1_coef_row = '0;
  logic [1:0]  lane1_coef_bank = '0;
  logic        lane1_coef_last_low = 1'b0;
  logic        lane1_coef_last_high = 1'b0;

  // Bank configuration
  logic [11:0] bank_levels = 12'o1111;
  logic [3:0]  bank_filter = '0;
  logic [31:0] bank_tile = '0;

  // Error flags
  logic output_overrun_event;
  logic overrun_flag = 1'b0;
  logic [2:0] flags;
  assign flags = {1'b0, overrun_flag, 1'b0};

  // Output pins
  logic        out_hold = 1'b0;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_start;

  // Units under test and the six stripe memories
  logic        copy_read_request;
  logic [7:0]  copy_read_address;
  logic        copy_read_grant;
  logic [31:0] copy_read_data;

  logic        write_enable [6];
  logic [7:0]  write_address [6];
  logic [63:0] write_data [6];
  logic [63:0] write_mask [6];
  logic        read_enable [6];
  logic [7:0]  read_address [6];
  logic [63:0] read_data [6];

  logic        chunk_ready;
  logic [28:0] chunk_header;
  logic        chunk_buffer;
  logic        chunk_final;
  logic        chunk_skip;
  logic        chunk_take;
  logic        stripe_done;
  logic [2:0]  stripe_done_level;
  logic        stripe_done_buffer;
  logic        read_request;
  logic [1:0]  read_memory;
  logic        read_buffer;
  logic [7:0]  reader_address;
  logic        read_grant;

  cb_asm u_cb_asm (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .lane0_coef_valid         (lane0_coef_valid),
    .lane0_coef_high_valid    (lane0_coef_high_valid),
    .lane0_coef_high          (lane0_coef_high),
    .lane0_coef_level         (lane0_coef_level),
    .lane0_coef_column        (lane0_coef_column),
    .lane0_coef_row           (lane0_coef_row),
    .lane0_coef_bank          (lane0_coef_bank),
    .lane0_coef_last_low      (lane0_coef_last_low),
    .lane1_coef_valid         (lane1_coef_valid),
    .lane1_coef_high_valid    (lane1_coef_high_valid),
    .lane1_coef_low           (lane1_coef_low),
    .lane1_coef_high          (lane1_coef_high),
    .lane1_coef_level         (lane1_coef_level),
    .lane1_coef_column        (lane1_coef_column),
    .lane1_coef_row           (lane1_coef_row),
    .lane1_coef_bank          (lane1_coef_bank),
    .lane1_coef_last_low      (lane1_coef_last_low),
    .lane1_coef_last_high     (lane1_coef_last_high),
    .bank_levels              (bank_levels),
    .bank_filter              (bank_filter),
    .bank_tile                (bank_tile),
    .copy_read_request        (copy_read_request),
    .copy_read_address        (copy_read_address),
    .copy_read_grant          (copy_read_grant),
    .copy_read_data           (copy_read_data),
    .sb_hl_ping_write_enable  (write_enable[0]),
    .sb_hl_ping_write_address (write_address[0]),
    .sb_hl_ping_write_data    (write_data[0]),
    .sb_hl_ping_write_mask    (write_mask[0]),
    .sb_hl_ping_read_enable   (read_enable[0]),
    .sb_hl_ping_read_address  (read_address[0]),
    .sb_hl_pong_write_enable  (write_enable[1]),
    .sb_hl_pong_write_address (write_address[1]),
    .sb_hl_pong_write_data    (write_data[1]),
    .sb_hl_pong_write_mask    (write_mask[1]),
    .sb_hl_pong_read_enable   (read_enable[1]),
    .sb_hl_pong_read_address  (read_address[1]),
    .sb_lh_ping_write_enable  (write_enable[2]),
    .sb_lh_ping_write_address (write_address[2]),
    .sb_lh_ping_write_data    (write_data[2]),
    .sb_lh_ping_write_mask    (write_mask[2]),
    .sb_lh_ping_read_enable   (read_enable[2]),
    .sb_lh_ping_read_address  (read_address[2]),
    .sb_lh_pong_write_enable  (write_enable[3]),
    .sb_lh_pong_write_address (write_address[3]),
    .sb_lh_pong_write_data    (write_data[3]),
    .sb_lh_pong_write_mask    (write_mask[3]),
    .sb_lh_pong_read_enable   (read_enable[3]),
    .sb_lh_pong_read_address  (read_address[3]),
    .sb_hh_ping_write_enable  (write_enable[4]),
    .sb_hh_ping_write_address (write_address[4]),
    .sb_hh_ping_write_data    (write_data[4]),
    .sb_hh_ping_write_mask    (write_mask[4]),
    .sb_hh_ping_read_enable   (read_enable[4]),
    .sb_hh_ping_read_address  (read_address[4]),
    .sb_hh_pong_write_enable  (write_enable[5]),
    .sb_hh_pong_write_address (write_address[5]),
    .sb_hh_pong_write_data    (write_data[5]),
    .sb_hh_pong_write_mask    (write_mask[5]),
    .sb_hh_pong_read_enable   (read_enable[5]),
    .sb_hh_pong_read_address  (read_address[5]),
    .chunk_ready              (chunk_ready),
    .chunk_header             (chunk_header),
    .chunk_buffer             (chunk_buffer),
    .chunk_final              (chunk_final),
    .chunk_skip               (chunk_skip),
    .chunk_take               (chunk_take),
    .stripe_done              (stripe_done),
    .stripe_done_level        (stripe_done_level),
    .stripe_done_buffer       (stripe_done_buffer),
    .read_request             (read_request),
    .read_memory              (read_memory),
    .read_buffer              (read_buffer),
    .read_address             (reader_address),
    .read_grant               (read_grant),
    .stripe_wait              (),
    .stripe_wait_tile         (),
    .stripe_next_buffer       (),
    .ll_stripe_wait           (),
    .ll_stripe_tile           (),
    .output_overrun_event     (output_overrun_event)
  );

  out_link u_out_link (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .out_clk              (out_clk),
    .out_rst_n            (out_rst_n),
    .chunk_ready          (chunk_ready),
    .chunk_header         (chunk_header),
    .chunk_buffer         (chunk_buffer),
    .chunk_final          (chunk_final),
    .chunk_skip           (chunk_skip),
    .chunk_take           (chunk_take),
    .stripe_done          (stripe_done),
    .stripe_done_level    (stripe_done_level),
    .stripe_done_buffer   (stripe_done_buffer),
    .read_request         (read_request),
    .read_memory          (read_memory),
    .read_buffer          (read_buffer),
    .read_address         (reader_address),
    .read_grant           (read_grant),
    .sb_hl_ping_read_data (read_data[0]),
    .sb_hl_pong_read_data (read_data[1]),
    .sb_lh_ping_read_data (read_data[2]),
    .sb_lh_pong_read_data (read_data[3]),
    .sb_hh_ping_read_data (read_data[4]),
    .sb_hh_pong_read_data (read_data[5]),
    .flags                (flags),
    .out_hold             (out_hold),
    .out_data             (out_data),
    .out_valid            (out_valid),
    .out_start            (out_start)
  );

  for (genvar m = 0; m < 6; m++) begin : g_stripe_memory
    mem_1p_256x64 u_memory (
      .clock         (clk),
      .reset_n       (core_rst_n),
      .write_enable  (write_enable[m]),
      .write_address (write_address[m]),
      .write_data    (write_data[m]),
      .write_mask    (write_mask[m]),
      .read_enable   (read_enable[m]),
      .read_address  (read_address[m]),
      .read_data     (read_data[m])
    );
  end


  // Link use while a chunk waits, and reader stalls
  int pending_cycles = 0;
  int pending_idle_cycles = 0;
  int blocked_cycles = 0;
  bit chunk_waiting;

  assign chunk_waiting = chunk_ready || u_out_link.active || u_out_link.group_reserved || u_out_link.word_valid
                         || u_out_link.header_valid;

  always @(posedge clk) begin
    if (read_request && !read_grant) blocked_cycles++;
  end

  always @(posedge out_clk) begin
    if (out_rst_n && !out_hold && chunk_waiting) begin
      pending_cycles++;
      if (!out_valid) pending_idle_cycles++;
    end
  end

  // Core cycle count
  int cycle = 0;

  // Sticky output overrun flag and drop count
  int drop_events = 0;
  always_ff @(posedge clk) begin
    if (output_overrun_event) begin
      $display("[%0t] output overrun: a stripe is dropped", $time);
      overrun_flag <= 1'b1;
      drop_events <= drop_events + 1;
    end
  end

  // Keep the cycle of every drop for the bound check
  int drop_cycles [$];
  always @(posedge clk) begin
    if (output_overrun_event) drop_cycles.push_back(cycle);
  end

  // Tile configurations of the run
  int tile_count = 0;
  int tile_levels [MaxTiles];
  int tile_filter [MaxTiles];
  int tile_height [MaxTiles];
  int tile_passes_left [MaxTiles];

  function automatic int level_width(int level);
    return 128 >> (level - 1);
  endfunction

  function automatic int level_height(int tile, int level);
    int n = tile_height[tile];
    for (int k = 2; k <= level; k++) n = (n + 1) / 2;
    return n;
  endfunction

  // Coefficient of a subband (0 LL, 1 HL, 2 LH, 3 HH), made up from its position
  function automatic logic [15:0] coefficient(int tile, int level, int subband, int row, int column);
    logic [31:0] h;
    h = 32'(tile) * 32'h9E37_79B1 ^ 32'(level << 24) ^ 32'(subband << 20) ^ 32'(row << 8) ^ 32'(column);
    h = h * 32'h85EB_CA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE35;
    h = h ^ (h >> 16);
    return h[15:0];
  endfunction

  // LL buffer stand-in: last-level LL rows in the four-row ring, copy port with random losses to the scheduler
  logic [31:0] ll_memory [256];
  logic        ll_write_valid = 1'b0;
  logic [7:0]  ll_write_address;
  logic        ll_write_upper;
  logic [15:0] ll_write_value;
  logic [7:0]  ll_read_address;
  logic        ll_read_pending = 1'b0;
  logic        scheduler_read = 1'b0;
  int          scheduler_share = 25;

  assign copy_read_grant = copy_read_request && !scheduler_read;

  always_ff @(posedge clk) begin
    int level;
    int llbase;
    scheduler_read <= ($urandom_range(99) < scheduler_share);

    // Land each LL write two cycles after the lane gives it
    level = int'(lane0_coef_level);
    llbase = 256 - (512 >> level);
    ll_write_valid <= lane0_coef_valid && (32'(bank_levels[3 * lane0_coef_bank +: 3]) == level);
    ll_write_address <= 8'(llbase + (int'(lane0_coef_row) % 4) * (level_width(level) / 2) + int'(lane0_coef_column) / 2);
    ll_write_upper <= lane0_coef_column[0];
    ll_write_value <= lane0_coef_low;
    if (ll_write_valid) begin
      if (ll_write_upper) ll_memory[ll_write_address][31:16] <= ll_write_value;
      else ll_memory[ll_write_address][15:0] <= ll_write_value;
    end

    // Give the data two cycles after the grant
    ll_read_pending <= copy_read_grant;
    ll_read_address <= copy_read_address;
    if (ll_read_pending) copy_read_data <= ll_memory[ll_read_address];
    else copy_read_data <= 32'hDEAD_BEEF;
  end

  // Expected stripes, keyed by tile, level and stripe index
  typedef struct {
    int  low_rows;
    int  high_rows;
    bit  low_last;
    bit  high_last;
    bit  has_ll;
    int  filter;
    int  chunks_seen;
    int  chunks_total;
  } stripe_t;

  stripe_t expected [int];

  function automatic int stripe_key(int tile, int level, int stripe);
    return (tile * 8 + level) * 64 + stripe;
  endfunction

  // Emitting passes of every tile, ordered by the time their input row is ready
  typedef struct {
    longint order;
    int     due;
    int     tile;
    int     level;
    int     row;
    bit     high;
    bit     last_low;
    bit     last_high;
  } pass_t;

  pass_t passes[$];
  int    sequence_number = 0;

  task automatic add_tile(int levels, int filter, int height);
    int tile = tile_count;
    int start = 200;
    int input_ready [int];
    int output_ready [int];
    int n;
    int low_count;
    int high_count;
    tile_levels[tile] = levels;
    tile_filter[tile] = filter;
    tile_height[tile] = height;
    for (int t = 0; t < tile; t++) start += tile_height[t] * RowCycles;
    bank_levels[3 * (tile % 4) +: 3] = 3'(levels);
    bank_filter[tile % 4] = 1'(filter);
    bank_tile[8 * (tile % 4) +: 8] = 8'(tile);

    for (int level = 1; level <= levels; level++) begin
      n = level_height(tile, level);
      low_count = (n + 1) / 2;
      high_count = n / 2;

      // Input row r of the level is ready when level - 1 has emitted its LL row r
      for (int j = 0; j < low_count; j++) begin
        int input_row;
        int due;
        pass_t pass;
        input_row = (2 * j + 2 < n - 1) ? 2 * j + 2 : n - 1;
        if (level == 1) due = start + (input_row + 1) * RowCycles;
        else due = input_ready[input_row];
        due += 20;
        output_ready[j] = due + level_width(level) + 20;
        pass.order = (longint'(due) << 20) | longint'(sequence_number);
        sequence_number++;
        pass.due = due;
        pass.tile = tile;
        pass.level = level;
        pass.row = j;
        pass.high = j < high_count;
        pass.last_low = j == low_count - 1;
        pass.last_high = j == high_count - 1;
        passes.push_back(pass);
        tile_passes_left[tile]++;
      end

      // Expect each stripe
      for (int s = 0; s < (low_count + 3) / 4; s++) begin
        stripe_t stripe;
        stripe.low_rows = (low_count - 4 * s < 4) ? low_count - 4 * s : 4;
        stripe.high_rows = (high_count - 4 * s < 4) ? ((high_count - 4 * s > 0) ? high_count - 4 * s : 0) : 4;
        stripe.low_last = 4 * s + stripe.low_rows == low_count;
        stripe.high_last = stripe.high_rows > 0 && 4 * s + stripe.high_rows == high_count;
        stripe.has_ll = level == levels;
        stripe.filter = filter;
        stripe.chunks_seen = 0;
        stripe.chunks_total = ((level_width(level) + 31) / 32) * (1 + (stripe.high_rows > 0 ? 2 : 0) + (stripe.has_ll ? 1 : 0));
        expected[stripe_key(tile, level, s)] = stripe;
      end
      input_ready = output_ready;
    end
    $display("[%0t] tile %0d: %0d levels, %s, %0d rows, starts at cycle %0d", $time, tile, levels, filter ? "5/3" : "9/7", height, start);
    tile_count++;
  endtask

  // Drop bound of a level count decrease. Tile t has a decrease when it has fewer levels than tile t - 1. Its
  // window opens with tile t's first coefficient and closes once tile t - 1 has left the lanes, no stripe of
  // tile t - 1 holds a slot, and no slot holds a finished stripe, because from then on the stream is the same
  // as after any tile. The slot state is read inside the assembler, because no port tells it.
  int stripe_first_cycle [int];
  int stripe_last_cycle [int];
  int tile_first_cycle [MaxTiles];
  int tile_last_cycle [MaxTiles];
  int window_close [MaxTiles];

  function automatic bit level_decrease(int tile);
    return (tile > 0) && (tile < tile_count) && (tile_levels[tile] < tile_levels[tile - 1]);
  endfunction

  function automatic bit stripes_waiting(int older);
    bit waiting = 1'b0;
    for (int i = 0; i < 10; i++) begin
      logic [1:0] state = u_cb_asm.slot_state[i];
      if ((state != 2'd0) && (u_cb_asm.slot_tile[i] == 8'(older))) waiting = 1'b1;
      if ((state == 2'd2) || (state == 2'd3)) waiting = 1'b1;
      if ((state == 2'd1) && u_cb_asm.slot_low_done[i] && u_cb_asm.slot_high_done[i]) waiting = 1'b1;
    end
    return waiting;
  endfunction

  // Close each window in the first cycle that the older tile's backlog is gone
  always @(posedge clk) begin
    for (int t = 1; t < tile_count; t++) begin
      if (level_decrease(t) && (tile_first_cycle[t] >= 0) && (window_close[t] < 0) && (tile_last_cycle[t - 1] >= 0)
          && (cycle > tile_last_cycle[t - 1] + 4) && !stripes_waiting(t - 1)) begin
        window_close[t] = cycle;
        $display("[%0t] tile %0d sent and no finished stripe waits: drops after the decrease at tile %0d end at cycle %0d",
                 $time, t - 1, t, cycle);
      end
    end
  end

  // Tell which decrease, if any, allows a stripe to be dropped with out_hold low: a stripe of the older tile at a
  // level that the new tile does not have, still being filled when the window opens, or a stripe of the new tile
  // or a later one that starts while the window is open
  function automatic int drop_window(int key);
    int tile = key / 512;
    int level = (key / 64) % 8;
    for (int t = 1; t < tile_count; t++) begin
      if (level_decrease(t) && (tile_first_cycle[t] >= 0)) begin
        if ((tile == t - 1) && (level > tile_levels[t]) && (stripe_last_cycle[key] >= tile_first_cycle[t])) return t;
        if ((tile >= t) && (stripe_first_cycle[key] >= tile_first_cycle[t])
            && ((window_close[t] < 0) || (stripe_first_cycle[key] <= window_close[t]))) return t;
      end
    end
    return -1;
  endfunction

  // Tell whether a drop event falls inside a window, with four cycles for the lane and event registers
  function automatic bit drop_cycle_allowed(int drop_cycle);
    for (int t = 1; t < tile_count; t++) begin
      if (level_decrease(t) && (tile_first_cycle[t] >= 0) && (drop_cycle >= tile_first_cycle[t])
          && ((window_close[t] < 0) || (drop_cycle <= window_close[t] + 4))) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Lane driver
  int last_pass_start [6];
  bit lanes_done = 1'b0;

  always_ff @(posedge clk) cycle <= cycle + 1;

  task automatic drive_passes();
    passes.sort(p) with (p.order);
    foreach (last_pass_start[k]) last_pass_start[k] = -100;
    foreach (passes[p]) begin
      pass_t pass = passes[p];
      int width = level_width(pass.level);
      int key = stripe_key(pass.tile, pass.level, pass.row / 4);
      while (cycle < pass.due || cycle < last_pass_start[pass.level] + 16) @(posedge clk);
      last_pass_start[pass.level] = cycle;
      if (pass.row % 4 == 0) stripe_first_cycle[key] = cycle;
      if (tile_first_cycle[pass.tile] < 0) begin
        tile_first_cycle[pass.tile] = cycle;
        if (level_decrease(pass.tile)) begin
          $display("[%0t] level count %0d to %0d at tile %0d: drops allowed from cycle %0d", $time,
                   tile_levels[pass.tile - 1], tile_levels[pass.tile], pass.tile, cycle);
        end
      end
      for (int column = 0; column < width; column++) begin
        lane0_coef_valid <= 1'b1;
        lane0_coef_high_valid <= pass.high;
        lane0_coef_low <= coefficient(pass.tile, pass.level, 0, pass.row, column);
        lane0_coef_high <= pass.high ? coefficient(pass.tile, pass.level, 2, pass.row, column) : 16'h0;
        lane0_coef_level <= 3'(pass.level);
        lane0_coef_column <= 7'(column);
        lane0_coef_row <= 8'(pass.row);
        lane0_coef_bank <= 2'(pass.tile % 4);
        lane0_coef_last_low <= pass.last_low;
        lane1_coef_valid <= 1'b1;
        lane1_coef_high_valid <= pass.high;
        lane1_coef_low <= coefficient(pass.tile, pass.level, 1, pass.row, column);
        lane1_coef_high <= pass.high ? coefficient(pass.tile, pass.level, 3, pass.row, column) : 16'h0;
        lane1_coef_level <= 3'(pass.level);
        lane1_coef_column <= 7'(column);
        lane1_coef_row <= 8'(pass.row);
        lane1_coef_bank <= 2'(pass.tile % 4);
        lane1_coef_last_low <= pass.last_low;
        lane1_coef_last_high <= pass.high && pass.last_high;
        @(posedge clk);
      end
      lane0_coef_valid <= 1'b0;
      lane0_coef_high_valid <= 1'b0;
      lane1_coef_valid <= 1'b0;
      lane1_coef_high_valid <= 1'b0;
      stripe_last_cycle[key] = cycle;
      tile_passes_left[pass.tile]--;
      if (tile_passes_left[pass.tile] == 0) tile_last_cycle[pass.tile] = cycle;
      repeat ($urandom_range(6, 1)) @(posedge clk);
    end
    lanes_done = 1'b1;
    $display("[%0t] lanes done: %0d passes", $time, passes.size());
  endtask

  // Output checker
  int errors = 0;
  int words_seen = 0;
  int chunks_seen = 0;
  int headers_with_overrun = 0;
  int first_word_checked = 0;
  int words_left = 0;
  int chunk_tile;
  int chunk_level;
  int chunk_subband;
  int chunk_stripe;
  int chunk_chunk;
  int chunk_rows;
  int chunk_word;
  int current_key_of_level [6];
  int next_piece [int];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("[%0t] BENCH ERROR: %s", $time, message);
  endfunction

  // Subband and chunk order of a stripe, as a running count
  function automatic int piece_number(int key, int subband, int chunk);
    stripe_t stripe = expected[key];
    int chunks = stripe.chunks_total / (1 + (stripe.high_rows > 0 ? 2 : 0) + (stripe.has_ll ? 1 : 0));
    int position;
    case (subband)
      1: position = 0;
      2: position = 1;
      3: position = 2;
      default: position = stripe.high_rows > 0 ? 3 : 1;
    endcase
    return position * chunks + chunk;
  endfunction

  task automatic take_header(logic [31:0] word);
    int key;
    int rows;
    bit last;
    stripe_t stripe;
    chunk_tile = int'(word[27:20]);
    chunk_level = int'(word[18:16]);
    chunk_subband = int'(word[15:14]);
    chunk_stripe = int'(word[13:8]);
    chunk_chunk = int'(word[7:6]);
    chunk_rows = int'(word[5:4]) + 1;
    if (word[1]) headers_with_overrun++;
    key = stripe_key(chunk_tile, chunk_level, chunk_stripe);
    if (word[31:28] != 4'hA) begin
      fail($sformatf("header %08x without its mark", word));
      return;
    end
    if (!expected.exists(key)) begin
      fail($sformatf("header %08x names no expected stripe", word));
      return;
    end
    stripe = expected[key];
    rows = (chunk_subband == 0 || chunk_subband == 1) ? stripe.low_rows : stripe.high_rows;
    last = (chunk_subband == 0 || chunk_subband == 1) ? stripe.low_last : stripe.high_last;
    if (rows == 0 || (chunk_subband == 0 && !stripe.has_ll)) fail($sformatf("header %08x for a subband the stripe does not have", word));
    if (chunk_rows != rows) fail($sformatf("header %08x has %0d rows, expected %0d", word, chunk_rows, rows));
    if (word[3] != last) fail($sformatf("header %08x last flag %0d, expected %0d", word, word[3], last));
    if (int'(word[19]) != stripe.filter) fail($sformatf("header %08x filter %0d", word, word[19]));

    // Check the order of stripes and chunks; stripes of different levels may share the link chunk by chunk
    if (key != current_key_of_level[chunk_level]) begin
      int previous = current_key_of_level[chunk_level];
      if (previous >= 0 && next_piece[previous] != expected[previous].chunks_total) begin
        fail($sformatf("header %08x interrupts the previous stripe of its level", word));
      end
      if (previous >= key) fail($sformatf("header %08x out of stripe order in level %0d", word, chunk_level));
      current_key_of_level[chunk_level] = key;
      next_piece[key] = 0;
    end
    if (piece_number(key, chunk_subband, chunk_chunk) != next_piece[key]) begin
      fail($sformatf("header %08x out of chunk order (piece %0d, expected %0d)", word, piece_number(key, chunk_subband, chunk_chunk), next_piece[key]));
    end
    next_piece[key] = next_piece[key] + 1;
    expected[key].chunks_seen = expected[key].chunks_seen + 1;
    chunk_word = 0;
    words_left = 2 * ((level_width(chunk_level) < 32) ? level_width(chunk_level) : 32);
    chunks_seen++;
  endtask

  task automatic take_data(logic [31:0] word);
    int column = chunk_chunk * 32 + chunk_word / 2;
    int first_row = 4 * chunk_stripe + 2 * (chunk_word % 2);
    logic [31:0] want;
    for (int half = 0; half < 2; half++) begin
      int t = 2 * (chunk_word % 2) + half;
      want[16 * half +: 16] = (t < chunk_rows) ? coefficient(chunk_tile, chunk_level, chunk_subband, first_row + half, column) : 16'h0;
    end
    if (word != want) begin
      fail($sformatf("tile %0d level %0d subband %0d stripe %0d column %0d word %0d: %08x, expected %08x",
                     chunk_tile, chunk_level, chunk_subband, chunk_stripe, column, chunk_word % 2, word, want));
    end
    chunk_word++;
    words_left--;
  endtask

  time last_word_time = 0;

  always @(posedge out_clk) begin
    if (out_valid) begin
      words_seen++;
      last_word_time = $time;
      if (words_left == 0) begin
        if (!out_start) fail($sformatf("word %08x where a header was due", out_data));
        else take_header(out_data);
      end else begin
        if (out_start) fail($sformatf("header %08x inside a chunk", out_data));
        take_data(out_data);
      end
    end
  end

  // Output hold: out_valid must be low from the fifth out_clk edge after out_hold rises
  int hold_edges = 0;
  int hold_checks = 0;
  always @(posedge out_clk) hold_edges <= out_hold ? hold_edges + 1 : 0;
  always @(negedge out_clk) begin
    if (hold_edges >= 5) begin
      hold_checks++;
      if (out_valid) fail("out_valid still high five out_clk edges after out_hold rose");
    end
  end

  // Nothing leaves while the output domain is in reset
  always @(posedge clk) begin
    if (!out_rst_n && out_valid) fail("out_valid high while the output domain is in reset");
  end

  // Holds of random length at random times, not aligned to out_clk
  task automatic random_holds(int count, int shortest_ns, int longest_ns);
    for (int i = 0; i < count; i++) begin
      #($urandom_range(20000, 4000) * 1.0ns);
      out_hold = 1'b1;
      #($urandom_range(longest_ns, shortest_ns) * 1.0ns + 0.37ns);
      out_hold = 1'b0;
    end
  endtask

  // Wait until every expected stripe is sent or dropped
  task automatic finish_run(bit drops_expected);
    int complete = 0;
    int missing = 0;
    int unexplained = 0;
    int partial = 0;
    int idle = 0;
    while (!lanes_done) @(posedge clk);
    while (idle < 4000) begin
      @(posedge out_clk);
      idle = out_valid ? 0 : idle + 1;
    end
    foreach (expected[key]) begin
      if (expected[key].chunks_seen == expected[key].chunks_total) complete++;
      else if (expected[key].chunks_seen == 0) begin
        int window = drop_window(key);
        missing++;
        if (window < 0) unexplained++;
        if (missing <= 10) begin
          string place = "";
          if (!drops_expected && window >= 0) place = $sformatf(", inside the bound of the decrease at tile %0d", window);
          $display("[%0t] dropped: tile %0d level %0d stripe %0d%s", $time, key / 512, (key / 64) % 8, key % 64, place);
        end
        if (!drops_expected && window < 0) begin
          fail($sformatf("stripe %0d of level %0d in tile %0d dropped outside the bound of every level count decrease",
                         key % 64, (key / 64) % 8, key / 512));
        end
      end
      else begin
        partial++;
        fail($sformatf("stripe %0d of level %0d in tile %0d partly sent: %0d of %0d chunks",
                       key % 64, (key / 64) % 8, key / 512, expected[key].chunks_seen, expected[key].chunks_total));
      end
    end
    $display("[%0t] reader: %0d core cycles blocked by the lanes or the copy", $time, blocked_cycles);
    $display("[%0t] last word at %0t; link idle in %0d of %0d out_clk cycles with a chunk waiting", $time, last_word_time, pending_idle_cycles, pending_cycles);
    $display("[%0t] stripes: %0d expected, %0d sent, %0d dropped, %0d partial; drop events %0d; %0d words, %0d chunks; %0d hold checks",
             $time, expected.size(), complete, missing, partial, drop_events, words_seen, chunks_seen, hold_checks);
    if (missing != drop_events) fail($sformatf("%0d stripes missing but %0d drop events", missing, drop_events));
    if (drops_expected) begin
      $display("[%0t] drop bound: not applied, because this run holds the output longer than the stripe buffers last", $time);
    end else begin
      int late = 0;
      foreach (drop_cycles[d]) begin
        if (!drop_cycle_allowed(drop_cycles[d])) begin
          late++;
          fail($sformatf("drop at cycle %0d outside the window of every level count decrease", drop_cycles[d]));
        end
      end
      for (int t = 1; t < tile_count; t++) begin
        if (level_decrease(t) && (window_close[t] < 0)) begin
          $display("[%0t] drop bound: the window of the decrease at tile %0d is still open", $time, t);
        end
      end
      $display("[%0t] drop bound: %0d of %0d dropped stripes outside it, %0d of %0d drop events outside its windows",
               $time, unexplained, missing, late, drop_cycles.size());
    end
    if (drops_expected && missing == 0) fail("a long hold dropped no stripe");
    if (missing != 0 && headers_with_overrun == 0) fail("no header carries the output overrun flag");
    if (words_left != 0) fail("the stream ends inside a chunk");

    // The link may idle only briefly while a chunk waits, because the stream needs 91.5% of the bus
    if (pending_idle_cycles * 50 > pending_cycles) begin
      fail($sformatf("link idle in %0d of %0d out_clk cycles with a chunk waiting, more than 2%%", pending_idle_cycles, pending_cycles));
    end
  endtask

  // Runs
  string test_name;
  time busy_from;

  initial begin
    foreach (current_key_of_level[k]) current_key_of_level[k] = -1;
    foreach (tile_first_cycle[t]) begin
      tile_first_cycle[t] = -1;
      tile_last_cycle[t] = -1;
      window_close[t] = -1;
      tile_passes_left[t] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "one_level";
    $display("[%0t] run %s", $time, test_name);

    case (test_name)
      "one_level": begin
        add_tile(1, 0, 64);
        add_tile(1, 1, 64);
        add_tile(1, 0, 20);
      end
      "five_levels": begin
        add_tile(5, 0, 64);
        add_tile(5, 1, 64);
        add_tile(5, 0, 9);
      end
      "five_levels_64": begin
        add_tile(5, 0, 64);
        add_tile(5, 1, 64);
        add_tile(5, 0, 64);
      end
      "level_change": begin
        add_tile(5, 0, 64);
        add_tile(1, 0, 64);
        add_tile(3, 1, 64);
        add_tile(2, 0, 64);
      end
      "change_5_2": begin
        add_tile(5, 0, 64);
        add_tile(2, 1, 64);
        add_tile(5, 0, 64);
      end
      "change_3_1": begin
        add_tile(3, 0, 64);
        add_tile(1, 1, 64);
        add_tile(3, 0, 64);
      end
      "change_2_1": begin
        add_tile(2, 0, 64);
        add_tile(1, 1, 64);
        add_tile(4, 0, 64);
      end
      "change_5_1_h128": begin
        add_tile(5, 0, 128);
        add_tile(1, 1, 128);
      end
      "change_5_1_h256": begin
        add_tile(5, 0, 256);
        add_tile(1, 1, 256);
      end
      "change_5_3_1": begin
        add_tile(5, 0, 64);
        add_tile(3, 1, 64);
        add_tile(1, 0, 64);
      end
      "long_hold": begin
        add_tile(2, 0, 128);
      end
      "hold_decrease": begin
        add_tile(5, 0, 64);
        add_tile(1, 1, 64);
      end
      "hold_increase": begin
        add_tile(1, 0, 64);
        add_tile(3, 1, 64);
      end
      "hold_copy": begin
        add_tile(5, 0, 64);
        add_tile(1, 1, 64);
      end
      "out_reset": begin
        add_tile(3, 0, 64);
        add_tile(3, 0, 64);
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase

    // Release the reset; the output domain stays in it while its clock is stopped
    if (test_name == "out_reset") out_clock_run = 1'b0;
    #100ns;
    rst_n = 1'b1;

    fork
      drive_passes();
      begin
        case (test_name)
          "long_hold": begin
            #20us;
            $display("[%0t] hold the output for 150 us", $time);
            out_hold = 1'b1;
            #150us;
            out_hold = 1'b0;
            $display("[%0t] release the output", $time);
          end
          "hold_decrease", "hold_increase": begin
            #80us;
            $display("[%0t] hold the output across the tile boundary for 70 us", $time);
            out_hold = 1'b1;
            #70us;
            out_hold = 1'b0;
            $display("[%0t] release the output", $time);
          end
          "hold_copy": begin
            #96.5us;
            $display("[%0t] hold the output for 30 us while the LL copy waits", $time);
            out_hold = 1'b1;
            #30us;
            out_hold = 1'b0;
            $display("[%0t] release the output", $time);
          end
          "out_reset": begin
            #40us;
            $display("[%0t] start out_clk with out_hold high, words so far %0d", $time, words_seen);
            if (words_seen != 0) fail("words left while the output domain was in reset");
            out_hold = 1'b1;
            out_clock_run = 1'b1;
            #2us;
            out_hold = 1'b0;
            $display("[%0t] release out_hold", $time);
            random_holds(20, 10, 400);
          end
          default: begin
            random_holds(40, 10, 400);
          end
        endcase
      end
    join

    finish_run(test_name == "long_hold" || test_name == "hold_decrease" || test_name == "hold_increase" || test_name == "hold_copy"
               || test_name == "out_reset" && drop_events != 0);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(Watchdog_ns * 1ns);
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
