// LL row buffer control

module ll_buf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        coef_valid,
  input  logic [15:0] coef_low,
  input  logic [2:0]  coef_level,
  input  logic [6:0]  coef_column,
  input  logic [7:0]  coef_row,
  input  logic [1:0]  coef_bank,
  input  logic        coef_last_low,

  input  logic [11:0] bank_levels,

  output logic        llbuf_write_enable,
  output logic [7:0]  llbuf_write_address,
  output logic [31:0] llbuf_write_data,
  output logic [31:0] llbuf_write_mask,
  output logic        llbuf_read_enable,
  output logic [7:0]  llbuf_read_address,
  input  logic [31:0] llbuf_read_data,

  input  logic        sched_read_enable,
  input  logic [7:0]  sched_read_address,
  output logic [31:0] sched_read_data,

  input  logic        copy_read_request,
  input  logic [7:0]  copy_read_address,
  output logic        copy_read_grant,
  output logic [31:0] copy_read_data,

  output logic        row_done,
  output logic [2:0]  row_level,
  output logic        row_slot,
  output logic [1:0]  row_bank,
  output logic        row_last
);

  // Coefficient input registers

  logic        input_valid;
  logic [15:0] input_low;
  logic [2:0]  input_level;
  logic [6:0]  input_column;
  logic [1:0]  input_row;
  logic [1:0]  input_bank;
  logic        input_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_low <= 16'd0;
      input_level <= 3'd0;
      input_column <= 7'd0;
      input_row <= 2'd0;
      input_bank <= 2'd0;
      input_last <= 1'b0;
    end else begin
      input_valid <= coef_valid;
      input_low <= coef_low;
      input_level <= coef_level;
      input_column <= coef_column;
      input_row <= coef_row[1:0];
      input_bank <= coef_bank;
      input_last <= coef_last_low;
    end
  end

  // Placement of the coefficient

  logic [2:0] tile_levels;
  logic       below_last;
  logic       at_last;
  logic [1:0] row_place;
  logic [7:0] address;
  logic       row_end;

  assign tile_levels = bank_levels[3 * input_bank +: 3];
  assign below_last = (input_level < tile_levels);
  assign at_last = (input_level == tile_levels);

  // Use two row slots below the last level and a ring of four rows at the last level
  assign row_place = below_last ? {1'b0, input_row[0]} : input_row;

  // Build llbase_k + place * w_k/4 + column/2, whose fields never overlap
  always_comb begin
    case (input_level)
      3'd1: begin
        address = {row_place, input_column[6:1]};
        row_end = (input_column == 7'd127);
      end
      3'd2: begin
        address = {1'b1, row_place, input_column[5:1]};
        row_end = (input_column == 7'd63);
      end
      3'd3: begin
        address = {2'b11, row_place, input_column[4:1]};
        row_end = (input_column == 7'd31);
      end
      3'd4: begin
        address = {3'b111, row_place, input_column[3:1]};
        row_end = (input_column == 7'd15);
      end
      default: begin
        address = {4'b1111, row_place, input_column[2:1]};
        row_end = (input_column == 7'd7);
      end
    endcase
  end

  // Port A write

  logic       write_row_end;
  logic [2:0] write_level;
  logic       write_slot;
  logic [1:0] write_bank;
  logic       write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llbuf_write_enable <= 1'b0;
      llbuf_write_address <= 8'd0;
      llbuf_write_data <= 32'd0;
      llbuf_write_mask <= 32'd0;
      write_row_end <= 1'b0;
      write_level <= 3'd0;
      write_slot <= 1'b0;
      write_bank <= 2'd0;
      write_last <= 1'b0;
    end else begin
      llbuf_write_enable <= input_valid & (below_last | at_last);
      llbuf_write_address <= address;
      llbuf_write_data <= {input_low, input_low};
      llbuf_write_mask <= input_column[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
      write_row_end <= input_valid & below_last & row_end;
      write_level <= input_level;
      write_slot <= input_row[0];
      write_bank <= input_bank;
      write_last <= input_last;
    end
  end

  // Row report, one cycle after the row's last write so that the word is in the macro before any read

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_done <= 1'b0;
      row_level <= 3'd0;
      row_slot <= 1'b0;
      row_bank <= 2'd0;
      row_last <= 1'b0;
    end else begin
      row_done <= write_row_end;
      row_level <= write_level;
      row_slot <= write_slot;
      row_bank <= write_bank;
      row_last <= write_last;
    end
  end

  // Port B arbitration, the scheduler first

  assign copy_read_grant = copy_read_request & ~sched_read_enable;
  assign llbuf_read_enable = sched_read_enable | copy_read_request;
  assign llbuf_read_address = sched_read_enable ? sched_read_address : copy_read_address;

  // Read data register beside the macro

  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    read_data <= llbuf_read_data;
  end

  assign sched_read_data = read_data;
  assign copy_read_data = read_data;

endmodule
