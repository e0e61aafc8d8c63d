// Runnel-DWT chip

module runnel_chip (
  input         pix_clk,
  input  [23:0] pix_data,
  input         pix_fval,
  input         pix_lval,
  input         pix_cfg,
  input         out_clk,
  output        out_clk_fwd,
  output [31:0] out_data,
  output        out_valid,
  output        out_start,
  input         out_hold,
  input         core_clk,
  input         rst_n,
  input         scan_en,
  input         test_mode,
  output        irq
);

  logic        pix_clk_p2c;
  logic [23:0] pix_data_p2c;
  logic        pix_fval_p2c;
  logic        pix_lval_p2c;
  logic        pix_cfg_p2c;
  logic        out_clk_p2c;
  logic        out_clk_fwd_c2p;
  logic [31:0] out_data_c2p;
  logic        out_valid_c2p;
  logic        out_start_c2p;
  logic        out_hold_p2c;
  logic        core_clk_p2c;
  logic        rst_n_p2c;
  logic        scan_en_p2c;
  logic        test_mode_p2c;
  logic        irq_c2p;

  // Keep every pad through synthesis, because scan_en drives nothing until scan is stitched and the supply
  // pads have no signal pins at all.

  // Pixel pads
  (* keep *) sg13g2_IOPadIn u_pad_pix_clk (.pad(pix_clk), .p2c(pix_clk_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_0 (.pad(pix_data[0]), .p2c(pix_data_p2c[0]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_1 (.pad(pix_data[1]), .p2c(pix_data_p2c[1]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_2 (.pad(pix_data[2]), .p2c(pix_data_p2c[2]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_3 (.pad(pix_data[3]), .p2c(pix_data_p2c[3]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_4 (.pad(pix_data[4]), .p2c(pix_data_p2c[4]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_5 (.pad(pix_data[5]), .p2c(pix_data_p2c[5]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_6 (.pad(pix_data[6]), .p2c(pix_data_p2c[6]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_7 (.pad(pix_data[7]), .p2c(pix_data_p2c[7]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_8 (.pad(pix_data[8]), .p2c(pix_data_p2c[8]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_9 (.pad(pix_data[9]), .p2c(pix_data_p2c[9]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_10 (.pad(pix_data[10]), .p2c(pix_data_p2c[10]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_11 (.pad(pix_data[11]), .p2c(pix_data_p2c[11]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_12 (.pad(pix_data[12]), .p2c(pix_data_p2c[12]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_13 (.pad(pix_data[13]), .p2c(pix_data_p2c[13]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_14 (.pad(pix_data[14]), .p2c(pix_data_p2c[14]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_15 (.pad(pix_data[15]), .p2c(pix_data_p2c[15]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_16 (.pad(pix_data[16]), .p2c(pix_data_p2c[16]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_17 (.pad(pix_data[17]), .p2c(pix_data_p2c[17]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_18 (.pad(pix_data[18]), .p2c(pix_data_p2c[18]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_19 (.pad(pix_data[19]), .p2c(pix_data_p2c[19]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_20 (.pad(pix_data[20]), .p2c(pix_data_p2c[20]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_21 (.pad(pix_data[21]), .p2c(pix_data_p2c[21]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_22 (.pad(pix_data[22]), .p2c(pix_data_p2c[22]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_23 (.pad(pix_data[23]), .p2c(pix_data_p2c[23]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_fval (.pad(pix_fval), .p2c(pix_fval_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_pix_lval (.pad(pix_lval), .p2c(pix_lval_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_pix_cfg (.pad(pix_cfg), .p2c(pix_cfg_p2c));

  // Output pads
  // The bus and its forwarded clock drive through 16 mA pads, which lower the bounce on the I/O supplies when
  // every line switches on one edge (Integration notes, section Simultaneous switching of the outputs).
  (* keep *) sg13g2_IOPadIn u_pad_out_clk (.pad(out_clk), .p2c(out_clk_p2c));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_clk_fwd (.pad(out_clk_fwd), .c2p(out_clk_fwd_c2p));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_c2p[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_c2p[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_c2p[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_c2p[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_c2p[4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_c2p[5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_c2p[6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_c2p[7]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_8 (.pad(out_data[8]), .c2p(out_data_c2p[8]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_9 (.pad(out_data[9]), .c2p(out_data_c2p[9]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_10 (.pad(out_data[10]), .c2p(out_data_c2p[10]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_11 (.pad(out_data[11]), .c2p(out_data_c2p[11]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_12 (.pad(out_data[12]), .c2p(out_data_c2p[12]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_13 (.pad(out_data[13]), .c2p(out_data_c2p[13]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_14 (.pad(out_data[14]), .c2p(out_data_c2p[14]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_15 (.pad(out_data[15]), .c2p(out_data_c2p[15]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_16 (.pad(out_data[16]), .c2p(out_data_c2p[16]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_17 (.pad(out_data[17]), .c2p(out_data_c2p[17]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_18 (.pad(out_data[18]), .c2p(out_data_c2p[18]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_19 (.pad(out_data[19]), .c2p(out_data_c2p[19]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_20 (.pad(out_data[20]), .c2p(out_data_c2p[20]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_21 (.pad(out_data[21]), .c2p(out_data_c2p[21]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_22 (.pad(out_data[22]), .c2p(out_data_c2p[22]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_23 (.pad(out_data[23]), .c2p(out_data_c2p[23]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_24 (.pad(out_data[24]), .c2p(out_data_c2p[24]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_25 (.pad(out_data[25]), .c2p(out_data_c2p[25]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_26 (.pad(out_data[26]), .c2p(out_data_c2p[26]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_27 (.pad(out_data[27]), .c2p(out_data_c2p[27]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_28 (.pad(out_data[28]), .c2p(out_data_c2p[28]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_29 (.pad(out_data[29]), .c2p(out_data_c2p[29]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_30 (.pad(out_data[30]), .c2p(out_data_c2p[30]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_31 (.pad(out_data[31]), .c2p(out_data_c2p[31]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_valid (.pad(out_valid), .c2p(out_valid_c2p));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_start (.pad(out_start), .c2p(out_start_c2p));
  (* keep *) sg13g2_IOPadIn u_pad_out_hold (.pad(out_hold), .p2c(out_hold_p2c));

  // Control pads
  (* keep *) sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
  (* keep *) sg13g2_IOPadOut30mA u_pad_irq (.pad(irq), .c2p(irq_c2p));

  // Supply pads
  // The flow joins the supply pins of every pad cell by global connection and by abutment, so none is wired here.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();

  // Core
  runnel_core u_core (
    .pix_clk(pix_clk_p2c),
    .pix_data(pix_data_p2c),
    .pix_fval(pix_fval_p2c),
    .pix_lval(pix_lval_p2c),
    .pix_cfg(pix_cfg_p2c),
    .out_clk(out_clk_p2c),
    .out_clk_fwd(out_clk_fwd_c2p),
    .out_data(out_data_c2p),
    .out_valid(out_valid_c2p),
    .out_start(out_start_c2p),
    .out_hold(out_hold_p2c),
    .core_clk(core_clk_p2c),
    .rst_n(rst_n_p2c),
    .scan_en(scan_en_p2c),
    .test_mode(test_mode_p2c),
    .irq(irq_c2p)
  );

endmodule
