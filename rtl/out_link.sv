// Output link

module out_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_clk,
  input  logic        out_rst_n,

  input  logic        chunk_ready,
  input  logic [28:0] chunk_header,
  input  logic        chunk_buffer,
  input  logic        chunk_final,
  input  logic        chunk_skip,
  output logic        chunk_take,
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
  localparam logic [1:0] SUBBAND_LH = 2'd2;
  localparam logic [1:0] SUBBAND_HH = 2'd3;

  localparam logic [1:0] MEMORY_HL = 2'd0;
  localparam logic [1:0] MEMORY_LH = 2'd1;
  localparam logic [1:0] MEMORY_HH = 2'd2;

  // Column groups of one chunk, less one
  function automatic logic [2:0] last_group(input logic [2:0] level);
    case (level)
      3'd4: last_group = 3'd3;
      3'd5: last_group = 3'd1;
      default: last_group = 3'd7;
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

  // Chunk being read
  logic        active;
  logic [28:0] header;
  logic        buffer;
  logic        final_chunk;
  logic        header_due;
  logic [2:0]  group;
  logic [1:0]  row;

  logic [2:0]  level;
  logic [1:0]  subband;
  logic [1:0]  chunk;
  logic [1:0]  rows;

  assign level = header[15:13];
  assign subband = header[12:11];
  assign chunk = header[4:3];
  assign rows = header[2:1];

  // Group buffer, filled by the four row reads of a column group, and the word buffer that sends it
  logic        group_reserved;
  logic        group_full;
  logic [63:0] group_row [4];
  logic        word_valid;
  logic [7:0]  word_select;
  logic [63:0] word_row [4];
  logic        header_valid;
  logic [4:0]  fifo_free;

  logic        fifo_space;
  logic        word_send;
  logic        header_send;
  logic        word_done;
  logic        header_done;
  logic        transfer;
  logic        group_free;
  logic        header_go;
  logic        row_present;
  logic        row_ready;
  logic        row_go;
  logic        chunk_end;

  // Send the word buffer first, then a waiting header, one word a cycle while the FIFO has room
  assign fifo_space = fifo_free != 5'd0;
  assign word_send = word_valid && fifo_space;
  assign header_send = header_valid && !word_valid && fifo_space;
  assign word_done = !word_valid || (word_send && word_select[7]);
  assign header_done = !header_valid || header_send;

  // Move a full group on once the words and the header ahead of it have gone
  assign transfer = group_full && word_done && header_done;
  assign group_free = !group_reserved || transfer;

  // Take the offered chunk when the previous one has issued all its reads
  assign chunk_take = chunk_ready && !active;

  // Queue the header behind every group of the previous chunk. It is sent from the chunk register, which
  // holds until the chunk's last read, and that comes after the header because the group buffer waits for it.
  assign header_go = active && header_due && group_free && header_done;

  // Read the four rows of each column group in order. Row 0 waits for the group buffer. A row that a short
  // stripe does not have is not read and lands as zero.
  assign row_present = row <= rows;
  assign row_ready = active && !header_due && ((row != 2'd0) || group_free);
  assign read_request = row_ready && row_present;
  assign row_go = row_ready && (!row_present || read_grant);
  assign chunk_end = row_go && (row == 2'd3) && (group == last_group(level));

  always_comb begin
    case (subband)
      SUBBAND_LH: read_memory = MEMORY_LH;
      SUBBAND_HH: read_memory = MEMORY_HH;
      default: read_memory = MEMORY_HL;
    endcase
  end

  assign read_buffer = buffer;
  assign read_address = stripe_word(level, subband == SUBBAND_LL, row, {chunk, group});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      header_due <= 1'b0;
      group <= 3'd0;
      row <= 2'd0;
      stripe_done <= 1'b0;
    end else begin
      if (chunk_take && !chunk_skip) begin
        active <= 1'b1;
        header_due <= 1'b1;
        group <= 3'd0;
        row <= 2'd0;
      end

      if (header_go) begin
        header_due <= 1'b0;
      end

      if (row_go) begin
        row <= row + 2'd1;
        if (row == 2'd3) begin
          group <= group + 3'd1;
        end
      end

      if (chunk_end) begin
        active <= 1'b0;
      end

      // Free the stripe's slot after its last read, or at once for a stripe cut short without a read
      stripe_done <= (chunk_end && final_chunk) || (chunk_take && chunk_skip);
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_take && !chunk_skip) begin
      header <= chunk_header;
      buffer <= chunk_buffer;
      final_chunk <= chunk_final;
    end
    if (chunk_end) begin
      stripe_done_level <= level;
      stripe_done_buffer <= buffer;
    end
    if (chunk_take && chunk_skip) begin
      stripe_done_level <= chunk_header[15:13];
      stripe_done_buffer <= chunk_buffer;
    end
  end

  // Carry each row along with its macro access
  logic       request_valid;
  logic [1:0] request_row;
  logic [1:0] request_memory;
  logic       request_buffer;
  logic       request_present;
  logic       access_valid;
  logic [1:0] access_row;
  logic [1:0] access_memory;
  logic       access_buffer;
  logic       access_present;
  logic       land_valid;
  logic [1:0] land_row;
  logic [1:0] land_memory;
  logic       land_present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      access_valid <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      request_valid <= row_go;
      access_valid <= request_valid;
      land_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_row <= row;
    request_memory <= read_memory;
    request_buffer <= buffer;
    request_present <= row_present;
    access_row <= request_row;
    access_memory <= request_memory;
    access_buffer <= request_buffer;
    access_present <= request_present;
    land_row <= access_row;
    land_memory <= access_memory;
    land_present <= access_present;
  end

  // Register the read data at once, behind the ping and pong select
  logic [63:0] hl_read;
  logic [63:0] lh_read;
  logic [63:0] hh_read;

  always_ff @(posedge clk) begin
    hl_read <= access_buffer ? sb_hl_pong_read_data : sb_hl_ping_read_data;
    lh_read <= access_buffer ? sb_lh_pong_read_data : sb_lh_ping_read_data;
    hh_read <= access_buffer ? sb_hh_pong_read_data : sb_hh_ping_read_data;
  end

  // Land each row in the group buffer
  logic [63:0] land_data;

  always_comb begin
    case (land_memory)
      MEMORY_LH: land_data = lh_read;
      MEMORY_HH: land_data = hh_read;
      default: land_data = hl_read;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_reserved <= 1'b0;
      group_full <= 1'b0;
    end else begin
      if (transfer) begin
        group_reserved <= 1'b0;
        group_full <= 1'b0;
      end
      if (row_go && (row == 2'd0)) begin
        group_reserved <= 1'b1;
      end
      if (land_valid && (land_row == 2'd3)) begin
        group_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (land_valid) begin
      group_row[land_row] <= land_present ? land_data : 64'd0;
    end
  end

  // Send each column of a group as rows 1 and 0, then rows 3 and 2
  // A one-hot select steps through the eight words and picks each by an AND-OR, so that no encoded index bit
  // selects every data bit of the word.
  logic [31:0] group_word;

  always_comb begin
    group_word = '0;
    for (int c = 0; c < 4; c++) begin
      group_word = group_word | ({word_row[1][16 * c +: 16], word_row[0][16 * c +: 16]} & {32{word_select[2 * c]}});
      group_word = group_word | ({word_row[3][16 * c +: 16], word_row[2][16 * c +: 16]} & {32{word_select[2 * c + 1]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_select <= 8'd1;
      header_valid <= 1'b0;
    end else begin
      if (word_send) begin
        word_select <= {word_select[6:0], word_select[7]};
        if (word_select[7]) begin
          word_valid <= 1'b0;
        end
      end
      if (transfer) begin
        word_valid <= 1'b1;
        word_select <= 8'd1;
      end
      if (header_send) begin
        header_valid <= 1'b0;
      end
      if (header_go) begin
        header_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      word_row[0] <= group_row[0];
      word_row[1] <= group_row[1];
      word_row[2] <= group_row[2];
      word_row[3] <= group_row[3];
    end
  end

  // Cross to the output clock
  logic        fifo_write;
  logic [32:0] fifo_write_data;
  logic [32:0] fifo_read_data;
  logic        fifo_empty;
  logic        fifo_read;
  logic        hold_synced;

  assign fifo_write = word_send || header_send;
  assign fifo_write_data = word_valid ? {1'b0, group_word} : {1'b1, header, flags};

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

  // Arm the checks once reset has been seen, because flops start at random values in simulation
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  // Check that a group lands only in a reserved, unfilled group buffer, and that no chunk is taken while
  // its header waits
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!land_valid || (group_reserved && !group_full))
        else $error("out_link: row %0d lands in a group buffer that is not free", land_row);
      assert (!(chunk_take && header_valid))
        else $error("out_link: chunk taken while the previous header waits");
    end
  end

endmodule
