// Output link

module out_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_clk,
  input  logic        out_rst_n,

  input  logic        stripe_ready,
  input  logic [2:0]  stripe_level,
  input  logic        stripe_buffer,
  input  logic [7:0]  stripe_tile,
  input  logic        stripe_filter,
  input  logic [5:0]  stripe_index,
  input  logic [1:0]  stripe_low_rows,
  input  logic        stripe_low_last,
  input  logic [2:0]  stripe_high_rows,
  input  logic        stripe_high_last,
  input  logic        stripe_has_ll,
  input  logic        stripe_urgent,
  input  logic        region_wait,
  input  logic [2:0]  region_level,
  input  logic        region_buffer,
  output logic        stripe_start,
  output logic        stripe_done,
  output logic [2:0]  stripe_done_level,
  output logic        stripe_done_buffer,

  output logic        read_request,
  output logic [1:0]  read_memory,
  output logic        read_buffer,
  output logic [7:0]  read_address,
  input  logic        read_grant,

  input  logic [63:0] sb_hl_ping_read_data,
  input  logic [63:0] sb_hl_pong_read_data,
  input  logic [63:0] sb_lh_ping_read_data,
  input  logic [63:0] sb_lh_pong_read_data,
  input  logic [63:0] sb_hh_ping_read_data,
  input  logic [63:0] sb_hh_pong_read_data,

  input  logic [2:0]  flags,

  input  logic        out_hold,
  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_start
);

  localparam logic [1:0] SUBBAND_LL = 2'd0;
  localparam logic [1:0] SUBBAND_HL = 2'd1;
  localparam logic [1:0] SUBBAND_LH = 2'd2;
  localparam logic [1:0] SUBBAND_HH = 2'd3;

  localparam logic [1:0] MEMORY_HL = 2'd0;
  localparam logic [1:0] MEMORY_LH = 2'd1;
  localparam logic [1:0] MEMORY_HH = 2'd2;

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

  // Stripe word: sbase + column, or sbase + w/2 + column for LL in the HL memory
  function automatic logic [7:0] stripe_address(input logic [2:0] level, input logic ll, input logic [6:0] column);
    case (level)
      3'd1: stripe_address = {ll, column};
      3'd2: stripe_address = {1'b1, ll, column[5:0]};
      3'd3: stripe_address = {2'b11, ll, column[4:0]};
      3'd4: stripe_address = {3'b111, ll, column[3:0]};
      default: stripe_address = {4'b1111, ll, column[2:0]};
    endcase
  endfunction

  // Stripe being sent
  logic       busy;
  logic       draining;
  logic [2:0] level;
  logic       buffer;
  logic [7:0] tile;
  logic       filter;
  logic [5:0] index;
  logic [1:0] low_rows;
  logic       low_last;
  logic [2:0] high_rows;
  logic       high_last;
  logic       has_ll;
  logic       urgent;
  logic       yielded;
  logic [1:0] subband;
  logic [6:0] column;
  logic       header_due;
  logic       gap;
  logic [2:0] in_flight;
  logic [4:0] fifo_free;

  // Stripe paused for a more pressing one
  logic       paused;
  logic [2:0] paused_level;
  logic       paused_buffer;
  logic [7:0] paused_tile;
  logic       paused_filter;
  logic [5:0] paused_index;
  logic [1:0] paused_low_rows;
  logic       paused_low_last;
  logic [2:0] paused_high_rows;
  logic       paused_high_last;
  logic       paused_has_ll;
  logic       paused_urgent;
  logic       paused_yielded;
  logic [1:0] paused_subband;
  logic [6:0] paused_column;

  logic       take;
  logic       preempt_wanted;
  logic       preempt;
  logic       resume;
  logic       swap_wanted;
  logic       swap;
  logic       can_issue;
  logic       header_go;
  logic       column_go;
  logic       column_last;
  logic [1:0] next_subband;
  logic       next_exists;
  logic       fifo_write;

  // Take an offered stripe when idle. A stripe that holds up the LL copy, or a level-1 stripe, also pauses
  // a less pressing stripe between two chunks, because the LL ring and level 1 have the least time to spare.
  // Level 1 pauses a stripe only once, so that the paused stripe still frees its buffer in time.
  assign preempt_wanted = busy && !paused && !draining && stripe_ready && !urgent
                          && (stripe_urgent || ((stripe_level == 3'd1) && (level != 3'd1) && !yielded));
  assign preempt = preempt_wanted && header_due && (in_flight == 3'd0);
  assign take = !busy && stripe_ready;
  assign stripe_start = take || preempt;
  assign stripe_done = busy && draining && (in_flight == 3'd0);
  assign stripe_done_level = level;
  assign stripe_done_buffer = buffer;
  assign resume = stripe_done && paused;

  // Swap back to the paused stripe when the LL copy waits for it
  assign swap_wanted = busy && paused && !draining && region_wait
                       && (paused_buffer == region_buffer) && (paused_level > region_level)
                       && !((buffer == region_buffer) && (level > region_level));
  assign swap = swap_wanted && header_due && (in_flight == 3'd0);

  // Pick the subband after the current one: HL, LH, HH, then LL at the last level
  always_comb begin
    next_subband = SUBBAND_LL;
    next_exists = 1'b0;
    case (subband)
      SUBBAND_HL: begin
        if (high_rows != 3'd0) begin
          next_subband = SUBBAND_LH;
          next_exists = 1'b1;
        end else begin
          next_exists = has_ll;
        end
      end
      SUBBAND_LH: begin
        next_subband = SUBBAND_HH;
        next_exists = 1'b1;
      end
      SUBBAND_HH: begin
        next_exists = has_ll;
      end
      default: begin
        next_exists = 1'b0;
      end
    endcase
  end

  // Issue a header, or one column read of two words, while the FIFO has room for them
  assign can_issue = busy && !draining && !gap && !((preempt_wanted || swap_wanted) && header_due);
  assign header_go = can_issue && header_due && ({2'b00, in_flight} < fifo_free);
  assign read_request = can_issue && !header_due && ({2'b00, in_flight} + 5'd2 <= fifo_free);
  assign column_go = read_request && read_grant;
  assign column_last = column == last_column(level);

  always_comb begin
    case (subband)
      SUBBAND_LH: read_memory = MEMORY_LH;
      SUBBAND_HH: read_memory = MEMORY_HH;
      default: read_memory = MEMORY_HL;
    endcase
  end

  assign read_buffer = buffer;
  assign read_address = stripe_address(level, subband == SUBBAND_LL, column);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      draining <= 1'b0;
      subband <= SUBBAND_HL;
      column <= 7'd0;
      header_due <= 1'b0;
      gap <= 1'b0;
      in_flight <= 3'd0;
    end else begin
      // Take the offered stripe
      if (stripe_start) begin
        busy <= 1'b1;
        draining <= 1'b0;
        subband <= SUBBAND_HL;
        column <= 7'd0;
        header_due <= 1'b1;
      end

      // Go back to the paused stripe at its next chunk
      if (resume || swap) begin
        draining <= 1'b0;
        subband <= paused_subband;
        column <= paused_column;
        header_due <= 1'b1;
      end

      if (header_go) begin
        header_due <= 1'b0;
      end

      // Step through columns, chunks and subbands
      if (column_go) begin
        if (column_last) begin
          column <= 7'd0;
          subband <= next_subband;
          header_due <= next_exists;
          draining <= !next_exists;
        end else begin
          column <= column + 7'd1;
          header_due <= column[4:0] == 5'd31;
        end
      end

      // Leave a cycle after each read for its second word
      gap <= column_go;

      // Count the words issued but not yet in the FIFO
      in_flight <= in_flight + {2'b00, header_go} + {column_go, 1'b0} - {2'b00, fifo_write};

      if (stripe_done && !paused) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paused <= 1'b0;
    end else begin
      if (preempt) begin
        paused <= 1'b1;
      end
      if (resume) begin
        paused <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (preempt || swap) begin
      paused_level <= level;
      paused_buffer <= buffer;
      paused_tile <= tile;
      paused_filter <= filter;
      paused_index <= index;
      paused_low_rows <= low_rows;
      paused_low_last <= low_last;
      paused_high_rows <= high_rows;
      paused_high_last <= high_last;
      paused_has_ll <= has_ll;
      paused_urgent <= urgent;
      paused_yielded <= yielded || (preempt && !stripe_urgent);
      paused_subband <= subband;
      paused_column <= column;
    end
  end

  always_ff @(posedge clk) begin
    if (resume || swap) begin
      level <= paused_level;
      buffer <= paused_buffer;
      tile <= paused_tile;
      filter <= paused_filter;
      index <= paused_index;
      low_rows <= paused_low_rows;
      low_last <= paused_low_last;
      high_rows <= paused_high_rows;
      high_last <= paused_high_last;
      has_ll <= paused_has_ll;
      urgent <= paused_urgent;
      yielded <= paused_yielded;
    end else if (stripe_start) begin
      level <= stripe_level;
      buffer <= stripe_buffer;
      tile <= stripe_tile;
      filter <= stripe_filter;
      index <= stripe_index;
      low_rows <= stripe_low_rows;
      low_last <= stripe_low_last;
      high_rows <= stripe_high_rows;
      high_last <= stripe_high_last;
      has_ll <= stripe_has_ll;
      urgent <= stripe_urgent;
      yielded <= 1'b0;
    end
  end

  // Carry each operation along with the macro access
  logic       request_valid;
  logic       request_header;
  logic [1:0] request_subband;
  logic [1:0] request_chunk;
  logic       access_valid;
  logic       access_header;
  logic [1:0] access_subband;
  logic [1:0] access_chunk;
  logic       word_valid;
  logic       word_header;
  logic [1:0] word_subband;
  logic [1:0] word_chunk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      access_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      request_valid <= header_go || column_go;
      access_valid <= request_valid;
      word_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_header <= header_go;
    request_subband <= subband;
    request_chunk <= column[6:5];
    access_header <= request_header;
    access_subband <= request_subband;
    access_chunk <= request_chunk;
    word_header <= access_header;
    word_subband <= access_subband;
    word_chunk <= access_chunk;
  end

  // Register the read data at once, behind the ping and pong select
  logic [63:0] hl_read;
  logic [63:0] lh_read;
  logic [63:0] hh_read;

  always_ff @(posedge clk) begin
    hl_read <= buffer ? sb_hl_pong_read_data : sb_hl_ping_read_data;
    lh_read <= buffer ? sb_lh_pong_read_data : sb_lh_ping_read_data;
    hh_read <= buffer ? sb_hh_pong_read_data : sb_hh_ping_read_data;
  end

  // Form the words
  logic        word_low;
  logic [63:0] column_data;
  logic [3:0]  row_present;
  logic [63:0] column_masked;
  logic [1:0]  header_rows;
  logic        header_last;
  logic [31:0] header_word;
  logic        second_valid;
  logic [31:0] second_word;
  logic [32:0] fifo_write_data;

  assign word_low = (word_subband == SUBBAND_LL) || (word_subband == SUBBAND_HL);

  always_comb begin
    case (word_subband)
      SUBBAND_LH: column_data = lh_read;
      SUBBAND_HH: column_data = hh_read;
      default: column_data = hl_read;
    endcase
  end

  // Send the rows that a short stripe does not have as zero
  always_comb begin
    if (word_low) begin
      row_present = {low_rows == 2'd3, low_rows >= 2'd2, low_rows >= 2'd1, 1'b1};
    end else begin
      row_present = {high_rows >= 3'd4, high_rows >= 3'd3, high_rows >= 3'd2, high_rows >= 3'd1};
    end
  end

  assign column_masked = column_data & {{16{row_present[3]}}, {16{row_present[2]}}, {16{row_present[1]}}, {16{row_present[0]}}};

  assign header_rows = word_low ? low_rows : 2'(high_rows - 3'd1);
  assign header_last = word_low ? low_last : high_last;
  assign header_word = {4'hA, tile, filter, level, word_subband, index, word_chunk, header_rows, header_last, flags};

  assign fifo_write = word_valid || second_valid;

  always_comb begin
    if (word_valid && word_header) begin
      fifo_write_data = {1'b1, header_word};
    end else if (word_valid) begin
      fifo_write_data = {1'b0, column_masked[31:0]};
    end else begin
      fifo_write_data = {1'b0, second_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= word_valid && !word_header;
    end
  end

  always_ff @(posedge clk) begin
    second_word <= column_masked[63:32];
  end

  // Cross to the output clock
  logic [32:0] fifo_read_data;
  logic        fifo_empty;
  logic        fifo_read;
  logic        hold_synced;

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) u_fifo (
    .write_clock   (clk),
    .write_reset_n (rst_n),
    .write_enable  (fifo_write),
    .write_data    (fifo_write_data),
    .write_free    (fifo_free),
    .read_clock    (out_clk),
    .read_reset_n  (out_rst_n),
    .read_enable   (fifo_read),
    .read_data     (fifo_read_data),
    .read_empty    (fifo_empty)
  );

  sync_bits #(.WIDTH(1)) u_hold_sync (
    .clock    (out_clk),
    .reset_n  (out_rst_n),
    .data_in  (out_hold),
    .data_out (hold_synced)
  );

  // Output registers, paused by the synchronized hold
  assign fifo_read = !hold_synced && !fifo_empty;

  always_ff @(posedge out_clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_data <= 32'd0;
    end else begin
      out_valid <= fifo_read;
      out_start <= fifo_read && fifo_read_data[32];
      if (fifo_read) begin
        out_data <= fifo_read_data[31:0];
      end
    end
  end

  // Check that a read and the second word of the previous read never meet at the FIFO
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(word_valid && second_valid))
        else $error("out_link: two words for the FIFO in one cycle");
    end
  end

endmodule
