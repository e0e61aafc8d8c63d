// Row release crossing, core side

module row_release (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  release_toggle,
  input  logic [17:0] release_info,
  output logic [1:0]  free_toggle,

  output logic        head_valid,
  output logic        head_slot,
  output logic [8:0]  head_info,
  input  logic        take
);

  logic [1:0] release_seen;
  logic [1:0] pending;
  logic [8:0] info [2];
  logic       older;

  sync_bits #(
    .WIDTH(2)
  ) u_sync (
    .clock(clk),
    .reset_n(rst_n),
    .data_in(release_toggle),
    .data_out(release_seen)
  );

  // A slot is pending from its release until the core takes it
  assign pending = release_seen ^ free_toggle;
  assign info[0] = release_info[8:0];
  assign info[1] = release_info[17:9];

  // Pick the older of two pending rows by epoch: equal epochs mean slot 0 was granted first
  assign older = (info[0][8] == info[1][8]) ? 1'b0 : 1'b1;

  assign head_valid = pending[0] | pending[1];
  assign head_slot = (pending[0] & pending[1]) ? older : pending[1];
  assign head_info = info[head_slot];

  // Free the slot of a taken row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_toggle <= 2'd0;
    end else if (take) begin
      free_toggle[head_slot] <= ~free_toggle[head_slot];
    end
  end

endmodule
