// Level scheduler

module row_sched #(
  parameter int BANK_RELEASE_DELAY = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  row_release_toggle,
  input  logic [17:0] row_release_info,
  output logic [1:0]  row_free_toggle,
  input  logic        event_request,
  input  logic [4:0]  event_data,
  output logic        event_acknowledge,

  output logic        ibuf_read_enable,
  output logic [7:0]  ibuf_read_address,
  input  logic [31:0] ibuf_read_data,

  output logic        ll_read_enable,
  output logic [7:0]  ll_read_address,
  input  logic [31:0] ll_read_data,
  input  logic        ll_row_done,
  input  logic [2:0]  ll_row_level,
  input  logic        ll_row_slot,
  input  logic [1:0]  ll_row_bank,
  input  logic        ll_row_last,
  input  logic [4:0]  stripe_wait,
  input  logic [39:0] stripe_wait_tile,
  input  logic [4:0]  stripe_next_buffer,
  input  logic [7:0]  ll_stripe_wait,
  input  logic [23:0] ll_stripe_tile,

  output logic        pair_valid,
  output logic [15:0] pair_even,
  output logic [15:0] pair_odd,
  output logic [6:0]  pair_index,
  output logic        pair_final,
  output logic [29:0] pair_tag,

  output logic [11:0] bank_levels,
  output logic [3:0]  bank_filter,
  output logic [31:0] bank_tile,

  output logic        input_overrun_event,
  output logic        bad_config_event,
  output logic        clear_event,
  output logic [2:0]  clear_mask
);

  // Passes of one level start at least 16 cycles apart. The selection takes four cycles from the
  // readiness test to the first pair, so a level is tested ready 12 cycles after its last start.
  localparam int SPACING_READY = 12;

  // A level 1 row that has waited this long goes ahead of the higher levels
  localparam int URGENT_AGE = 32;

  // The release timers count BANK_RELEASE_DELAY down from at most 127
  localparam int TIMER_WIDTH = 7;

  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_IBUF = 2'd1;
  localparam logic [1:0] SOURCE_LL = 2'd2;

  // Closing passes due after the last row of a level, from the filter and n = last_row + 1
  function automatic logic [1:0] closes_needed(input logic filter, input logic [7:0] last_row);
    if (last_row == 8'd0) begin
      closes_needed = 2'd0;
    end else if (!filter) begin
      closes_needed = last_row[0] ? 2'd1 : 2'd2;
    end else begin
      closes_needed = last_row[0] ? 2'd0 : 2'd1;
    end
  endfunction

  // LL row emitted by a row pass: {emits, j mod 4}
  function automatic logic [2:0] row_emission(input logic filter, input logic [7:0] row, input logic last);
    if (row == 8'd0) begin
      row_emission = {last, 2'b00};
    end else if (row[0]) begin
      if (!filter) begin
        row_emission = {last & (row[7:1] != 7'd0), row[2] ^ ~row[1], ~row[1]};
      end else begin
        row_emission = {last, row[2:1]};
      end
    end else begin
      if (!filter) begin
        row_emission = {row[7:2] != 6'd0, ~row[2], row[1]};
      end else begin
        row_emission = {1'b1, row[2] ^ ~row[1], ~row[1]};
      end
    end
  endfunction

  // LL row emitted by a closing pass, j mod 4
  function automatic logic [1:0] close_emission(input logic filter, input logic second, input logic [7:0] last_row);
    if (!filter && !second && !last_row[0]) begin
      close_emission = {last_row[2] ^ ~last_row[1], ~last_row[1]};
    end else begin
      close_emission = last_row[2:1];
    end
  endfunction

  // Pixel domain crossings

  logic       head_valid;
  logic       head_slot;
  logic [8:0] head_info;
  logic       head_take;

  row_release u_row_release (
    .clk(clk),
    .rst_n(rst_n),
    .release_toggle(row_release_toggle),
    .release_info(row_release_info),
    .free_toggle(row_free_toggle),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .head_info(head_info),
    .take(head_take)
  );

  logic pixel_overrun;

  flag_events u_flag_events (
    .clk(clk),
    .rst_n(rst_n),
    .event_request(event_request),
    .event_data(event_data),
    .event_acknowledge(event_acknowledge),
    .input_overrun(pixel_overrun),
    .bad_config(bad_config_event),
    .clear(clear_event),
    .clear_mask(clear_mask)
  );

  logic       head_first;
  logic       head_last;
  logic       head_blank;
  logic       head_short;
  logic       head_filter;
  logic [2:0] head_levels;

  assign head_first = head_info[7];
  assign head_last = head_info[6];
  assign head_short = head_info[5];
  assign head_blank = head_info[4];
  assign head_filter = head_info[3];
  assign head_levels = head_info[2:0];

  // State

  logic [3:0]             bank_used;
  logic [2:0]             bank_levels_table [4];
  logic [3:0]             bank_filter_table;
  logic [7:0]             bank_tile_table [4];
  logic [3:0]             bank_known;
  logic [3:0]             bank_short;
  logic [3:0]             bank_successor_known;
  logic [2:0]             bank_successor_levels [4];
  logic [3:0]             bank_releasing;
  logic [TIMER_WIDTH-1:0] bank_timer [4];
  logic [1:0]             bank_pointer;
  logic [7:0]             tile_count;
  logic                   newest_valid;
  logic [1:0]             newest_bank;

  logic       level1_ready;
  logic       level1_slot;
  logic       level1_last;
  logic       level1_blank;
  logic [1:0] level1_bank;
  logic       level1_in_tile;
  logic [6:0] level1_age;

  logic [7:0] next_row [5];
  logic [1:0] close_due [5];
  logic [4:0] close_second;
  logic [7:0] close_row [5];
  logic [1:0] close_bank [5];
  logic [4:0] close_filter;
  logic [3:0] since_start [5];

  logic [1:0] queue_count [1:4];
  logic [1:0] queue_slot [1:4];
  logic [1:0] queue_bank [1:4][2];
  logic [1:0] queue_last [1:4];

  logic [1:0] slot_busy [4];
  logic       input_waiting;

  // Commit of a pass, declared here for the state updates

  logic       start;
  logic [2:0] candidate_level;
  logic       candidate_has_row;
  logic       candidate_has_close;
  logic       candidate_last;
  logic [7:0] candidate_row_next;
  logic       candidate_read_slot;
  logic [1:0] candidate_new_closes;
  logic [7:0] candidate_row;
  logic [1:0] candidate_bank;
  logic       candidate_filter;
  logic       candidate_busy_set;
  logic       candidate_busy_slot;

  // Input of each level

  logic [4:0] in_valid;
  logic [1:0] in_bank [5];
  logic [4:0] in_last;
  logic [4:0] in_slot;

  always_comb begin
    in_valid[0] = level1_ready;
    in_bank[0] = level1_bank;
    in_last[0] = level1_last;
    in_slot[0] = level1_slot;

    for (int i = 1; i < 5; i++) begin
      in_valid[i] = (queue_count[i] != 2'd0);
      in_bank[i] = queue_bank[i][0];
      in_last[i] = queue_last[i][0];
      in_slot[i] = queue_slot[i][0];
    end
  end

  // Intake of released rows

  logic       new_tile;
  logic       intake_active;
  logic       bank_found;
  logic [1:0] free_bank;
  logic       allocate;
  logic       drop_tile;
  logic       skip_row;
  logic       accept;
  logic [1:0] accept_bank;
  logic       level1_take;

  // Search the free banks from the one after the last allocated
  always_comb begin
    bank_found = 1'b0;
    free_bank = bank_pointer;

    for (int offset = 3; offset >= 0; offset--) begin
      if (!bank_used[2'(bank_pointer + offset)]) begin
        bank_found = 1'b1;
        free_bank = 2'(bank_pointer + offset);
      end
    end
  end

  // Take the first row of a tile only outside a tile, so that rows after a reset or a dropped tile are discarded
  assign intake_active = head_valid & ~level1_ready;
  assign new_tile = head_first & ~level1_in_tile;
  assign allocate = intake_active & new_tile & bank_found;
  assign drop_tile = intake_active & new_tile & ~bank_found;
  assign skip_row = intake_active & ~new_tile & ~level1_in_tile;
  assign accept = allocate | (intake_active & ~new_tile & level1_in_tile);
  assign accept_bank = allocate ? free_bank : level1_bank;

  assign level1_take = start & candidate_has_row & (candidate_level == 3'd0);
  assign head_take = drop_tile | skip_row | level1_take;

  // Bank release timers, started by the final pair of a tile's last pass

  logic       release_start;
  logic [1:0] release_bank;
  logic [3:0] bank_freed;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_freed[b] = bank_releasing[b] & (bank_timer[b] == '0);
    end
  end

  // Banks and intake

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_used <= 4'd0;
      bank_filter_table <= 4'd0;
      bank_known <= 4'd0;
      bank_short <= 4'd0;
      bank_successor_known <= 4'd0;
      bank_releasing <= 4'd0;
      bank_pointer <= 2'd0;
      tile_count <= 8'd0;
      newest_valid <= 1'b0;
      newest_bank <= 2'd0;
      level1_ready <= 1'b0;
      level1_slot <= 1'b0;
      level1_last <= 1'b0;
      level1_blank <= 1'b0;
      level1_bank <= 2'd0;
      level1_in_tile <= 1'b0;
      level1_age <= 7'd0;
      for (int b = 0; b < 4; b++) begin
        bank_levels_table[b] <= 3'd0;
        bank_tile_table[b] <= 8'd0;
        bank_successor_levels[b] <= 3'd0;
        bank_timer[b] <= '0;
      end
    end else begin
      // Count down the release of each bank
      for (int b = 0; b < 4; b++) begin
        if (bank_releasing[b]) begin
          bank_timer[b] <= bank_timer[b] - 1'b1;
        end

        if (bank_freed[b]) begin
          bank_releasing[b] <= 1'b0;
          bank_used[b] <= 1'b0;
        end
      end

      if (release_start) begin
        bank_releasing[release_bank] <= 1'b1;
        bank_timer[release_bank] <= TIMER_WIDTH'(BANK_RELEASE_DELAY);
      end

      // Forget the newest tile once it is finished
      if (newest_valid && bank_freed[newest_bank]) begin
        newest_valid <= 1'b0;
      end

      // Give a new tile a bank, and tell its predecessor which levels follow it
      if (allocate) begin
        bank_used[free_bank] <= 1'b1;
        bank_levels_table[free_bank] <= head_levels;
        bank_filter_table[free_bank] <= head_filter;
        bank_tile_table[free_bank] <= tile_count;
        bank_known[free_bank] <= 1'b1;
        bank_short[free_bank] <= 1'b0;
        bank_successor_known[free_bank] <= 1'b0;
        bank_pointer <= free_bank + 2'd1;
        newest_valid <= 1'b1;
        newest_bank <= free_bank;
        if (newest_valid) begin
          bank_successor_known[newest_bank] <= 1'b1;
          bank_successor_levels[newest_bank] <= head_levels;
        end
      end

      // Number every tile that starts, also one that is dropped for lack of a bank
      if (allocate || drop_tile) begin
        tile_count <= tile_count + 8'd1;
      end

      // Age the waiting level 1 row
      if (level1_ready && level1_age != 7'd127) begin
        level1_age <= level1_age + 7'd1;
      end

      // Mark a tile that ends before its configured height. The mark stays after the bank is freed, until a
      // new tile takes the bank, because the tile's stripes can wait for the bus that long.
      if (accept && head_last && head_short) begin
        bank_short[accept_bank] <= 1'b1;
      end

      // Hold an accepted row for its level 1 pass
      if (accept) begin
        level1_age <= 7'd0;
        level1_ready <= 1'b1;
        level1_slot <= head_slot;
        level1_last <= head_last;
        level1_blank <= head_blank;
        level1_bank <= accept_bank;
        level1_in_tile <= ~head_last;
      end

      if (level1_take) begin
        level1_ready <= 1'b0;
      end
    end
  end

  assign bank_filter = bank_filter_table;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_levels[3 * b +: 3] = bank_levels_table[b];
      bank_tile[8 * b +: 8] = bank_tile_table[b];
    end
  end

  // Stage A: readiness of each level

  logic [4:0] ready_a;
  logic [4:0] idle_a;
  logic [4:0] merged_a;
  logic [4:0] close_a;
  logic [4:0] ready_comb;
  logic [4:0] idle_comb;
  logic [4:0] merged_comb;
  logic [4:0] close_comb;
  logic       urgent_a;
  logic       urgent_comb;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      logic       closing;
      logic [1:0] bank_of_close;
      logic       never_merge;
      logic       next_is_partner;
      logic       mergeable;
      logic       row_ahead;
      logic       waiting;
      logic       row_filter;
      logic [2:0] emit_levels;
      logic [2:0] emission;
      logic       emits;
      logic [1:0] place;
      logic       below_last;
      logic       slot_clear;
      logic       ring_clear;
      logic [1:0] emit_bank;
      logic [7:0] emit_tile;
      logic       tail;
      logic       buffer_taken;
      logic       region_taken;
      logic [2:0] tile_distance;
      logic       wait_full;
      logic [2:0] region_tile;
      logic       region_known;
      logic       newest_pass;

      closing = (close_due[i] != 2'd0);
      bank_of_close = close_bank[i];
      row_filter = bank_filter_table[in_bank[i]];

      // Know when the next tile brings no row at this level, so that the closing pass can never merge
      never_merge = bank_successor_known[bank_of_close] & (bank_successor_levels[bank_of_close] <= 3'(i));

      // Merge close1 with row 0 and close2 with row 1, unless that row is the last of its level
      next_is_partner = close_second[i] ? (next_row[i] == 8'd1) : (next_row[i] == 8'd0);
      mergeable = in_valid[i] & ~in_last[i] & ~never_merge & next_is_partner;

      // Let row 0 go ahead of a due close2, which reads only F2 and F3 and so merges with row 1
      row_ahead = closing & close_second[i] & in_valid[i] & ~in_last[i] & ~never_merge & (next_row[i] == 8'd0);

      // Run a closing pass alone before a row it cannot merge with, or in a cycle that nothing else needs
      merged_comb[i] = closing & mergeable;
      close_comb[i] = closing & ~mergeable & ~row_ahead;
      waiting = close_comb[i] & ~in_valid[i] & ~never_merge;

      // Find the LL row this pass emits, from the closing part when there is one
      emission = row_emission(row_filter, next_row[i], in_last[i]);
      if (merged_comb[i] | close_comb[i]) begin
        emits = 1'b1;
        place = close_emission(close_filter[i], close_second[i], close_row[i]);
        emit_bank = bank_of_close;
      end else begin
        emits = emission[2];
        place = emission[1:0];
        emit_bank = in_bank[i];
      end
      emit_levels = bank_levels_table[emit_bank];

      below_last = (emit_levels > 3'(i + 1));

      // Check the ring row of the last level against older tiles' rows in the words it covers
      ring_clear = 1'b1;
      case (place)
        2'd0: begin
          if (i < 4) begin
            ring_clear = ~slot_busy[i][0];
          end
        end
        2'd1: begin
          if (i < 4) begin
            ring_clear = ~slot_busy[i][1];
          end
        end
        2'd2: begin
          if (i + 1 < 4) begin
            ring_clear = (slot_busy[i + 1] == 2'b00);
          end
        end
        default: begin
          for (int m = i + 2; m < 4; m++) begin
            if (slot_busy[m] != 2'b00) begin
              ring_clear = 1'b0;
            end
          end
        end
      endcase

      slot_clear = 1'b1;
      if (emits) begin
        if (below_last) begin
          if (i < 4) begin
            slot_clear = ~slot_busy[i][place[0]];
          end
        end else begin
          slot_clear = ring_clear;
        end
      end

      // Hold a pass that opens a stripe on a buffer that still holds an unsent stripe, since a stripe refused
      // at its start is lost. The 9/7 filter emits a tile's last rows faster than its rows arrive, and a short
      // tile emits its stripes faster than the full tile before it, so either can catch up with a stripe that
      // the bus has not sent. A stripe of the same tile holds only the tile's last passes, and one of an older
      // tile only while that tile is known to have its full height, so that a frame sent with less than the
      // interface guide's gap after a short tile still loses a stripe.
      emit_tile = bank_tile_table[emit_bank];
      tail = merged_comb[i] | close_comb[i] | in_last[i];
      wait_full = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (bank_known[b] && !bank_short[b] && (bank_tile_table[b] == stripe_wait_tile[8 * i +: 8])) begin
          wait_full = 1'b1;
        end
      end
      buffer_taken = stripe_wait[i] & ((stripe_wait_tile[8 * i +: 8] == emit_tile) ? tail : wait_full);

      // Hold it too while the unsent LL stripe of an older tile with fewer levels covers the stripe's words,
      // because the assembler refuses the stripe for it. A short tile holds the pass as well, since the reader
      // sends its LL stripe after all its other stripes, later than the interface guide's gap allows for.
      region_taken = 1'b0;
      for (int m = 0; m < i; m++) begin
        region_tile = ll_stripe_tile[3 * (2 * m + int'(stripe_next_buffer[i])) +: 3];
        tile_distance = region_tile - emit_tile[2:0];
        region_known = 1'b0;
        for (int b = 0; b < 4; b++) begin
          if (bank_known[b] && (bank_tile_table[b][2:0] == region_tile)) begin
            region_known = 1'b1;
          end
        end
        if (ll_stripe_wait[2 * m + int'(stripe_next_buffer[i])] && tile_distance[2] && region_known) begin
          region_taken = 1'b1;
        end
      end

      // Hold only a pass of the newest tile. Once a newer tile has started, the older tile's remaining passes
      // free the LL slots and ring words that the newer tile's level 1 passes need, so holding them would let
      // that work pile up in front of the input.
      newest_pass = newest_valid & (emit_bank == newest_bank);

      // Hold nothing while an urgent level 1 row cannot start, so that its input row buffer slot is freed in
      // time and a hold loses only stripes
      if (emits && (place == 2'd0) && newest_pass && !input_waiting && (buffer_taken || region_taken)) begin
        slot_clear = 1'b0;
      end

      ready_comb[i] = (close_comb[i] | in_valid[i]) & ~waiting & slot_clear & (since_start[i] >= 4'(SPACING_READY));
      idle_comb[i] = waiting & slot_clear & (since_start[i] >= 4'(SPACING_READY));
    end
  end

  assign urgent_comb = level1_ready & (level1_age >= 7'(URGENT_AGE));

  // Release every hold once an urgent level 1 row is not ready, until that row's pass starts. The release
  // holds until then because the row becomes ready only once the holds are gone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_waiting <= 1'b0;
    end else if (level1_take || !level1_ready) begin
      input_waiting <= 1'b0;
    end else if (urgent_a && !ready_a[0]) begin
      input_waiting <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_a <= 5'd0;
      idle_a <= 5'd0;
      merged_a <= 5'd0;
      close_a <= 5'd0;
      urgent_a <= 1'b0;
    end else begin
      urgent_a <= urgent_comb;
      ready_a <= ready_comb;
      idle_a <= idle_comb;
      merged_a <= merged_comb;
      close_a <= close_comb;
    end
  end

  // Stage B: highest ready level first, unless level 1 is urgent, and a waiting closing pass only when no
  // other pass is ready. While the holds are released for a waiting level 1 row, the lowest ready level goes
  // first, so that the passes between that row and its LL slot run once a level and not behind every queued
  // pass of the levels above.

  logic       select_valid;
  logic [2:0] select_level;
  logic       select_merged;
  logic       select_close;
  logic [4:0] eligible;

  assign eligible = (ready_a != 5'd0) ? ready_a : idle_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_level <= 3'd0;
      select_merged <= 1'b0;
      select_close <= 1'b0;
    end else begin
      select_valid <= (eligible != 5'd0);
      select_level <= 3'd0;
      select_merged <= merged_a[0];
      select_close <= close_a[0];
      if (input_waiting) begin
        for (int i = 4; i > 0; i--) begin
          if (eligible[i] && !eligible[0]) begin
            select_level <= 3'(i);
            select_merged <= merged_a[i];
            select_close <= close_a[i];
          end
        end
      end else begin
        for (int i = 1; i < 5; i++) begin
          if (eligible[i] && !(eligible[0] && urgent_a)) begin
            select_level <= 3'(i);
            select_merged <= merged_a[i];
            select_close <= close_a[i];
          end
        end
      end
    end
  end

  // Stage C: pass description

  logic        candidate_valid;
  logic [29:0] candidate_tag;
  logic [1:0]  candidate_source;
  logic [7:0]  candidate_address;
  logic [6:0]  candidate_last_index;
  logic        candidate_double;
  logic        candidate_release;
  logic [1:0]  candidate_release_bank;

  logic        describe_has_row;
  logic        describe_has_close;
  logic [7:0]  describe_row;
  logic        describe_last;
  logic [1:0]  describe_bank;
  logic        describe_filter;
  logic [2:0]  describe_levels;
  logic        describe_slot;
  logic [1:0]  describe_closes;
  logic        describe_second;
  logic [7:0]  describe_close_row;
  logic [1:0]  describe_close_bank;
  logic        describe_close_filter;
  logic [2:0]  describe_close_levels;
  logic [2:0]  describe_level;
  logic [2:0]  describe_emission;
  logic        describe_emits;
  logic [1:0]  describe_place;
  logic [2:0]  describe_emit_levels;
  logic [1:0]  describe_new_closes;
  logic [7:0]  describe_read_base;
  logic        describe_release;
  logic [1:0]  describe_release_bank;
  logic [29:0] describe_tag;
  logic [1:0]  describe_source;

  always_comb begin
    describe_has_row = ~select_close;
    describe_has_close = select_merged | select_close;
    describe_row = next_row[select_level];
    describe_last = in_last[select_level];
    describe_bank = in_bank[select_level];
    describe_filter = bank_filter_table[describe_bank];
    describe_levels = bank_levels_table[describe_bank];
    describe_slot = in_slot[select_level];
    describe_closes = close_due[select_level];
    describe_second = close_second[select_level];
    describe_close_row = close_row[select_level];
    describe_close_bank = close_bank[select_level];
    describe_close_filter = close_filter[select_level];
    describe_close_levels = bank_levels_table[describe_close_bank];
    describe_level = select_level + 3'd1;
    describe_new_closes = closes_needed(describe_filter, describe_row);

    // Find the emitted LL row, from the closing part when there is one
    describe_emission = row_emission(describe_filter, describe_row, describe_last);
    if (describe_has_close) begin
      describe_emits = 1'b1;
      describe_place = close_emission(describe_close_filter, describe_second, describe_close_row);
      describe_emit_levels = describe_close_levels;
    end else begin
      describe_emits = describe_emission[2];
      describe_place = describe_emission[1:0];
      describe_emit_levels = describe_levels;
    end

    // Release the bank after the last pass of the tile's last level
    if (describe_has_close) begin
      describe_release = (describe_closes == 2'd1) & (describe_close_levels == describe_level);
      describe_release_bank = describe_close_bank;
    end else begin
      describe_release = describe_last & (describe_new_closes == 2'd0) & (describe_levels == describe_level);
      describe_release_bank = describe_bank;
    end

    // Find the LL row that a level 2 to 5 pass reads, at llbase of the level below plus slot * w/2
    case (select_level)
      3'd1: describe_read_base = {1'b0, describe_slot, 6'd0};
      3'd2: describe_read_base = {2'b10, describe_slot, 5'd0};
      3'd3: describe_read_base = {3'b110, describe_slot, 4'd0};
      default: describe_read_base = {4'b1110, describe_slot, 3'd0};
    endcase

    // Pack the tag: level, row_valid, row, last, filter, bank, close, close_row, close_filter, close_bank
    if (describe_has_row) begin
      describe_tag[29:14] = {describe_level, 1'b1, describe_row, describe_last, describe_filter, describe_bank};
    end else begin
      describe_tag[29:14] = {describe_level, 1'b0, 8'd0, 1'b0, describe_close_filter, describe_close_bank};
    end

    if (describe_has_close) begin
      describe_tag[13:0] = {describe_second ? 2'd2 : 2'd1, describe_close_row, describe_close_filter, describe_close_bank, 1'b0};
    end else begin
      describe_tag[13:0] = 14'd0;
    end

    // Choose the source, with no read for a closing pass alone or a blank row
    if (!describe_has_row) begin
      describe_source = SOURCE_ZERO;
    end else if (select_level != 3'd0) begin
      describe_source = SOURCE_LL;
    end else if (level1_blank) begin
      describe_source = SOURCE_ZERO;
    end else begin
      describe_source = SOURCE_IBUF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_level <= 3'd0;
      candidate_has_row <= 1'b0;
      candidate_has_close <= 1'b0;
      candidate_last <= 1'b0;
      candidate_row_next <= 8'd0;
      candidate_read_slot <= 1'b0;
      candidate_new_closes <= 2'd0;
      candidate_row <= 8'd0;
      candidate_bank <= 2'd0;
      candidate_filter <= 1'b0;
      candidate_busy_set <= 1'b0;
      candidate_busy_slot <= 1'b0;
      candidate_tag <= 30'd0;
      candidate_source <= SOURCE_ZERO;
      candidate_address <= 8'd0;
      candidate_last_index <= 7'd0;
      candidate_double <= 1'b0;
      candidate_release <= 1'b0;
      candidate_release_bank <= 2'd0;
    end else begin
      candidate_valid <= select_valid;
      candidate_level <= select_level;
      candidate_has_row <= describe_has_row;
      candidate_has_close <= describe_has_close;
      candidate_last <= describe_has_row & describe_last;
      candidate_row_next <= describe_last ? 8'd0 : describe_row + 8'd1;
      candidate_read_slot <= describe_slot;
      candidate_new_closes <= describe_new_closes;
      candidate_row <= describe_row;
      candidate_bank <= describe_bank;
      candidate_filter <= describe_filter;
      candidate_busy_set <= describe_emits & (describe_emit_levels > describe_level) & (select_level < 3'd4);
      candidate_busy_slot <= describe_place[0];
      candidate_tag <= describe_tag;
      candidate_source <= describe_source;
      candidate_address <= (select_level == 3'd0) ? {describe_slot, 7'd0} : describe_read_base;
      candidate_last_index <= 7'(8'd128 >> select_level) - 7'd1;
      candidate_double <= ~describe_filter;
      candidate_release <= describe_release;
      candidate_release_bank <= describe_release_bank;
    end
  end

  // Commit

  logic       issue_active;
  logic [6:0] issue_index;
  logic [6:0] issue_last_index;
  logic       issue_at_last;
  logic       issue_free;

  // Let the next pass start in the cycle after the last pair, with the end of the pass known from a register
  assign issue_free = ~issue_active | issue_at_last;
  assign start = candidate_valid & issue_free;

  // Level state

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_second <= 5'd0;
      close_filter <= 5'd0;
      for (int i = 0; i < 5; i++) begin
        next_row[i] <= 8'd0;
        close_due[i] <= 2'd0;
        close_row[i] <= 8'd0;
        close_bank[i] <= 2'd0;
        since_start[i] <= 4'd0;
      end
      for (int i = 0; i < 4; i++) begin
        slot_busy[i] <= 2'b00;
      end
    end else begin
      // Count cycles since each level's last start
      for (int i = 0; i < 5; i++) begin
        if (since_start[i] != 4'd15) begin
          since_start[i] <= since_start[i] + 4'd1;
        end
      end

      if (start) begin
        since_start[candidate_level] <= 4'd0;

        // Advance the row and free the LL slot that the pass reads
        if (candidate_has_row) begin
          next_row[candidate_level] <= candidate_row_next;
          if (candidate_level != 3'd0) begin
            slot_busy[2'(candidate_level - 3'd1)][candidate_read_slot] <= 1'b0;
          end
        end

        // Set up the closing passes after the last row of a level
        if (candidate_has_row && !candidate_has_close && candidate_last) begin
          close_due[candidate_level] <= candidate_new_closes;
          close_second[candidate_level] <= 1'b0;
          close_row[candidate_level] <= candidate_row;
          close_bank[candidate_level] <= candidate_bank;
          close_filter[candidate_level] <= candidate_filter;
        end

        if (candidate_has_close) begin
          close_due[candidate_level] <= close_due[candidate_level] - 2'd1;
          close_second[candidate_level] <= 1'b1;
        end

        // Reserve the LL slot that the pass fills
        if (candidate_busy_set) begin
          slot_busy[2'(candidate_level)][candidate_busy_slot] <= 1'b1;
        end
      end
    end
  end

  // LL rows waiting for levels 2 to 5

  logic [4:1] queue_pop;
  logic [4:1] queue_push;
  logic [1:0] queue_remaining [1:4];
  logic [4:1] queue_fill_head;
  logic [4:1] queue_fill_second;

  // Append a reported row behind the rows that remain after a pop
  always_comb begin
    for (int i = 1; i < 5; i++) begin
      queue_pop[i] = start & candidate_has_row & (candidate_level == 3'(i));
      queue_push[i] = ll_row_done & (ll_row_level == 3'(i));
      queue_remaining[i] = queue_count[i] - {1'b0, queue_pop[i]};
      queue_fill_head[i] = queue_push[i] & (queue_remaining[i] == 2'd0);
      queue_fill_second[i] = queue_push[i] & (queue_remaining[i] == 2'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i < 5; i++) begin
        queue_count[i] <= 2'd0;
        queue_slot[i] <= 2'd0;
        queue_last[i] <= 2'd0;
        queue_bank[i][0] <= 2'd0;
        queue_bank[i][1] <= 2'd0;
      end
    end else begin
      for (int i = 1; i < 5; i++) begin
        // Fill or shift the head entry
        if (queue_fill_head[i]) begin
          queue_slot[i][0] <= ll_row_slot;
          queue_last[i][0] <= ll_row_last;
          queue_bank[i][0] <= ll_row_bank;
        end else if (queue_pop[i]) begin
          queue_slot[i][0] <= queue_slot[i][1];
          queue_last[i][0] <= queue_last[i][1];
          queue_bank[i][0] <= queue_bank[i][1];
        end

        // Fill the second entry
        if (queue_fill_second[i]) begin
          queue_slot[i][1] <= ll_row_slot;
          queue_last[i][1] <= ll_row_last;
          queue_bank[i][1] <= ll_row_bank;
        end

        queue_count[i] <= queue_remaining[i] + {1'b0, queue_push[i]};
      end
    end
  end

  // Arm the checks once reset has been seen, because flops start at random values in simulation
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  // Check that a level never has more than its two LL row slots waiting
  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int i = 1; i < 5; i++) begin
        assert (!(queue_push[i] && queue_remaining[i] == 2'd2))
          else $error("row_sched: third LL row queued for level %0d", i + 1);
      end
    end
  end

  // Issue stage: one pair address a cycle

  logic [7:0]  issue_address;
  logic [1:0]  issue_source;
  logic [29:0] issue_tag;
  logic        issue_double;
  logic        issue_release;
  logic [1:0]  issue_release_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_index <= 7'd0;
      issue_last_index <= 7'd0;
      issue_at_last <= 1'b0;
      issue_address <= 8'd0;
      issue_source <= SOURCE_ZERO;
      issue_tag <= 30'd0;
      issue_double <= 1'b0;
      issue_release <= 1'b0;
      issue_release_bank <= 2'd0;
      ibuf_read_enable <= 1'b0;
      ll_read_enable <= 1'b0;
    end else begin
      if (start) begin
        issue_active <= 1'b1;
        issue_index <= 7'd0;
        issue_last_index <= candidate_last_index;
        issue_at_last <= 1'b0;
        issue_address <= candidate_address;
        issue_source <= candidate_source;
        issue_tag <= candidate_tag;
        issue_double <= candidate_double;
        issue_release <= candidate_release;
        issue_release_bank <= candidate_release_bank;
        ibuf_read_enable <= (candidate_source == SOURCE_IBUF);
        ll_read_enable <= (candidate_source == SOURCE_LL);
      end else if (issue_active && issue_at_last) begin
        issue_active <= 1'b0;
        issue_at_last <= 1'b0;
        ibuf_read_enable <= 1'b0;
        ll_read_enable <= 1'b0;
      end else if (issue_active) begin
        issue_index <= issue_index + 7'd1;
        issue_address <= issue_address + 8'd1;
        issue_at_last <= (issue_index + 7'd1 == issue_last_index);
      end
    end
  end

  assign ibuf_read_address = issue_address;
  assign ll_read_address = issue_address;

  // Read pipeline: the macro is read in the cycle after the issue stage and its data registered one cycle later

  logic        read_valid;
  logic [6:0]  read_index;
  logic        read_final;
  logic [1:0]  read_source;
  logic        read_double;
  logic        read_release;
  logic [1:0]  read_release_bank;

  logic        data_valid;
  logic [6:0]  data_index;
  logic        data_final;
  logic [1:0]  data_source;
  logic        data_double;
  logic        data_release;
  logic [1:0]  data_release_bank;
  logic [23:0] ibuf_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_index <= 7'd0;
      read_final <= 1'b0;
      read_source <= SOURCE_ZERO;
      read_double <= 1'b0;
      read_release <= 1'b0;
      read_release_bank <= 2'd0;
      data_valid <= 1'b0;
      data_index <= 7'd0;
      data_final <= 1'b0;
      data_source <= SOURCE_ZERO;
      data_double <= 1'b0;
      data_release <= 1'b0;
      data_release_bank <= 2'd0;
    end else begin
      read_valid <= issue_active;
      read_index <= issue_index;
      read_final <= issue_active & issue_at_last;
      read_source <= issue_source;
      read_double <= issue_double;
      read_release <= issue_release;
      read_release_bank <= issue_release_bank;
      data_valid <= read_valid;
      data_index <= read_index;
      data_final <= read_final;
      data_source <= read_source;
      data_double <= read_double;
      data_release <= read_release;
      data_release_bank <= read_release_bank;
    end
  end

  // Register the input row buffer at once, beside the macro
  always_ff @(posedge clk) begin
    ibuf_data <= ibuf_read_data[23:0];
  end

  assign release_start = data_valid & data_final & data_release;
  assign release_bank = data_release_bank;

  // Pair output with the level shift

  logic [15:0] shift_even;
  logic [15:0] shift_odd;

  // Subtract 2048 by inverting the top bit, and double for the 9/7 filter
  assign shift_even = data_double ? {{4{~ibuf_data[11]}}, ibuf_data[10:0], 1'b0} : {{5{~ibuf_data[11]}}, ibuf_data[10:0]};
  assign shift_odd = data_double ? {{4{~ibuf_data[23]}}, ibuf_data[22:12], 1'b0} : {{5{~ibuf_data[23]}}, ibuf_data[22:12]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_even <= 16'd0;
      pair_odd <= 16'd0;
      pair_index <= 7'd0;
      pair_final <= 1'b0;
      pair_tag <= 30'd0;
    end else begin
      pair_valid <= data_valid;
      pair_index <= data_index;
      pair_final <= data_final;

      // Take the tag from the issue stage with the first pair, since the next pass starts at least 8 cycles later
      if (data_valid && data_index == 7'd0) begin
        pair_tag <= issue_tag;
      end
      case (data_source)
        SOURCE_IBUF: begin
          pair_even <= shift_even;
          pair_odd <= shift_odd;
        end
        SOURCE_LL: begin
          pair_even <= ll_read_data[15:0];
          pair_odd <= ll_read_data[31:16];
        end
        default: begin
          pair_even <= 16'd0;
          pair_odd <= 16'd0;
        end
      endcase
    end
  end

  // Input overrun from the pixel domain or from a tile with no free bank

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_overrun_event <= 1'b0;
    end else begin
      input_overrun_event <= pixel_overrun | drop_tile;
    end
  end

endmodule
