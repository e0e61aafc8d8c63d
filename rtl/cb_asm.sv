// Code-block assembler

module cb_asm (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lane0_coef_valid,
  input  logic        lane0_coef_high_valid,
  input  logic [15:0] lane0_coef_high,
  input  logic [2:0]  lane0_coef_level,
  input  logic [6:0]  lane0_coef_column,
  input  logic [7:0]  lane0_coef_row,
  input  logic [1:0]  lane0_coef_bank,
  input  logic        lane0_coef_last_low,

  input  logic        lane1_coef_valid,
  input  logic        lane1_coef_high_valid,
  input  logic [15:0] lane1_coef_low,
  input  logic [15:0] lane1_coef_high,
  input  logic [2:0]  lane1_coef_level,
  input  logic [6:0]  lane1_coef_column,
  input  logic [7:0]  lane1_coef_row,
  input  logic [1:0]  lane1_coef_bank,
  input  logic        lane1_coef_last_low,
  input  logic        lane1_coef_last_high,

  input  logic [11:0] bank_levels,
  input  logic [3:0]  bank_filter,
  input  logic [31:0] bank_tile,

  output logic        copy_read_request,
  output logic [7:0]  copy_read_address,
  input  logic        copy_read_grant,
  input  logic [31:0] copy_read_data,

  output logic        sb_hl_ping_write_enable,
  output logic [7:0]  sb_hl_ping_write_address,
  output logic [63:0] sb_hl_ping_write_data,
  output logic [63:0] sb_hl_ping_write_mask,
  output logic        sb_hl_ping_read_enable,
  output logic [7:0]  sb_hl_ping_read_address,

  output logic        sb_hl_pong_write_enable,
  output logic [7:0]  sb_hl_pong_write_address,
  output logic [63:0] sb_hl_pong_write_data,
  output logic [63:0] sb_hl_pong_write_mask,
  output logic        sb_hl_pong_read_enable,
  output logic [7:0]  sb_hl_pong_read_address,

  output logic        sb_lh_ping_write_enable,
  output logic [7:0]  sb_lh_ping_write_address,
  output logic [63:0] sb_lh_ping_write_data,
  output logic [63:0] sb_lh_ping_write_mask,
  output logic        sb_lh_ping_read_enable,
  output logic [7:0]  sb_lh_ping_read_address,

  output logic        sb_lh_pong_write_enable,
  output logic [7:0]  sb_lh_pong_write_address,
  output logic [63:0] sb_lh_pong_write_data,
  output logic [63:0] sb_lh_pong_write_mask,
  output logic        sb_lh_pong_read_enable,
  output logic [7:0]  sb_lh_pong_read_address,

  output logic        sb_hh_ping_write_enable,
  output logic [7:0]  sb_hh_ping_write_address,
  output logic [63:0] sb_hh_ping_write_data,
  output logic [63:0] sb_hh_ping_write_mask,
  output logic        sb_hh_ping_read_enable,
  output logic [7:0]  sb_hh_ping_read_address,

  output logic        sb_hh_pong_write_enable,
  output logic [7:0]  sb_hh_pong_write_address,
  output logic [63:0] sb_hh_pong_write_data,
  output logic [63:0] sb_hh_pong_write_mask,
  output logic        sb_hh_pong_read_enable,
  output logic [7:0]  sb_hh_pong_read_address,

  output logic        chunk_ready,
  output logic [28:0] chunk_header,
  output logic        chunk_buffer,
  output logic        chunk_final,
  output logic        chunk_skip,
  input  logic        chunk_take,
  input  logic        stripe_done,
  input  logic [2:0]  stripe_done_level,
  input  logic        stripe_done_buffer,

  input  logic        read_request,
  input  logic [1:0]  read_memory,
  input  logic        read_buffer,
  input  logic [7:0]  read_address,
  output logic        read_grant,

  output logic [4:0]  stripe_wait,
  output logic [39:0] stripe_wait_tile,
  output logic [4:0]  stripe_next_buffer,
  output logic [7:0]  ll_stripe_wait,
  output logic [23:0] ll_stripe_tile,

  output logic        output_overrun_event
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILL = 2'd1;
  localparam logic [1:0] SLOT_COMPLETE = 2'd2;
  localparam logic [1:0] SLOT_SEND = 2'd3;

  localparam logic [1:0] SUBBAND_LL = 2'd0;
  localparam logic [1:0] SUBBAND_HL = 2'd1;
  localparam logic [1:0] SUBBAND_LH = 2'd2;
  localparam logic [1:0] SUBBAND_HH = 2'd3;

  localparam logic [1:0] MEMORY_HL = 2'd0;
  localparam logic [1:0] MEMORY_LH = 2'd1;

  // Subband columns of one row, less one
  function automatic logic [6:0] last_column(input logic [2:0] level);
    case (level)
      3'd1: last_column = 7'd127;
      3'd2: last_column = 7'd63;
      3'd3: last_column = 7'd31;
      3'd4: last_column = 7'd15;
      default: last_column = 7'd7;
    endcase
  endfunction

  // Chunks of one subband stripe, less one
  function automatic logic [1:0] last_chunk(input logic [2:0] level);
    case (level)
      3'd1: last_chunk = 2'd3;
      3'd2: last_chunk = 2'd1;
      default: last_chunk = 2'd0;
    endcase
  endfunction

  // Stripe word: sbase + (LL ? w/2 : 0) + row * w/8 + column/4
  function automatic logic [7:0] stripe_word(input logic [2:0] level, input logic ll, input logic [1:0] row,
                                             input logic [4:0] group);
    case (level)
      3'd1: stripe_word = {ll, row, group};
      3'd2: stripe_word = {1'b1, ll, row, group[3:0]};
      3'd3: stripe_word = {2'b11, ll, row, group[2:0]};
      3'd4: stripe_word = {3'b111, ll, row, group[1:0]};
      default: stripe_word = {4'b1111, ll, row, group[0]};
    endcase
  endfunction

  // Register the lane outputs
  logic        lane0_valid;
  logic        lane0_high_valid;
  logic [15:0] lane0_high;
  logic [2:0]  lane0_level;
  logic [6:0]  lane0_column;
  logic [7:0]  lane0_row;
  logic [1:0]  lane0_bank;
  logic        lane0_last_low;
  logic        lane1_valid;
  logic        lane1_high_valid;
  logic [15:0] lane1_low;
  logic [15:0] lane1_high;
  logic [2:0]  lane1_level;
  logic [6:0]  lane1_column;
  logic [7:0]  lane1_row;
  logic [1:0]  lane1_bank;
  logic        lane1_last_low;
  logic        lane1_last_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_valid <= 1'b0;
      lane0_high_valid <= 1'b0;
      lane1_valid <= 1'b0;
      lane1_high_valid <= 1'b0;
    end else begin
      lane0_valid <= lane0_coef_valid;
      lane0_high_valid <= lane0_coef_high_valid;
      lane1_valid <= lane1_coef_valid;
      lane1_high_valid <= lane1_coef_high_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane0_high <= lane0_coef_high;
    lane0_level <= lane0_coef_level;
    lane0_column <= lane0_coef_column;
    lane0_row <= lane0_coef_row;
    lane0_bank <= lane0_coef_bank;
    lane0_last_low <= lane0_coef_last_low;
    lane1_low <= lane1_coef_low;
    lane1_high <= lane1_coef_high;
    lane1_level <= lane1_coef_level;
    lane1_column <= lane1_coef_column;
    lane1_row <= lane1_coef_row;
    lane1_bank <= lane1_coef_bank;
    lane1_last_low <= lane1_coef_last_low;
    lane1_last_high <= lane1_coef_last_high;
  end

  // Stripe slots, one for each level and buffer at index 2 * (level - 1) + buffer
  logic [1:0] slot_state [10];
  logic [9:0] slot_dropping;
  logic [9:0] slot_low_done;
  logic [9:0] slot_high_done;
  logic [9:0] slot_copy_done;
  logic [9:0] slot_high_seen;
  logic [9:0] slot_has_ll;
  logic [9:0] slot_copy_begun;
  logic [9:0] slot_skip;
  logic [7:0] slot_tile [10];
  logic [9:0] slot_filter;
  logic [5:0] slot_index [10];
  logic [1:0] slot_low_rows [10];
  logic [9:0] slot_low_last;
  logic [2:0] slot_high_rows [10];
  logic [9:0] slot_high_last;
  logic [1:0] slot_subband [10];
  logic [1:0] slot_chunk [10];
  logic [4:0] level_older;
  logic [4:0] level_buffer;
  logic [3:0] done_slot;

  logic [9:0] slot_occupied;
  logic [9:0] slot_busy;
  logic [9:0] slot_open;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      slot_occupied[i] = slot_state[i] != SLOT_FREE;
      slot_open[i] = (slot_state[i] == SLOT_FILL) && !slot_dropping[i];
    end
  end

  // Treat a slot freed in this cycle as free
  assign done_slot = {stripe_done_level - 3'd1, stripe_done_buffer};

  always_comb begin
    slot_busy = slot_occupied;
    if (stripe_done) begin
      slot_busy[done_slot] = 1'b0;
    end
  end

  // Decode lane 1 (HL, HH), which also tracks stripe progress.
  // The stripes of a level alternate between ping and pong across tile boundaries too, so that the first
  // stripe of a short tile does not land on the unsent last stripe of the tile before it.
  logic       lane1_known;
  logic       lane1_buffer;
  logic [1:0] lane1_place;
  logic [3:0] lane1_slot;
  logic       lane1_last_level;
  logic       lane1_row_end;
  logic       lane1_start;
  logic       lane1_conflict;
  logic       start_accept;
  logic       start_refuse;
  logic       lane1_update;

  assign lane1_known = (lane1_level != 3'd0) && (lane1_level <= 3'd5);
  assign lane1_buffer = level_buffer[lane1_level - 3'd1] ^ lane1_start;
  assign lane1_place = lane1_row[1:0];
  assign lane1_slot = {lane1_level - 3'd1, lane1_buffer};
  assign lane1_last_level = bank_levels[3 * lane1_bank +: 3] == lane1_level;
  assign lane1_row_end = lane1_column == last_column(lane1_level);
  assign lane1_start = lane1_valid && lane1_known && (lane1_column == 7'd0) && (lane1_place == 2'd0);

  // Refuse a stripe whose buffer region still holds an unsent stripe. The LL stripe of a lower last level
  // overlaps the region too. A stripe of an older tile still goes in ahead of that LL stripe while its copy has
  // not begun, because the copy then waits for it and the older stripe is short. Otherwise the new stripe is
  // refused, so that no copied LL word is overwritten. Three bits of the tile number order the tiles, because
  // at most four are in flight.
  logic [2:0] lane1_tile;

  assign lane1_tile = bank_tile[8 * lane1_bank +: 3];

  always_comb begin
    logic [2:0] tile_distance;
    lane1_conflict = slot_busy[lane1_slot];
    for (int i = 0; i < 10; i++) begin
      tile_distance = slot_tile[i][2:0] - lane1_tile;
      if (((i % 2) == 32'(lane1_buffer)) && ((i / 2) + 1 < 32'(lane1_level)) && slot_has_ll[i] && slot_busy[i]
          && (slot_copy_begun[i] || (tile_distance == 3'd0) || tile_distance[2])) begin
        lane1_conflict = 1'b1;
      end
    end
  end

  assign start_accept = lane1_start && !lane1_conflict;
  assign start_refuse = lane1_start && lane1_conflict;
  assign lane1_update = lane1_valid && lane1_known && !lane1_start && slot_open[lane1_slot];

  // Decode lane 0 (LH and the LL rows of the last level)
  logic       lane0_known;
  logic       lane0_buffer;
  logic [3:0] lane0_slot;
  logic       lane0_last_level;

  assign lane0_known = (lane0_level != 3'd0) && (lane0_level <= 3'd5);
  assign lane0_buffer = level_buffer[lane0_level - 3'd1] ^ (lane0_valid && (lane0_column == 7'd0) && (lane0_row[1:0] == 2'd0));
  assign lane0_slot = {lane0_level - 3'd1, lane0_buffer};
  assign lane0_last_level = bank_levels[3 * lane0_bank +: 3] == lane0_level;

  // LL copy
  logic        copy_write_valid;
  logic        copy_write_buffer;
  logic [7:0]  copy_write_address;
  logic [63:0] copy_write_data;
  logic        copy_write_grant;
  logic        copy_row_done;
  logic [2:0]  copy_row_done_level;
  logic        copy_row_done_buffer;
  logic        copy_row_done_final;
  logic        copy_abort;
  logic [2:0]  copy_abort_level;
  logic        copy_abort_buffer;
  logic [3:0]  copy_row_done_slot;
  logic [3:0]  copy_abort_slot;
  logic        copy_region_wait;
  logic [2:0]  copy_region_level;
  logic        copy_region_buffer;
  logic        copy_busy;
  logic [2:0]  copy_level;
  logic        copy_buffer;
  logic [3:0]  copy_busy_slot;

  ll_copy u_ll_copy (
    .clk               (clk),
    .rst_n             (rst_n),
    .row_start         (lane0_valid && lane0_known && (lane0_column == 7'd0)),
    .row_ring          (lane0_last_level),
    .row_end           (lane0_valid && lane0_known && lane0_last_level && (lane0_column == last_column(lane0_level)) && slot_open[lane0_slot]),
    .row_level         (lane0_level),
    .row_slot          (lane0_row[1:0]),
    .row_buffer        (lane0_buffer),
    .row_last          (lane0_last_low),
    .slot_occupied     (slot_occupied),
    .stripe_opening    (lane1_start),
    .copy_read_request (copy_read_request),
    .copy_read_address (copy_read_address),
    .copy_read_grant   (copy_read_grant),
    .copy_read_data    (copy_read_data),
    .write_valid       (copy_write_valid),
    .write_buffer      (copy_write_buffer),
    .write_address     (copy_write_address),
    .write_data        (copy_write_data),
    .write_grant       (copy_write_grant),
    .row_done          (copy_row_done),
    .row_done_level    (copy_row_done_level),
    .row_done_buffer   (copy_row_done_buffer),
    .row_done_final    (copy_row_done_final),
    .abort             (copy_abort),
    .abort_level       (copy_abort_level),
    .abort_buffer      (copy_abort_buffer),
    .region_wait       (copy_region_wait),
    .region_level      (copy_region_level),
    .region_buffer     (copy_region_buffer),
    .copy_busy         (copy_busy),
    .copy_level        (copy_level),
    .copy_buffer       (copy_buffer)
  );

  assign copy_row_done_slot = {copy_row_done_level - 3'd1, copy_row_done_buffer};
  assign copy_abort_slot = {copy_abort_level - 3'd1, copy_abort_buffer};
  assign copy_busy_slot = {copy_level - 3'd1, copy_buffer};

  // Chunk offered to the stripe reader
  logic       offer_valid;
  logic [3:0] offer_slot;
  logic [1:0] offer_next_subband;
  logic [1:0] offer_next_chunk;
  logic       offer_taken;

  assign offer_taken = chunk_take && offer_valid;

  // Slot bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 10; i++) begin
        slot_state[i] <= SLOT_FREE;
        slot_subband[i] <= SUBBAND_HL;
        slot_chunk[i] <= 2'd0;
      end
      slot_dropping <= '0;
      slot_low_done <= '0;
      slot_high_done <= '0;
      slot_copy_done <= '0;
      slot_high_seen <= '0;
      slot_has_ll <= '0;
      slot_copy_begun <= '0;
      slot_skip <= '0;
      level_older <= '0;
      level_buffer <= '1;
    end else begin
      for (int i = 0; i < 10; i++) begin
        // Free the slot once its last read is done. A stripe that opens in the same cycle takes the slot, so
        // the open below must come after the free.
        if (stripe_done && (done_slot == 4'(i))) begin
          slot_state[i] <= SLOT_FREE;
        end

        // Open a stripe in a free slot
        if (start_accept && (lane1_slot == 4'(i))) begin
          slot_state[i] <= SLOT_FILL;
          slot_dropping[i] <= 1'b0;
          slot_low_done[i] <= 1'b0;
          slot_high_done[i] <= 1'b0;
          slot_copy_done[i] <= !lane1_last_level;
          slot_high_seen[i] <= lane1_high_valid;
          slot_has_ll[i] <= lane1_last_level;
          slot_copy_begun[i] <= 1'b0;
          slot_skip[i] <= 1'b0;
          slot_subband[i] <= SUBBAND_HL;
          slot_chunk[i] <= 2'd0;
        end

        // Drop the rest of a refused stripe
        if (start_refuse && (lane1_slot == 4'(i))) begin
          slot_dropping[i] <= 1'b1;
        end

        // Close the low and high rows
        if (lane1_update && (lane1_slot == 4'(i))) begin
          if (lane1_high_valid) begin
            slot_high_seen[i] <= 1'b1;
          end
          if (lane1_row_end && ((lane1_place == 2'd3) || lane1_last_low)) begin
            slot_low_done[i] <= 1'b1;
            if (lane1_last_low && !slot_high_seen[i] && !lane1_high_valid) begin
              slot_high_done[i] <= 1'b1;
            end
          end
          if (lane1_row_end && lane1_high_valid && ((lane1_place == 2'd3) || lane1_last_high)) begin
            slot_high_done[i] <= 1'b1;
          end
        end

        // Close the LL rows
        if (copy_busy && (copy_busy_slot == 4'(i)) && (slot_state[i] == SLOT_FILL)) begin
          slot_copy_begun[i] <= 1'b1;
        end
        if (copy_row_done && copy_row_done_final && (copy_row_done_slot == 4'(i))
            && ((slot_state[i] == SLOT_FILL) || (slot_state[i] == SLOT_COMPLETE))) begin
          slot_copy_done[i] <= 1'b1;
        end

        // Complete a stripe once its lane rows are written. The last LL row may still be on its way, because
        // the LL chunks go last and wait for it. A stripe whose copy has not begun still waits for the copy,
        // which may be held up by an overlapping region.
        if ((slot_state[i] == SLOT_FILL) && slot_low_done[i] && slot_high_done[i]
            && (slot_copy_done[i] || slot_copy_begun[i])) begin
          slot_state[i] <= SLOT_COMPLETE;
        end

        // Step to the next chunk, and hand the stripe over with its last chunk
        if (offer_taken && (offer_slot == 4'(i))) begin
          if (chunk_final) begin
            slot_state[i] <= SLOT_SEND;
          end
          slot_subband[i] <= offer_next_subband;
          slot_chunk[i] <= offer_next_chunk;
        end

        // Give up a stripe whose LL rows could not be copied in time. One that has begun to go out is cut
        // at its next chunk.
        if (copy_abort && (copy_abort_slot == 4'(i))) begin
          slot_dropping[i] <= 1'b1;
          if ((slot_state[i] == SLOT_FILL)
              || ((slot_state[i] == SLOT_COMPLETE) && (slot_subband[i] == SUBBAND_HL) && (slot_chunk[i] == 2'd0)
                  && !(offer_taken && (offer_slot == 4'(i))))) begin
            slot_state[i] <= SLOT_FREE;
          end else if ((slot_state[i] == SLOT_COMPLETE) && !slot_copy_done[i]) begin
            slot_skip[i] <= 1'b1;
          end
        end
      end

      // Keep the buffer now filling and the older stripe of each level
      if (lane1_start) begin
        level_buffer[lane1_level - 3'd1] <= lane1_buffer;
      end
      if (start_accept) begin
        level_older[lane1_level - 3'd1] <= slot_busy[lane1_slot ^ 4'd1] ? !lane1_buffer : lane1_buffer;
      end

    end
  end

  // Tell the scheduler which stripe each level's next stripe would land on while that one is unsent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_wait <= '0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        stripe_wait[k] <= slot_occupied[{3'(k), !level_buffer[k]}];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      stripe_wait_tile[8 * k +: 8] <= slot_tile[{3'(k), !level_buffer[k]}];
    end
  end

  // Tell the scheduler which LL stripes of levels 1 to 4 still hold words of the higher levels, so that it can
  // hold a pass whose stripe would be refused on one of them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_next_buffer <= '0;
      ll_stripe_wait <= '0;
    end else begin
      stripe_next_buffer <= ~level_buffer;
      for (int i = 0; i < 8; i++) begin
        ll_stripe_wait[i] <= slot_has_ll[i] && slot_occupied[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      ll_stripe_tile[3 * i +: 3] <= slot_tile[i][2:0];
    end
  end

  // Header fields of each stripe
  always_ff @(posedge clk) begin
    for (int i = 0; i < 10; i++) begin
      if (start_accept && (lane1_slot == 4'(i))) begin
        slot_tile[i] <= bank_tile[8 * lane1_bank +: 8];
        slot_filter[i] <= bank_filter[lane1_bank];
        slot_index[i] <= lane1_row[7:2];
      end
      if (lane1_update && (lane1_slot == 4'(i))) begin
        if (lane1_row_end && ((lane1_place == 2'd3) || lane1_last_low)) begin
          slot_low_rows[i] <= lane1_place;
          slot_low_last[i] <= lane1_last_low;
          if (lane1_last_low && !slot_high_seen[i] && !lane1_high_valid) begin
            slot_high_rows[i] <= 3'd0;
            slot_high_last[i] <= 1'b0;
          end
        end
        if (lane1_row_end && lane1_high_valid && ((lane1_place == 2'd3) || lane1_last_high)) begin
          slot_high_rows[i] <= {1'b0, lane1_place} + 3'd1;
          slot_high_last[i] <= lane1_last_high;
        end
      end
    end
  end

  // Pick the stripe whose next chunk is sent. Each level offers its older complete stripe. A stripe that holds
  // up the LL copy goes first, because the copy must finish before the LL buffer ring wraps. Then comes a
  // stripe whose level has started filling its other buffer, because that level needs this buffer back
  // within one stripe time, and then any other stripe, the lowest level first within each group.
  // The pick is one-hot over the slots, and every field of the offer is formed in each slot from its own
  // registers, so that the pick selects finished fields instead of indexing the slots with an encoded number.
  logic [9:0] slot_pick;
  logic [9:0] slot_offer;
  logic [4:0] level_found;
  logic [4:0] level_urgent;
  logic [4:0] level_region;
  logic [4:0] level_group;
  logic [4:0] level_select;
  logic       any_found;
  logic       urgent_found;
  logic       region_found;
  logic [9:0] select_slots;

  // Offer the older stripe of each level, or the other one while the older slot is free
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      slot_pick[i] = (32'(level_older[i / 2]) == (i % 2)) ? slot_occupied[i] : !slot_occupied[i ^ 1];
    end
  end

  // Offer a complete stripe whose LL chunks, if it is at them, have been copied or are skipped
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      slot_offer[i] = slot_pick[i] && (slot_state[i] == SLOT_COMPLETE)
                      && ((slot_subband[i] != SUBBAND_LL) || slot_copy_done[i] || slot_skip[i]);
    end
  end

  // Sort each level's offer into the three groups
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      level_found[k] = slot_offer[2 * k] || slot_offer[2 * k + 1];
      level_urgent[k] = (slot_offer[2 * k] && slot_occupied[2 * k + 1]) || (slot_offer[2 * k + 1] && slot_occupied[2 * k]);
      level_region[k] = copy_region_wait && (3'(k) >= copy_region_level)
                        && (copy_region_buffer ? slot_offer[2 * k + 1] : slot_offer[2 * k]);
    end
  end

  assign any_found = level_found != 5'd0;
  assign urgent_found = level_urgent != 5'd0;
  assign region_found = level_region != 5'd0;

  // Take the first group that has an offer, and its lowest level
  always_comb begin
    if (region_found) begin
      level_group = level_region;
    end else if (urgent_found) begin
      level_group = level_urgent;
    end else begin
      level_group = level_found;
    end
  end

  assign level_select = level_group & ~(level_group - 5'd1);

  // Select slot 0 when nothing is offered, so that exactly one slot is selected in every cycle
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      select_slots[i] = level_select[i / 2] && slot_pick[i];
    end
    select_slots[0] = select_slots[0] || !any_found;
  end

  // Form the chunk header and the step after the chunk in every slot
  logic [28:0] slot_header [10];
  logic [9:0]  slot_final;
  logic [1:0]  slot_next_subband [10];
  logic [1:0]  slot_next_chunk [10];

  always_comb begin
    logic [2:0] level;
    logic       low;
    logic [1:0] rows;
    logic       last;
    logic       chunk_end;
    logic [1:0] next_subband;
    logic       next_exists;
    for (int i = 0; i < 10; i++) begin
      level = 3'(i / 2) + 3'd1;
      low = (slot_subband[i] == SUBBAND_HL) || (slot_subband[i] == SUBBAND_LL);
      rows = low ? slot_low_rows[i] : 2'(slot_high_rows[i] - 3'd1);
      last = low ? slot_low_last[i] : slot_high_last[i];
      chunk_end = slot_chunk[i] == last_chunk(level);

      // Follow HL with LH and HH when the stripe has high rows, and end with LL at the last level
      next_subband = SUBBAND_LL;
      next_exists = 1'b0;
      case (slot_subband[i])
        SUBBAND_HL: begin
          if (slot_high_rows[i] != 3'd0) begin
            next_subband = SUBBAND_LH;
            next_exists = 1'b1;
          end else begin
            next_exists = slot_has_ll[i];
          end
        end
        SUBBAND_LH: begin
          next_subband = SUBBAND_HH;
          next_exists = 1'b1;
        end
        SUBBAND_HH: begin
          next_exists = slot_has_ll[i];
        end
        default: begin
          next_exists = 1'b0;
        end
      endcase

      slot_header[i] = {4'hA, slot_tile[i], slot_filter[i], level, slot_subband[i], slot_index[i], slot_chunk[i], rows,
                        last};
      slot_final[i] = (chunk_end && !next_exists) || slot_skip[i];
      slot_next_subband[i] = chunk_end ? next_subband : slot_subband[i];
      slot_next_chunk[i] = chunk_end ? 2'd0 : slot_chunk[i] + 2'd1;
    end
  end

  // Select the picked slot's fields by an AND-OR over the one-hot pick
  logic [3:0]  select_slot;
  logic [28:0] select_header;
  logic        select_final;
  logic        select_skip;
  logic [1:0]  select_next_subband;
  logic [1:0]  select_next_chunk;

  always_comb begin
    select_slot = 4'd0;
    select_header = '0;
    select_final = 1'b0;
    select_skip = 1'b0;
    select_next_subband = 2'd0;
    select_next_chunk = 2'd0;
    for (int i = 0; i < 10; i++) begin
      select_slot = select_slot | (4'(i) & {4{select_slots[i]}});
      select_header = select_header | (slot_header[i] & {29{select_slots[i]}});
      select_final = select_final | (slot_final[i] & select_slots[i]);
      select_skip = select_skip | (slot_skip[i] & select_slots[i]);
      select_next_subband = select_next_subband | (slot_next_subband[i] & {2{select_slots[i]}});
      select_next_chunk = select_next_chunk | (slot_next_chunk[i] & {2{select_slots[i]}});
    end
  end

  // Register the offer, and withdraw it for a cycle after a take while the slot steps on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= any_found && !offer_taken;
    end
  end

  always_ff @(posedge clk) begin
    offer_slot <= select_slot;
    chunk_buffer <= select_slot[0];
    chunk_header <= select_header;
    chunk_final <= select_final;
    chunk_skip <= select_skip;
    offer_next_subband <= select_next_subband;
    offer_next_chunk <= select_next_chunk;
  end

  assign chunk_ready = offer_valid;

  // Write a full stripe word at the fourth column of each group, from the three columns held before it
  logic       lane1_group_end;
  logic       lane0_group_end;
  logic [1:0] lane_hl_write;
  logic [1:0] lane_lh_write;
  logic [1:0] lane_hh_write;
  logic       lane_hl_any;

  assign lane1_group_end = lane1_column[1:0] == 2'd3;
  assign lane0_group_end = lane0_column[1:0] == 2'd3;

  // Count only the writes that happen, so that a dropped stripe takes no cycle from the reader. No stripe
  // starts at the fourth column of a group, so the level's filling buffer and its slot decide the write, and
  // both come straight from registers, which keeps the slot state off the read grant path.
  logic [4:0] level_open;
  logic       write_buffer;
  logic       write_open;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      level_open[k] = slot_open[{3'(k), level_buffer[k]}];
    end
  end

  assign write_buffer = level_buffer[lane1_level - 3'd1];
  assign write_open = level_open[lane1_level - 3'd1];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lane_hl_write[b] = lane1_valid && lane1_known && lane1_group_end && (write_buffer == 1'(b)) && write_open;
      lane_lh_write[b] = lane0_high_valid && lane0_known && lane0_group_end && (write_buffer == 1'(b)) && write_open;
      lane_hh_write[b] = lane1_high_valid && lane1_known && lane1_group_end && (write_buffer == 1'(b)) && write_open;
    end
  end

  assign lane_hl_any = lane_hl_write[0] || lane_hl_write[1];

  // Lanes first, then the LL copy, then the stripe reader. The copy waits for any lane write of HL,
  // because both HL memories share one data register.
  logic read_blocked;

  assign copy_write_grant = copy_write_valid && !lane_hl_any;

  always_comb begin
    case (read_memory)
      MEMORY_HL: read_blocked = lane_hl_write[read_buffer] || (copy_write_grant && (copy_write_buffer == read_buffer));
      MEMORY_LH: read_blocked = lane_lh_write[read_buffer];
      default: read_blocked = lane_hh_write[read_buffer];
    endcase
  end

  assign read_grant = read_request && !read_blocked;

  // Macro requests, index 2 * memory + buffer for HL, LH, HH
  logic [5:0] memory_write;
  logic [5:0] memory_read;
  logic [7:0] memory_address [6];
  logic [7:0] lane0_address;
  logic [7:0] lane1_address;

  assign lane0_address = stripe_word(lane0_level, 1'b0, lane0_row[1:0], lane0_column[6:2]);
  assign lane1_address = stripe_word(lane1_level, 1'b0, lane1_place, lane1_column[6:2]);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      // HL: lane 1 low or the LL copy
      memory_write[b] = lane_hl_write[b] || (copy_write_grant && (copy_write_buffer == 1'(b)));
      memory_address[b] = lane_hl_write[b] ? lane1_address : (copy_write_grant && (copy_write_buffer == 1'(b))) ? copy_write_address : read_address;

      // LH: lane 0 high
      memory_write[2 + b] = lane_lh_write[b];
      memory_address[2 + b] = lane_lh_write[b] ? lane0_address : read_address;

      // HH: lane 1 high
      memory_write[4 + b] = lane_hh_write[b];
      memory_address[4 + b] = lane_hh_write[b] ? lane1_address : read_address;
    end
    for (int m = 0; m < 6; m++) begin
      memory_read[m] = read_grant && (read_memory == 2'(m / 2)) && (read_buffer == 1'(m % 2));
    end
  end

  // Drive every macro from registers
  logic [5:0]  macro_write;
  logic [5:0]  macro_read;
  logic [7:0]  macro_address [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_write <= '0;
      macro_read <= '0;
    end else begin
      macro_write <= memory_write;
      macro_read <= memory_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 6; m++) begin
      if (memory_write[m] || memory_read[m]) begin
        macro_address[m] <= memory_address[m];
      end
    end
  end

  // Collect the columns of each group. LH and HH fill their data registers in place: the fourth column
  // completes the word one cycle before the macro takes it, and the next group's first column only
  // replaces its slot at that same edge. HL holds three columns and loads its data register at the fourth,
  // because the LL copy also writes through that register.
  logic [15:0] hl_hold [3];
  logic [63:0] hl_data;
  logic [63:0] lh_data;
  logic [63:0] hh_data;

  always_ff @(posedge clk) begin
    if (lane1_valid && !lane1_group_end) begin
      hl_hold[lane1_column[1:0]] <= lane1_low;
    end
    if (lane_hl_any) begin
      hl_data <= {lane1_low, hl_hold[2], hl_hold[1], hl_hold[0]};
    end else if (copy_write_grant) begin
      hl_data <= copy_write_data;
    end

    // Place each high coefficient by a case, because Yosys reads a variable part-select here wrongly
    if (lane0_high_valid) begin
      case (lane0_column[1:0])
        2'd0: lh_data[15:0] <= lane0_high;
        2'd1: lh_data[31:16] <= lane0_high;
        2'd2: lh_data[47:32] <= lane0_high;
        default: lh_data[63:48] <= lane0_high;
      endcase
    end
    if (lane1_high_valid) begin
      case (lane1_column[1:0])
        2'd0: hh_data[15:0] <= lane1_high;
        2'd1: hh_data[31:16] <= lane1_high;
        2'd2: hh_data[47:32] <= lane1_high;
        default: hh_data[63:48] <= lane1_high;
      endcase
    end
  end

  assign sb_hl_ping_write_enable = macro_write[0];
  assign sb_hl_ping_write_address = macro_address[0];
  assign sb_hl_ping_write_data = hl_data;
  assign sb_hl_ping_write_mask = '1;
  assign sb_hl_ping_read_enable = macro_read[0];
  assign sb_hl_ping_read_address = macro_address[0];

  assign sb_hl_pong_write_enable = macro_write[1];
  assign sb_hl_pong_write_address = macro_address[1];
  assign sb_hl_pong_write_data = hl_data;
  assign sb_hl_pong_write_mask = '1;
  assign sb_hl_pong_read_enable = macro_read[1];
  assign sb_hl_pong_read_address = macro_address[1];

  assign sb_lh_ping_write_enable = macro_write[2];
  assign sb_lh_ping_write_address = macro_address[2];
  assign sb_lh_ping_write_data = lh_data;
  assign sb_lh_ping_write_mask = '1;
  assign sb_lh_ping_read_enable = macro_read[2];
  assign sb_lh_ping_read_address = macro_address[2];

  assign sb_lh_pong_write_enable = macro_write[3];
  assign sb_lh_pong_write_address = macro_address[3];
  assign sb_lh_pong_write_data = lh_data;
  assign sb_lh_pong_write_mask = '1;
  assign sb_lh_pong_read_enable = macro_read[3];
  assign sb_lh_pong_read_address = macro_address[3];

  assign sb_hh_ping_write_enable = macro_write[4];
  assign sb_hh_ping_write_address = macro_address[4];
  assign sb_hh_ping_write_data = hh_data;
  assign sb_hh_ping_write_mask = '1;
  assign sb_hh_ping_read_enable = macro_read[4];
  assign sb_hh_ping_read_address = macro_address[4];

  assign sb_hh_pong_write_enable = macro_write[5];
  assign sb_hh_pong_write_address = macro_address[5];
  assign sb_hh_pong_write_data = hh_data;
  assign sb_hh_pong_write_mask = '1;
  assign sb_hh_pong_read_enable = macro_read[5];
  assign sb_hh_pong_read_address = macro_address[5];

  // Report dropped stripes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_overrun_event <= 1'b0;
    end else begin
      output_overrun_event <= start_refuse || copy_abort;
    end
  end

  // Keep the previous column for the check below
  logic [6:0] lane1_column_previous;

  always_ff @(posedge clk) begin
    if (lane1_valid) begin
      lane1_column_previous <= lane1_column;
    end
  end

  // Arm the checks once reset has been seen, because flops start at random values in simulation
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  // Check that the lanes run in step, because lane 1 alone tracks the stripes that lane 0 also writes,
  // and that each group of four columns arrives in order, because a stripe word is written at its fourth
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert ((lane0_valid == lane1_valid) && (lane0_high_valid == lane1_high_valid))
        else $error("cb_asm: lane 0 and lane 1 coefficients out of step");
      assert (!lane1_valid || ((lane0_level == lane1_level) && (lane0_column == lane1_column) && (lane0_row == lane1_row) && (lane0_bank == lane1_bank)))
        else $error("cb_asm: lane 0 at level %0d row %0d column %0d, lane 1 at level %0d row %0d column %0d",
                    lane0_level, lane0_row, lane0_column, lane1_level, lane1_row, lane1_column);
      assert (!lane1_valid || (lane1_column[1:0] == 2'd0) || (lane1_column == lane1_column_previous + 7'd1))
        else $error("cb_asm: lane 1 column %0d does not follow column %0d", lane1_column, lane1_column_previous);
    end
  end

endmodule
