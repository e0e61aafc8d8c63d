--- a/rtl/runnel_chip.sv
+++ b/rtl/runnel_chip.sv
@@ -70,42 +70,44 @@
   (* keep *) sg13g2_IOPadIn u_pad_pix_cfg (.pad(pix_cfg), .p2c(pix_cfg_p2c));
 
   // Output pads
+  // The bus and its forwarded clock drive through 16 mA pads, which lower the bounce on the I/O supplies when
+  // every line switches on one edge (Integration notes, section Simultaneous switching of the outputs).
   (* keep *) sg13g2_IOPadIn u_pad_out_clk (.pad(out_clk), .p2c(out_clk_p2c));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_clk_fwd (.pad(out_clk_fwd), .c2p(out_clk_fwd_c2p));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_c2p[0]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_c2p[1]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_c2p[2]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_c2p[3]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_c2p[4]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_c2p[5]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_c2p[6]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_c2p[7]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_8 (.pad(out_data[8]), .c2p(out_data_c2p[8]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_9 (.pad(out_data[9]), .c2p(out_data_c2p[9]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_10 (.pad(out_data[10]), .c2p(out_data_c2p[10]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_11 (.pad(out_data[11]), .c2p(out_data_c2p[11]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_12 (.pad(out_data[12]), .c2p(out_data_c2p[12]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_13 (.pad(out_data[13]), .c2p(out_data_c2p[13]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_14 (.pad(out_data[14]), .c2p(out_data_c2p[14]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_15 (.pad(out_data[15]), .c2p(out_data_c2p[15]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_16 (.pad(out_data[16]), .c2p(out_data_c2p[16]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_17 (.pad(out_data[17]), .c2p(out_data_c2p[17]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_18 (.pad(out_data[18]), .c2p(out_data_c2p[18]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_19 (.pad(out_data[19]), .c2p(out_data_c2p[19]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_20 (.pad(out_data[20]), .c2p(out_data_c2p[20]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_21 (.pad(out_data[21]), .c2p(out_data_c2p[21]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_22 (.pad(out_data[22]), .c2p(out_data_c2p[22]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_23 (.pad(out_data[23]), .c2p(out_data_c2p[23]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_24 (.pad(out_data[24]), .c2p(out_data_c2p[24]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_25 (.pad(out_data[25]), .c2p(out_data_c2p[25]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_26 (.pad(out_data[26]), .c2p(out_data_c2p[26]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_27 (.pad(out_data[27]), .c2p(out_data_c2p[27]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_28 (.pad(out_data[28]), .c2p(out_data_c2p[28]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_29 (.pad(out_data[29]), .c2p(out_data_c2p[29]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_30 (.pad(out_data[30]), .c2p(out_data_c2p[30]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_31 (.pad(out_data[31]), .c2p(out_data_c2p[31]));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_valid (.pad(out_valid), .c2p(out_valid_c2p));
-  (* keep *) sg13g2_IOPadOut30mA u_pad_out_start (.pad(out_start), .c2p(out_start_c2p));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_clk_fwd (.pad(out_clk_fwd), .c2p(out_clk_fwd_c2p));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_c2p[0]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_c2p[1]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_c2p[2]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_c2p[3]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_c2p[4]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_c2p[5]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_c2p[6]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_c2p[7]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_8 (.pad(out_data[8]), .c2p(out_data_c2p[8]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_9 (.pad(out_data[9]), .c2p(out_data_c2p[9]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_10 (.pad(out_data[10]), .c2p(out_data_c2p[10]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_11 (.pad(out_data[11]), .c2p(out_data_c2p[11]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_12 (.pad(out_data[12]), .c2p(out_data_c2p[12]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_13 (.pad(out_data[13]), .c2p(out_data_c2p[13]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_14 (.pad(out_data[14]), .c2p(out_data_c2p[14]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_15 (.pad(out_data[15]), .c2p(out_data_c2p[15]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_16 (.pad(out_data[16]), .c2p(out_data_c2p[16]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_17 (.pad(out_data[17]), .c2p(out_data_c2p[17]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_18 (.pad(out_data[18]), .c2p(out_data_c2p[18]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_19 (.pad(out_data[19]), .c2p(out_data_c2p[19]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_20 (.pad(out_data[20]), .c2p(out_data_c2p[20]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_21 (.pad(out_data[21]), .c2p(out_data_c2p[21]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_22 (.pad(out_data[22]), .c2p(out_data_c2p[22]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_23 (.pad(out_data[23]), .c2p(out_data_c2p[23]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_24 (.pad(out_data[24]), .c2p(out_data_c2p[24]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_25 (.pad(out_data[25]), .c2p(out_data_c2p[25]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_26 (.pad(out_data[26]), .c2p(out_data_c2p[26]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_27 (.pad(out_data[27]), .c2p(out_data_c2p[27]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_28 (.pad(out_data[28]), .c2p(out_data_c2p[28]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_29 (.pad(out_data[29]), .c2p(out_data_c2p[29]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_30 (.pad(out_data[30]), .c2p(out_data_c2p[30]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_31 (.pad(out_data[31]), .c2p(out_data_c2p[31]));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_valid (.pad(out_valid), .c2p(out_valid_c2p));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_out_start (.pad(out_start), .c2p(out_start_c2p));
   (* keep *) sg13g2_IOPadIn u_pad_out_hold (.pad(out_hold), .p2c(out_hold_p2c));
 
   // Control pads
