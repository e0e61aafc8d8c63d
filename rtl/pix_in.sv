// Pixel input framing

module pix_in (
  input  logic        pix_clk,
  input  logic        pix_rst_n,

  input  logic [23:0] pix_data,
  input  logic        pix_fval,
  input  logic        pix_lval,
  input  logic        pix_cfg,

  output logic        ibuf_write_enable,
  output logic [7:0]  ibuf_write_address,
  output logic [31:0] ibuf_write_data,
  output logic [31:0] ibuf_write_mask,

  output logic [1:0]  row_release_toggle,
  output logic [17:0] row_release_info,
  input  logic [1:0]  row_free_toggle,

  output logic        event_request,
  output logic [4:0]  event_data,
  input  logic        event_acknowledge
);

  // Pad capture

  logic [23:0] capture_data;
  logic        capture_fval;
  logic        capture_lval;
  logic        capture_cfg;
  logic        previous_fval;

  // Capture flops have no reset, so that the frame valid history is known when the domain leaves reset.
  always_ff @(posedge pix_clk) begin
    capture_data <= pix_data;
    capture_fval <= pix_fval;
    capture_lval <= pix_lval;
    capture_cfg <= pix_cfg;
    previous_fval <= capture_fval;
  end

  // Crossing from the core

  logic [1:0] free_seen;
  logic       acknowledge_seen;

  sync_bits #(
    .WIDTH(3)
  ) u_sync (
    .clock(pix_clk),
    .reset_n(pix_rst_n),
    .data_in({event_acknowledge, row_free_toggle}),
    .data_out({acknowledge_seen, free_seen})
  );

  // State

  logic       bus_enabled;
  logic       pending_filter;
  logic [2:0] pending_levels;
  logic [3:0] pending_height;
  logic       tile_filter;
  logic [2:0] tile_levels;
  logic [3:0] tile_height;
  logic       in_frame;
  logic [7:0] next_index;
  logic       tile_dropping;
  logic [1:0] grant_count;

  logic       row_open;
  logic       row_keep;
  logic [6:0] word_count;
  logic       open_slot;
  logic       open_epoch;
  logic       open_first;
  logic       open_last;
  logic       open_filter;
  logic [2:0] open_levels;

  logic       held_valid;
  logic       held_slot;
  logic       held_epoch;
  logic       held_first;
  logic       held_last;
  logic       held_blank;
  logic       held_filter;
  logic [2:0] held_levels;

  logic [8:0] slot_info [2];
  logic [4:0] event_pending;

  // Word classification

  logic frame_start;
  logic frame_end;
  logic pixel_word;
  logic gap_word;
  logic config_word;
  logic row_start;
  logic row_complete;
  logic row_short;

  assign frame_start = bus_enabled & capture_fval & ~previous_fval & ~in_frame;
  assign frame_end = in_frame & ~capture_fval;
  assign pixel_word = (in_frame | frame_start) & capture_fval & capture_lval & ~capture_cfg;
  assign gap_word = in_frame & capture_fval & ~capture_lval & ~capture_cfg;
  assign config_word = bus_enabled & capture_cfg;
  assign row_start = pixel_word & ~row_open;
  assign row_complete = pixel_word & row_open & (word_count == 7'd127);
  assign row_short = row_open & (gap_word | frame_end);

  // Row position in the tile

  logic [7:0] row_index;
  logic       tile_start;
  logic [3:0] row_height;
  logic       row_last_by_count;
  logic       row_filter;
  logic [2:0] row_levels;

  assign row_index = frame_start ? 8'd0 : next_index;
  assign tile_start = (row_index == 8'd0);
  assign row_height = tile_start ? pending_height : tile_height;
  assign row_filter = tile_start ? pending_filter : tile_filter;
  assign row_levels = tile_start ? pending_levels : tile_levels;

  // Compare with H - 1, where H is 32 times the height code
  assign row_last_by_count = (row_index[7:5] == 3'(row_height - 4'd1)) & (row_index[4:0] == 5'd31);

  // Slot grant

  logic grant_slot;
  logic slot_free;
  logic row_dropped;
  logic grant;
  logic deny;

  assign grant_slot = grant_count[0];
  assign slot_free = (row_release_toggle[grant_slot] == free_seen[grant_slot]);
  assign row_dropped = tile_dropping & ~tile_start;
  assign grant = row_start & ~row_dropped & slot_free;
  assign deny = row_start & ~row_dropped & ~slot_free;

  // Release selection

  logic       release_valid;
  logic       release_slot;
  logic [8:0] release_info;

  always_comb begin
    release_valid = 1'b0;
    release_slot = held_slot;
    release_info = {held_epoch, held_first, held_last, 1'b0, held_blank, held_filter, held_levels};

    // Release the held row once the next row has a slot
    if (grant && held_valid) begin
      release_valid = 1'b1;
    end

    // End the tile at the held row as soon as a row finds no slot, so that the core can close the tile
    // before the next one starts. Bit 5 marks a tile that ends before its configured height.
    if (deny && held_valid) begin
      release_valid = 1'b1;
      release_info = {held_epoch, held_first, 1'b1, ~held_last, held_blank, held_filter, held_levels};
    end

    // Release the last row of a frame, as a blank row if it was cut short
    if (frame_end) begin
      if (row_open && row_keep) begin
        release_valid = 1'b1;
        release_slot = open_slot;
        release_info = {open_epoch, open_first, 1'b1, ~open_last, 1'b1, open_filter, open_levels};
      end else if (held_valid) begin
        release_valid = 1'b1;
        release_info = {held_epoch, held_first, 1'b1, ~held_last, held_blank, held_filter, held_levels};
      end
    end
  end

  // Configuration decode

  logic [3:0] config_kind;
  logic [2:0] config_levels;
  logic [3:0] config_height;
  logic       config_good;
  logic       config_set;
  logic       config_bad;
  logic [2:0] config_clear;

  assign config_kind = capture_data[23:20];
  assign config_levels = capture_data[18:16];
  assign config_height = capture_data[15:12];
  assign config_good = (config_levels >= 3'd1) & (config_levels <= 3'd5) & (config_height >= 4'd2) & (config_height <= 4'd8);
  assign config_set = config_word & (config_kind == 4'hC) & config_good;
  assign config_bad = config_word & ~((config_kind == 4'hC) & config_good) & (config_kind != 4'hE);
  assign config_clear = (config_word & (config_kind == 4'hE)) ? capture_data[2:0] : 3'd0;

  // Framing

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      bus_enabled <= 1'b0;
      pending_filter <= 1'b0;
      pending_levels <= 3'd5;
      pending_height <= 4'd4;
      tile_filter <= 1'b0;
      tile_levels <= 3'd5;
      tile_height <= 4'd4;
      in_frame <= 1'b0;
      next_index <= 8'd0;
      tile_dropping <= 1'b0;
      grant_count <= 2'd0;
      row_open <= 1'b0;
      row_keep <= 1'b0;
      word_count <= 7'd0;
      open_slot <= 1'b0;
      open_epoch <= 1'b0;
      open_first <= 1'b0;
      open_last <= 1'b0;
      open_filter <= 1'b0;
      open_levels <= 3'd0;
      held_valid <= 1'b0;
      held_slot <= 1'b0;
      held_epoch <= 1'b0;
      held_first <= 1'b0;
      held_last <= 1'b0;
      held_blank <= 1'b0;
      held_filter <= 1'b0;
      held_levels <= 3'd0;
    end else begin
      // Take words from the first capture after reset
      bus_enabled <= 1'b1;

      // Store a good configuration for the next tile
      if (config_set) begin
        pending_filter <= capture_data[19];
        pending_levels <= config_levels;
        pending_height <= config_height;
      end

      // Track the frame
      if (frame_start) begin
        in_frame <= 1'b1;
        next_index <= 8'd0;
      end

      // Start a row, with or without a slot
      if (row_start) begin
        row_open <= 1'b1;
        row_keep <= grant;
        word_count <= 7'd1;
        next_index <= row_last_by_count ? 8'd0 : row_index + 8'd1;
        open_slot <= grant_slot;
        open_epoch <= grant_count[1];
        open_first <= tile_start;
        open_last <= row_last_by_count;
        open_filter <= row_filter;
        open_levels <= row_levels;
      end

      // Take the new tile's configuration at its first row
      if (row_start && tile_start) begin
        tile_filter <= pending_filter;
        tile_levels <= pending_levels;
        tile_height <= pending_height;
        tile_dropping <= 1'b0;
      end

      // Count slot grants, which alternate between the two slots
      if (grant) begin
        grant_count <= grant_count + 2'd1;
      end

      // Drop the rest of the tile when no slot is free
      if (deny) begin
        tile_dropping <= 1'b1;
      end

      // The held row leaves at the next grant, or at once when the tile is cut short
      if ((grant || deny) && held_valid) begin
        held_valid <= 1'b0;
      end

      // Count the words of an open row
      if (pixel_word && row_open) begin
        word_count <= word_count + 7'd1;
      end

      // Hold a finished row until its flags are known
      if (row_complete) begin
        row_open <= 1'b0;
        word_count <= 7'd0;
      end

      if (row_complete && row_keep) begin
        held_valid <= 1'b1;
        held_slot <= open_slot;
        held_epoch <= open_epoch;
        held_first <= open_first;
        held_last <= open_last;
        held_blank <= 1'b0;
        held_filter <= open_filter;
        held_levels <= open_levels;
      end

      // Keep a short row as a blank row of the tile
      if (row_short) begin
        row_open <= 1'b0;
        word_count <= 7'd0;
      end

      if (row_short && row_keep && !frame_end) begin
        held_valid <= 1'b1;
        held_slot <= open_slot;
        held_epoch <= open_epoch;
        held_first <= open_first;
        held_last <= open_last;
        held_blank <= 1'b1;
        held_filter <= open_filter;
        held_levels <= open_levels;
      end

      // Close the frame
      if (frame_end) begin
        in_frame <= 1'b0;
        tile_dropping <= 1'b0;
        held_valid <= 1'b0;
      end
    end
  end

  // Input row buffer write

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      ibuf_write_enable <= 1'b0;
      ibuf_write_address <= 8'd0;
      ibuf_write_data <= 32'd0;
    end else begin
      ibuf_write_enable <= grant | (pixel_word & row_open & row_keep);
      ibuf_write_address <= row_start ? {grant_slot, 7'd0} : {open_slot, word_count};
      ibuf_write_data <= {8'd0, capture_data};
    end
  end

  assign ibuf_write_mask = {32{1'b1}};

  // Row release

  // The information word of a slot is {epoch, first, last, frame end, blank, filter, levels[2:0]}. The epoch is
  // bit 1 of the grant count, which tells the core the older of two released slots.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      row_release_toggle <= 2'd0;
      slot_info[0] <= 9'd0;
      slot_info[1] <= 9'd0;
    end else begin
      // Write the slot information only with its toggle, so it is stable while the core can see it
      if (release_valid) begin
        row_release_toggle[release_slot] <= ~row_release_toggle[release_slot];
        slot_info[release_slot] <= release_info;
      end
    end
  end

  assign row_release_info = {slot_info[1], slot_info[0]};

  // Flag events

  // The event word is {clear flag 2, clear flag 1, clear flag 0, set bad configuration, set input overrun}
  logic       overrun;
  logic       event_idle;
  logic [4:0] event_base;
  logic [4:0] event_next;

  assign overrun = deny | row_short;
  assign event_idle = (event_request == acknowledge_seen);

  // Keep only the newest operation on each flag, so that a set and a clear stay in order
  always_comb begin
    event_base = (event_idle && event_pending != 5'd0) ? 5'd0 : event_pending;
    event_next = event_base;

    if (config_clear[0]) begin
      event_next[0] = 1'b0;
      event_next[2] = 1'b1;
    end

    if (config_clear[1]) begin
      event_next[3] = 1'b1;
    end

    if (config_clear[2]) begin
      event_next[1] = 1'b0;
      event_next[4] = 1'b1;
    end

    // Let an overrun win over a clear in the same word
    if (overrun) begin
      event_next[0] = 1'b1;
      event_next[2] = 1'b0;
    end

    if (config_bad) begin
      event_next[1] = 1'b1;
      event_next[4] = 1'b0;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      event_pending <= 5'd0;
      event_request <= 1'b0;
      event_data <= 5'd0;
    end else begin
      event_pending <= event_next;

      // Send the collected operations when the previous transfer is acknowledged
      if (event_idle && event_pending != 5'd0) begin
        event_data <= event_pending;
        event_request <= ~event_request;
      end
    end
  end

endmodule
