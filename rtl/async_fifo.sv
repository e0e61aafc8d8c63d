// Asynchronous FIFO with Gray-coded pointers

module async_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  write_clock,
  input  logic                  write_reset_n,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic [DEPTH_LOG2:0]   write_free,

  input  logic                  read_clock,
  input  logic                  read_reset_n,
  input  logic                  read_enable,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] gray_to_binary(input logic [DEPTH_LOG2:0] gray);
    gray_to_binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) begin
      gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
    end
  endfunction

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] write_pointer_next;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH-1:0]    write_select;
  logic [DEPTH_LOG2:0] read_gray_synced;
  logic [DEPTH_LOG2:0] read_pointer_seen;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] read_pointer_next;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] write_gray_synced;
  logic [DEPTH-1:0]    read_select;

  // Write side

  assign write_pointer_next = write_pointer + {{DEPTH_LOG2{1'b0}}, write_enable};
  assign read_pointer_seen = gray_to_binary(read_gray_synced);

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_select <= DEPTH'(1);
      write_free <= (DEPTH_LOG2 + 1)'(DEPTH);
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      write_select <= DEPTH'(1) << write_pointer_next[DEPTH_LOG2-1:0];
      write_free <= (DEPTH_LOG2 + 1)'(DEPTH) - (write_pointer_next - read_pointer_seen);
    end
  end

  // Keep the write address one-hot beside the pointer too, so that no pointer decode stands between the
  // write enable and the words
  always_ff @(posedge write_clock) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_enable && write_select[i]) begin
        storage[i] <= write_data;
      end
    end
  end

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) u_read_pointer_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // Read side
  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) u_write_pointer_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign read_empty = read_gray == write_gray_synced;
  assign read_pointer_next = read_pointer + {{DEPTH_LOG2{1'b0}}, read_enable && !read_empty};

  // Keep the read address one-hot beside the pointer and read the word by an AND-OR, so that no pointer bit
  // selects every bit of a wide multiplexer
  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_select <= DEPTH'(1);
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      read_select <= DEPTH'(1) << read_pointer_next[DEPTH_LOG2-1:0];
    end
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | (storage[i] & {WIDTH{read_select[i]}});
    end
  end

  // Arm the checks once reset has been seen, because flops start at random values in simulation
  logic checks_armed = 1'b0;

  always @(posedge write_clock) begin
    if (!write_reset_n)
      checks_armed <= 1'b1;
  end

  // Check that the writer never overfills the FIFO, and that the one-hot write address follows the pointer
  always_ff @(posedge write_clock) begin
    if (checks_armed && write_reset_n) begin
      assert (!(write_enable && (write_free == '0)))
        else $error("async_fifo: write into a full FIFO");
      assert (write_select == (DEPTH'(1) << write_pointer[DEPTH_LOG2-1:0]))
        else $error("async_fifo: write select %h does not match write pointer %0d", write_select, write_pointer);
    end
  end

  // Check that the one-hot read address follows the pointer
  logic read_checks_armed = 1'b0;

  always @(posedge read_clock) begin
    if (!read_reset_n)
      read_checks_armed <= 1'b1;
  end

  always_ff @(posedge read_clock) begin
    if (read_checks_armed && read_reset_n) begin
      assert (read_select == (DEPTH'(1) << read_pointer[DEPTH_LOG2-1:0]))
        else $error("async_fifo: read select %h does not match read pointer %0d", read_select, read_pointer);
    end
  end

endmodule
