// Last-level LL copy into the HL stripe memory

module ll_copy (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        row_start,
  input  logic        row_end,
  input  logic [2:0]  row_level,
  input  logic [1:0]  row_slot,
  input  logic        row_buffer,
  input  logic        row_last,

  input  logic [9:0]  slot_occupied,

  output logic        copy_read_request,
  output logic [7:0]  copy_read_address,
  input  logic        copy_read_grant,
  input  logic [31:0] copy_read_data,

  output logic        write_valid,
  output logic        write_buffer,
  output logic [7:0]  write_address,
  output logic [15:0] write_data,
  output logic [1:0]  write_row,
  input  logic        write_grant,

  output logic        row_done,
  output logic [2:0]  row_done_level,
  output logic        row_done_buffer,
  output logic        row_done_final,

  output logic        abort,
  output logic [2:0]  abort_level,
  output logic        abort_buffer,

  output logic        region_wait,
  output logic [2:0]  region_level,
  output logic        region_buffer
);

  // LL words of one row, less one
  function automatic logic [5:0] last_word(input logic [2:0] level);
    case (level)
      3'd1: last_word = 6'd63;
      3'd2: last_word = 6'd31;
      3'd3: last_word = 6'd15;
      3'd4: last_word = 6'd7;
      default: last_word = 6'd3;
    endcase
  endfunction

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

  // Ring word of the LL buffer: llbase + slot * w/4 + word
  function automatic logic [7:0] ring_address(input logic [2:0] level, input logic [1:0] slot, input logic [5:0] word);
    case (level)
      3'd1: ring_address = {slot, word};
      3'd2: ring_address = {1'b1, slot, word[4:0]};
      3'd3: ring_address = {2'b11, slot, word[3:0]};
      3'd4: ring_address = {3'b111, slot, word[2:0]};
      default: ring_address = {4'b1111, slot, word[1:0]};
    endcase
  endfunction

  // Stripe word of LL in the HL memory: sbase + w/2 + column
  function automatic logic [7:0] stripe_address(input logic [2:0] level, input logic [6:0] column);
    case (level)
      3'd1: stripe_address = {1'b1, column};
      3'd2: stripe_address = {2'b11, column[5:0]};
      3'd3: stripe_address = {3'b111, column[4:0]};
      3'd4: stripe_address = {4'b1111, column[3:0]};
      default: stripe_address = {5'b11111, column[2:0]};
    endcase
  endfunction

  // Row queue, one entry a ring slot
  logic [3:0] entry_valid;
  logic [3:0] entry_aborted;
  logic [2:0] entry_level [4];
  logic [1:0] entry_slot [4];
  logic [3:0] entry_buffer;
  logic [3:0] entry_last;
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] settle_count;

  // Row in progress
  logic        active;
  logic [5:0]  read_word;
  logic        reads_done;
  logic [6:0]  write_column;
  logic        inflight_first;
  logic        inflight_second;
  logic [31:0] data_word [4];
  logic [2:0]  data_count;
  logic [1:0]  data_write_pointer;
  logic [1:0]  data_read_pointer;

  logic [2:0] head_level;
  logic [1:0] head_slot;
  logic       head_buffer;
  logic       head_last;
  logic       head_aborted;
  logic       region_clear;
  logic       row_begin;
  logic       read_go;
  logic       data_arrive;
  logic       write_advance;
  logic       row_finish;
  logic       push;
  logic       push_refused;
  logic       match_found;
  logic [1:0] match_entry;
  logic       kill;
  logic [2:0] kill_level;
  logic       kill_buffer;

  assign head_level = entry_level[head];
  assign head_slot = entry_slot[head];
  assign head_buffer = entry_buffer[head];
  assign head_last = entry_last[head];
  assign head_aborted = entry_aborted[head];

  // Wait until no stripe of a higher level in the target buffer overlaps the LL words
  always_comb begin
    region_clear = 1'b1;
    for (int i = 0; i < 10; i++) begin
      if (((i % 2) == 32'(head_buffer)) && ((i / 2) + 1 > 32'(head_level)) && slot_occupied[i]) begin
        region_clear = 1'b0;
      end
    end
  end

  // Start a row once its last LL write has landed
  assign row_begin = !active && entry_valid[head] && (settle_count == 3'd4) && (region_clear || head_aborted);

  // Ask for the stripes in the way to be sent first
  assign region_wait = !active && entry_valid[head] && !head_aborted && !region_clear;
  assign region_level = head_level;
  assign region_buffer = head_buffer;

  // Read two columns a word, at most four words ahead, which covers the two-cycle read latency
  assign copy_read_request = active && !reads_done && (data_count + {2'b00, inflight_first} + {2'b00, inflight_second} < 3'd4);
  assign copy_read_address = ring_address(head_level, head_slot, read_word);
  assign read_go = copy_read_request && copy_read_grant;
  assign data_arrive = inflight_second;

  // Write one column a cycle when the HL memory is free
  assign write_valid = active && (data_count != 3'd0) && !head_aborted;
  assign write_buffer = head_buffer;
  assign write_address = stripe_address(head_level, write_column);
  assign write_data = write_column[0] ? data_word[data_read_pointer][31:16] : data_word[data_read_pointer][15:0];
  assign write_row = head_slot;
  assign write_advance = active && (data_count != 3'd0) && (write_grant || head_aborted);
  assign row_finish = write_advance && (write_column == last_column(head_level));

  // Queue a finished LL row, or give up its stripe when the queue is full
  assign push = row_end && !entry_valid[tail];
  assign push_refused = row_end && entry_valid[tail];

  // Find a row whose ring slot the new row is about to overwrite
  always_comb begin
    match_found = 1'b0;
    match_entry = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (row_start && entry_valid[i] && !entry_aborted[i] && (entry_level[i] == row_level) && (entry_slot[i] == row_slot)
        && !((2'(i) == head) && active && reads_done)) begin
        match_found = 1'b1;
        match_entry = 2'(i);
      end
    end
  end

  assign kill = match_found || push_refused;
  assign kill_level = match_found ? entry_level[match_entry] : row_level;
  assign kill_buffer = match_found ? entry_buffer[match_entry] : row_buffer;

  // Queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_aborted <= '0;
      head <= 2'd0;
      tail <= 2'd0;
      settle_count <= 3'd0;
    end else begin
      if (push) begin
        entry_valid[tail] <= 1'b1;
        entry_aborted[tail] <= 1'b0;
        tail <= tail + 2'd1;
        settle_count <= 3'd0;
      end else if (settle_count != 3'd4) begin
        settle_count <= settle_count + 3'd1;
      end

      // Mark every queued row of a stripe that is given up
      for (int i = 0; i < 4; i++) begin
        if (kill && entry_valid[i] && (entry_level[i] == kill_level) && (entry_buffer[i] == kill_buffer)) begin
          entry_aborted[i] <= 1'b1;
        end
      end

      if (row_finish) begin
        entry_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_level[tail] <= row_level;
      entry_slot[tail] <= row_slot;
      entry_buffer[tail] <= row_buffer;
      entry_last[tail] <= row_last;
    end
  end

  // Row progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_word <= 6'd0;
      reads_done <= 1'b0;
      write_column <= 7'd0;
      inflight_first <= 1'b0;
      inflight_second <= 1'b0;
      data_count <= 3'd0;
      data_write_pointer <= 2'd0;
      data_read_pointer <= 2'd0;
    end else begin
      if (row_begin) begin
        active <= 1'b1;
        read_word <= 6'd0;
        reads_done <= 1'b0;
        write_column <= 7'd0;
      end

      if (read_go) begin
        read_word <= read_word + 6'd1;
        if (read_word == last_word(head_level)) begin
          reads_done <= 1'b1;
        end
      end

      inflight_first <= read_go;
      inflight_second <= inflight_first;

      if (data_arrive) begin
        data_write_pointer <= data_write_pointer + 2'd1;
      end

      if (write_advance) begin
        write_column <= write_column + 7'd1;
        if (write_column[0]) begin
          data_read_pointer <= data_read_pointer + 2'd1;
        end
      end

      data_count <= data_count + {2'b00, data_arrive} - {2'b00, write_advance && write_column[0]};

      if (row_finish) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_arrive) begin
      data_word[data_write_pointer] <= copy_read_data;
    end
  end

  // Report finished rows and abandoned stripes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_done <= 1'b0;
      row_done_level <= 3'd0;
      row_done_buffer <= 1'b0;
      row_done_final <= 1'b0;
      abort <= 1'b0;
      abort_level <= 3'd0;
      abort_buffer <= 1'b0;
    end else begin
      row_done <= row_finish && !head_aborted;
      row_done_level <= head_level;
      row_done_buffer <= head_buffer;
      row_done_final <= (head_slot == 2'd3) || head_last;
      abort <= kill;
      abort_level <= kill_level;
      abort_buffer <= kill_buffer;
    end
  end

endmodule
