// Single-port 256x64 stripe memory

module mem_1p_256x64 (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic       access;
  logic [7:0] address;

  // Share the one port
  assign access = write_enable | read_enable;
  assign address = write_enable ? write_address : read_address;

  // Macro with BIST off and the recommended delay setting
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (access),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Arm the checks once reset has been seen, because flops start at random values in simulation
  logic checks_armed = 1'b0;

  always @(posedge clock) begin
    if (!reset_n)
      checks_armed <= 1'b1;
  end

  // Check for one request a cycle, because the macro has a single port
  always @(posedge clock) begin
    if (checks_armed && reset_n)
      assert (!(write_enable && read_enable))
      else $error("mem_1p_256x64: write of address %0d and read of address %0d in one cycle", write_address, read_address);
  end

endmodule
