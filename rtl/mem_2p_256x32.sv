// Two-port 256x32 memory

module mem_2p_256x32 #(
  parameter SAME_CLOCK = 1
) (
  input         write_clock,
  input         reset_n,
  input         write_enable,
  input  [7:0]  write_address,
  input  [31:0] write_data,
  input  [31:0] write_mask,
  input         read_clock,
  input         read_enable,
  input  [7:0]  read_address,
  output [31:0] read_data
);

  // Port A writes, port B reads; A_DLY and B_DLY must be tied high
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(write_clock),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM(write_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(read_clock),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_address),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // Check that a read and a write never meet on one address, because the macro has no conflict handling
  if (SAME_CLOCK) begin : g_conflict_check
    logic checks_armed = 1'b0;

    // Arm the check once reset has been seen, because flops start at random values in simulation
    always @(posedge write_clock) begin
      if (!reset_n)
        checks_armed <= 1'b1;
    end

    always @(posedge write_clock) begin
      if (checks_armed && reset_n)
        assert (!(write_enable && read_enable && write_address == read_address))
        else $error("mem_2p_256x32: read and write of address %0d in one cycle", write_address);
    end
  end

endmodule
