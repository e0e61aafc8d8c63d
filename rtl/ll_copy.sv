// Last-level LL copy into the HL stripe memory

module ll_copy (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        row_start,
  input  logic        row_ring,
  input  logic        row_end,
  input  logic [2:0]  row_level,
  input  logic [1:0]  row_slot,
  input  logic        row_buffer,
  input  logic        row_last,

  input  logic [9:0]  slot_occupied,
  input  logic        stripe_opening,

  output logic        copy_read_request,
  output logic [7:0]  copy_read_address,
  input  logic        copy_read_grant,
  input  logic [31:0] copy_read_data,

  output logic        write_valid,
  output logic        write_buffer,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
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
  output logic        region_buffer,
  output logic        copy_busy,
  output logic [2:0]  copy_level,
  output logic        copy_buffer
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

  // Stripe words of one row, less one
  function automatic logic [4:0] last_group(input logic [2:0] level);
    case (level)
      3'd1: last_group = 5'd31;
      3'd2: last_group = 5'd15;
      3'd3: last_group = 5'd7;
      3'd4: last_group = 5'd3;
      default: last_group = 5'd1;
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

  // Stripe word of LL in the HL memory: sbase + w/2 + row * w/8 + column/4
  function automatic logic [7:0] stripe_address(input logic [2:0] level, input logic [1:0] row, input logic [4:0] group);
    case (level)
      3'd1: stripe_address = {1'b1, row, group};
      3'd2: stripe_address = {2'b11, row, group[3:0]};
      3'd3: stripe_address = {3'b111, row, group[2:0]};
      3'd4: stripe_address = {4'b1111, row, group[1:0]};
      default: stripe_address = {5'b11111, row, group[0]};
    endcase
  endfunction

  // Row queue, oldest entry first, one entry a ring slot
  logic [3:0] entry_valid;
  logic [3:0] entry_aborted;
  logic [2:0] entry_level [4];
  logic [1:0] entry_slot [4];
  logic [3:0] entry_buffer;
  logic [3:0] entry_last;
  logic [2:0] settle_count;

  // Row in progress
  logic        active;
  logic [1:0]  current;
  logic [5:0]  read_word;
  logic        reads_done;
  logic [4:0]  write_group;
  logic        inflight_first;
  logic        inflight_second;
  logic [31:0] data_word [4];
  logic [2:0]  data_count;
  logic [1:0]  data_write_pointer;
  logic [1:0]  data_read_pointer;

  logic [2:0] current_level;
  logic [1:0] current_slot;
  logic       current_buffer;
  logic       current_last;
  logic       current_aborted;
  logic [3:0] region_clear;
  logic [3:0] eligible;
  logic       pick_found;
  logic [1:0] pick;
  logic       wait_found;
  logic [1:0] wait_entry;
  logic       row_begin;
  logic       read_go;
  logic       data_arrive;
  logic       data_pair;
  logic       write_advance;
  logic       row_finish;
  logic [2:0] fill;
  logic       push;
  logic       push_refused;
  logic       match_found;
  logic [1:0] match_entry;
  logic       kill;
  logic [2:0] kill_level;
  logic       kill_buffer;

  assign current_level = entry_level[current];
  assign current_slot = entry_slot[current];
  assign current_buffer = entry_buffer[current];
  assign current_last = entry_last[current];
  assign current_aborted = entry_aborted[current];

  // Find the rows whose LL words no stripe of a higher level in the target buffer overlaps
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      region_clear[e] = 1'b1;
      for (int i = 0; i < 10; i++) begin
        if (((i % 2) == 32'(entry_buffer[e])) && ((i / 2) + 1 > 32'(entry_level[e])) && slot_occupied[i]) begin
          region_clear[e] = 1'b0;
        end
      end
    end
  end

  // Serve the oldest row that can go. A row that waits for its region holds back only the later rows of its
  // own stripe, because rows of another stripe may be the ones that free that region.
  always_comb begin
    logic [3:0] stripe_ahead;
    for (int e = 0; e < 4; e++) begin
      stripe_ahead[e] = 1'b0;
      for (int j = 0; j < e; j++) begin
        if (entry_valid[j] && (entry_level[j] == entry_level[e]) && (entry_buffer[j] == entry_buffer[e])) begin
          stripe_ahead[e] = 1'b1;
        end
      end
      eligible[e] = entry_valid[e] && (region_clear[e] || entry_aborted[e]) && !stripe_ahead[e];
    end
    pick_found = 1'b0;
    pick = 2'd0;
    wait_found = 1'b0;
    wait_entry = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (eligible[e]) begin
        pick_found = 1'b1;
        pick = 2'(e);
      end
      if (entry_valid[e] && !entry_aborted[e] && !region_clear[e] && !(active && (current == 2'(e)))) begin
        wait_found = 1'b1;
        wait_entry = 2'(e);
      end
    end
  end

  // Start a row once its last LL write has landed. Hold it while a stripe opens, because the region check
  // sees that stripe's slot only from the next cycle.
  assign row_begin = !active && pick_found && (settle_count == 3'd4) && !stripe_opening;

  // Ask for the stripes in the way of the oldest waiting row to be sent first
  assign region_wait = wait_found;
  assign region_level = entry_level[wait_entry];
  assign region_buffer = entry_buffer[wait_entry];

  // Tell which stripe's LL region the copy is writing
  assign copy_busy = active && !current_aborted;
  assign copy_level = current_level;
  assign copy_buffer = current_buffer;

  // Read two columns a word, at most four words ahead, which covers the two-cycle read latency.
  // Every LL row has an even number of words, so a pair never straddles two rows. An aborted row reads
  // nothing, because lane 0 may already be writing a newer row into the same words.
  assign copy_read_request = active && !reads_done && !current_aborted
                             && (data_count + {2'b00, inflight_first} + {2'b00, inflight_second} < 3'd4);
  assign copy_read_address = ring_address(current_level, current_slot, read_word);
  assign read_go = copy_read_request && copy_read_grant;
  assign data_arrive = inflight_second;

  // Write two LL words, four columns, as one stripe word when the HL memory is free
  assign data_pair = data_count >= 3'd2;
  assign write_valid = active && data_pair && !current_aborted;
  assign write_buffer = current_buffer;
  assign write_address = stripe_address(current_level, current_slot, write_group);
  assign write_data = {data_word[data_read_pointer + 2'd1], data_word[data_read_pointer]};
  assign write_advance = active && data_pair && !current_aborted && write_grant;

  // Finish an aborted row at once when no read of it is in flight
  assign row_finish = (write_advance && (write_group == last_group(current_level)))
                      || (active && current_aborted && !inflight_first && !inflight_second);

  // Queue a finished LL row, or give up its stripe when the queue is full
  always_comb begin
    fill = 3'd0;
    for (int e = 0; e < 4; e++) begin
      fill = fill + {2'b00, entry_valid[e]};
    end
  end

  assign push = row_end && !entry_valid[3];
  assign push_refused = row_end && entry_valid[3];

  // Find a queued row whose LL buffer words the new LL row is about to overwrite. The new row is a ring row
  // of the last level or one of the two rows of a level below it, and after a change of level count it can
  // land on the ring of an older tile. The blocks of both are aligned powers of two, so they overlap when
  // their addresses agree above the larger block.
  logic [7:0] new_block;

  assign new_block = ring_address(row_level, row_ring ? row_slot : {1'b0, row_slot[0]}, 6'd0);

  always_comb begin
    logic [7:0] entry_block;
    logic [2:0] wider_level;
    logic [7:0] block_mask;
    match_found = 1'b0;
    match_entry = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      entry_block = ring_address(entry_level[i], entry_slot[i], 6'd0);
      wider_level = (entry_level[i] < row_level) ? entry_level[i] : row_level;
      block_mask = ~(8'hFF >> (wider_level + 3'd1));
      if (row_start && entry_valid[i] && !entry_aborted[i] && (((entry_block ^ new_block) & block_mask) == 8'd0)
        && !((2'(i) == current) && active && reads_done)) begin
        match_found = 1'b1;
        match_entry = 2'(i);
      end
    end
  end

  assign kill = match_found || push_refused;
  assign kill_level = match_found ? entry_level[match_entry] : row_level;
  assign kill_buffer = match_found ? entry_buffer[match_entry] : row_buffer;

  // Queue: a finished row leaves from its place and the younger rows move up one, a new row joins at the end
  logic [2:0] push_place;

  assign push_place = fill - {2'b00, row_finish};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_aborted <= '0;
      settle_count <= 3'd0;
    end else begin
      if (push) begin
        settle_count <= 3'd0;
      end else if (settle_count != 3'd4) begin
        settle_count <= settle_count + 3'd1;
      end

      for (int e = 0; e < 4; e++) begin
        logic       moved_valid;
        logic       moved_aborted;
        logic [2:0] moved_level;
        logic       moved_buffer;
        if (row_finish && (2'(e) >= current)) begin
          moved_valid = (e < 3) ? entry_valid[(e + 1) % 4] : 1'b0;
          moved_aborted = entry_aborted[(e + 1) % 4];
          moved_level = entry_level[(e + 1) % 4];
          moved_buffer = entry_buffer[(e + 1) % 4];
        end else begin
          moved_valid = entry_valid[e];
          moved_aborted = entry_aborted[e];
          moved_level = entry_level[e];
          moved_buffer = entry_buffer[e];
        end

        // Mark every queued row of a stripe that is given up
        if (kill && moved_valid && (moved_level == kill_level) && (moved_buffer == kill_buffer)) begin
          moved_aborted = 1'b1;
        end

        if (push && (push_place == 3'(e))) begin
          moved_valid = 1'b1;
          moved_aborted = 1'b0;
        end

        entry_valid[e] <= moved_valid;
        entry_aborted[e] <= moved_aborted;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (push && (push_place == 3'(e))) begin
        entry_level[e] <= row_level;
        entry_slot[e] <= row_slot;
        entry_buffer[e] <= row_buffer;
        entry_last[e] <= row_last;
      end else if (row_finish && (2'(e) >= current) && (e < 3)) begin
        entry_level[e] <= entry_level[e + 1];
        entry_slot[e] <= entry_slot[e + 1];
        entry_buffer[e] <= entry_buffer[e + 1];
        entry_last[e] <= entry_last[e + 1];
      end
    end
  end

  // Row progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      current <= 2'd0;
      read_word <= 6'd0;
      reads_done <= 1'b0;
      write_group <= 5'd0;
      inflight_first <= 1'b0;
      inflight_second <= 1'b0;
      data_count <= 3'd0;
      data_write_pointer <= 2'd0;
      data_read_pointer <= 2'd0;
    end else begin
      if (row_begin) begin
        active <= 1'b1;
        current <= pick;
        read_word <= 6'd0;
        reads_done <= 1'b0;
        write_group <= 5'd0;
      end

      if (read_go) begin
        read_word <= read_word + 6'd1;
        if (read_word == last_word(current_level)) begin
          reads_done <= 1'b1;
        end
      end

      inflight_first <= read_go;
      inflight_second <= inflight_first;

      if (data_arrive) begin
        data_write_pointer <= data_write_pointer + 2'd1;
      end

      if (write_advance) begin
        write_group <= write_group + 5'd1;
        data_read_pointer <= data_read_pointer + 2'd2;
      end

      data_count <= data_count + {2'b00, data_arrive} - {1'b0, write_advance, 1'b0};

      // Drop the words that an aborted row read before it was aborted
      if (row_finish) begin
        active <= 1'b0;
        data_count <= 3'd0;
        data_read_pointer <= data_write_pointer + {1'b0, data_arrive};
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
      row_done <= row_finish && !current_aborted;
      row_done_level <= current_level;
      row_done_buffer <= current_buffer;
      row_done_final <= (current_slot == 2'd3) || current_last;
      abort <= kill;
      abort_level <= kill_level;
      abort_buffer <= kill_buffer;
    end
  end

endmodule
