// Runnel-DWT core

module runnel_core (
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

  // Clocks and resets
  logic pix_clock;
  logic out_clock;
  logic pix_reset_n;
  logic core_reset_n;
  logic out_reset_n;

  // Scan
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [1:0] lane0_scan_out;
  logic [1:0] lane1_scan_out;

  // Input row buffer
  logic        ibuf_write_enable;
  logic [7:0]  ibuf_write_address;
  logic [31:0] ibuf_write_data;
  logic [31:0] ibuf_write_mask;
  logic        ibuf_read_enable;
  logic [7:0]  ibuf_read_address;
  logic [31:0] ibuf_read_data;

  // Row hand-off and pixel events
  logic [1:0]  row_release_toggle;
  logic [17:0] row_release_info;
  logic [1:0]  row_free_toggle;
  logic        event_request;
  logic [4:0]  event_data;
  logic        event_acknowledge;

  // LL buffer
  logic        llbuf_write_enable;
  logic [7:0]  llbuf_write_address;
  logic [31:0] llbuf_write_data;
  logic [31:0] llbuf_write_mask;
  logic        llbuf_read_enable;
  logic [7:0]  llbuf_read_address;
  logic [31:0] llbuf_read_data;
  logic        ll_read_enable;
  logic [7:0]  ll_read_address;
  logic [31:0] ll_read_data;
  logic        ll_row_done;
  logic [2:0]  ll_row_level;
  logic        ll_row_slot;
  logic [1:0]  ll_row_bank;
  logic        ll_row_last;
  logic        copy_read_request;
  logic [7:0]  copy_read_address;
  logic        copy_read_grant;
  logic [31:0] copy_read_data;

  // Configuration banks
  logic [11:0] bank_levels;
  logic [3:0]  bank_filter;
  logic [31:0] bank_tile;

  // Pair interface
  logic        pair_valid;
  logic [15:0] pair_even;
  logic [15:0] pair_odd;
  logic [6:0]  pair_index;
  logic        pair_final;
  logic [29:0] pair_tag;

  // Sample interface
  logic        sample_valid;
  logic [15:0] sample_low;
  logic [15:0] sample_high;
  logic [6:0]  sample_column;
  logic [29:0] sample_tag;

  // Lane 0 coefficients (LL and LH)
  logic        lane0_coef_valid;
  logic        lane0_coef_high_valid;
  logic [15:0] lane0_coef_low;
  logic [15:0] lane0_coef_high;
  logic [2:0]  lane0_coef_level;
  logic [6:0]  lane0_coef_column;
  logic [7:0]  lane0_coef_row;
  logic [1:0]  lane0_coef_bank;
  logic        lane0_coef_last_low;
  logic        lane0_coef_last_high;

  // Lane 1 coefficients (HL and HH)
  logic        lane1_coef_valid;
  logic        lane1_coef_high_valid;
  logic [15:0] lane1_coef_low;
  logic [15:0] lane1_coef_high;
  logic [2:0]  lane1_coef_level;
  logic [6:0]  lane1_coef_column;
  logic [7:0]  lane1_coef_row;
  logic [1:0]  lane1_coef_bank;
  logic        lane1_coef_last_low;
  logic        lane1_coef_last_high;

  // Stripe buffers
  logic        sb_hl_ping_write_enable;
  logic [7:0]  sb_hl_ping_write_address;
  logic [63:0] sb_hl_ping_write_data;
  logic [63:0] sb_hl_ping_write_mask;
  logic        sb_hl_ping_read_enable;
  logic [7:0]  sb_hl_ping_read_address;
  logic [63:0] sb_hl_ping_read_data;
  logic        sb_hl_pong_write_enable;
  logic [7:0]  sb_hl_pong_write_address;
  logic [63:0] sb_hl_pong_write_data;
  logic [63:0] sb_hl_pong_write_mask;
  logic        sb_hl_pong_read_enable;
  logic [7:0]  sb_hl_pong_read_address;
  logic [63:0] sb_hl_pong_read_data;
  logic        sb_lh_ping_write_enable;
  logic [7:0]  sb_lh_ping_write_address;
  logic [63:0] sb_lh_ping_write_data;
  logic [63:0] sb_lh_ping_write_mask;
  logic        sb_lh_ping_read_enable;
  logic [7:0]  sb_lh_ping_read_address;
  logic [63:0] sb_lh_ping_read_data;
  logic        sb_lh_pong_write_enable;
  logic [7:0]  sb_lh_pong_write_address;
  logic [63:0] sb_lh_pong_write_data;
  logic [63:0] sb_lh_pong_write_mask;
  logic        sb_lh_pong_read_enable;
  logic [7:0]  sb_lh_pong_read_address;
  logic [63:0] sb_lh_pong_read_data;
  logic        sb_hh_ping_write_enable;
  logic [7:0]  sb_hh_ping_write_address;
  logic [63:0] sb_hh_ping_write_data;
  logic [63:0] sb_hh_ping_write_mask;
  logic        sb_hh_ping_read_enable;
  logic [7:0]  sb_hh_ping_read_address;
  logic [63:0] sb_hh_ping_read_data;
  logic        sb_hh_pong_write_enable;
  logic [7:0]  sb_hh_pong_write_address;
  logic [63:0] sb_hh_pong_write_data;
  logic [63:0] sb_hh_pong_write_mask;
  logic        sb_hh_pong_read_enable;
  logic [7:0]  sb_hh_pong_read_address;
  logic [63:0] sb_hh_pong_read_data;

  // Chunk hand-off to the output link
  logic        chunk_ready;
  logic [28:0] chunk_header;
  logic        chunk_buffer;
  logic        chunk_final;
  logic        chunk_skip;
  logic        chunk_take;
  logic        stripe_done;
  logic [2:0]  stripe_done_level;
  logic        stripe_done_buffer;
  logic        read_request;
  logic [1:0]  read_memory;
  logic        read_buffer;
  logic [7:0]  read_address;
  logic        read_grant;
  logic [4:0]  stripe_wait;
  logic [39:0] stripe_wait_tile;
  logic [4:0]  stripe_next_buffer;
  logic [7:0]  ll_stripe_wait;
  logic [23:0] ll_stripe_tile;

  // Flags
  logic        input_overrun_event;
  logic        output_overrun_event;
  logic        bad_config_event;
  logic        clear_event;
  logic [2:0]  clear_mask;
  logic [2:0]  flags;

  // Output link
  logic [31:0] link_out_data;

  // Run the pixel and output domains from the core clock in test mode
  clock_mux u_pix_clock_mux (
    .functional_clock(pix_clk),
    .test_clock(core_clk),
    .test_mode(test_mode),
    .clock(pix_clock)
  );

  clock_mux u_out_clock_mux (
    .functional_clock(out_clk),
    .test_clock(core_clk),
    .test_mode(test_mode),
    .clock(out_clock)
  );

  // Release each domain's reset on its own clock
  reset_sync u_pix_reset_sync (
    .clock(pix_clock),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(pix_reset_n)
  );

  reset_sync u_core_reset_sync (
    .clock(core_clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  reset_sync u_out_reset_sync (
    .clock(out_clock),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(out_reset_n)
  );

  // Forward the output clock with the data
  clock_buffer u_out_clock_forward (
    .clock_in(out_clock),
    .clock_out(out_clk_fwd)
  );

  // Scan ports
  // Chains 0 to 3 start with a lane segment and chains 4 to 7 hold only top-level flops.
  assign scan_in = pix_data[7:0];
  assign scan_out = {4'd0, lane1_scan_out, lane0_scan_out};

  // Show the scan outputs on the low data pads in test mode
  // Use kit multiplexers, which keep every chain's end point through synthesis and which the stitcher of the
  // placed chains reconnects to the last flop of its chain.
  assign out_data[31:8] = link_out_data[31:8];
  sg13g2_mux2_1 u_scan_mux_0 (.A0(link_out_data[0]), .A1(scan_out[0]), .S(test_mode), .X(out_data[0]));
  sg13g2_mux2_1 u_scan_mux_1 (.A0(link_out_data[1]), .A1(scan_out[1]), .S(test_mode), .X(out_data[1]));
  sg13g2_mux2_1 u_scan_mux_2 (.A0(link_out_data[2]), .A1(scan_out[2]), .S(test_mode), .X(out_data[2]));
  sg13g2_mux2_1 u_scan_mux_3 (.A0(link_out_data[3]), .A1(scan_out[3]), .S(test_mode), .X(out_data[3]));
  sg13g2_mux2_1 u_scan_mux_4 (.A0(link_out_data[4]), .A1(scan_out[4]), .S(test_mode), .X(out_data[4]));
  sg13g2_mux2_1 u_scan_mux_5 (.A0(link_out_data[5]), .A1(scan_out[5]), .S(test_mode), .X(out_data[5]));
  sg13g2_mux2_1 u_scan_mux_6 (.A0(link_out_data[6]), .A1(scan_out[6]), .S(test_mode), .X(out_data[6]));
  sg13g2_mux2_1 u_scan_mux_7 (.A0(link_out_data[7]), .A1(scan_out[7]), .S(test_mode), .X(out_data[7]));

  // Pixel capture
  pix_in u_pix_in (
    .pix_clk(pix_clock),
    .pix_rst_n(pix_reset_n),
    .pix_data(pix_data),
    .pix_fval(pix_fval),
    .pix_lval(pix_lval),
    .pix_cfg(pix_cfg),
    .ibuf_write_enable(ibuf_write_enable),
    .ibuf_write_address(ibuf_write_address),
    .ibuf_write_data(ibuf_write_data),
    .ibuf_write_mask(ibuf_write_mask),
    .row_release_toggle(row_release_toggle),
    .row_release_info(row_release_info),
    .row_free_toggle(row_free_toggle),
    .event_request(event_request),
    .event_data(event_data),
    .event_acknowledge(event_acknowledge)
  );

  // Input row buffer, written on the pixel clock and read on the core clock
  mem_2p_256x32 #(
    .SAME_CLOCK(0)
  ) u_ibuf (
    .write_clock(pix_clock),
    .reset_n(pix_reset_n),
    .write_enable(ibuf_write_enable),
    .write_address(ibuf_write_address),
    .write_data(ibuf_write_data),
    .write_mask(ibuf_write_mask),
    .read_clock(core_clk),
    .read_enable(ibuf_read_enable),
    .read_address(ibuf_read_address),
    .read_data(ibuf_read_data)
  );

  // Scheduler
  row_sched u_row_sched (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .row_release_toggle(row_release_toggle),
    .row_release_info(row_release_info),
    .row_free_toggle(row_free_toggle),
    .event_request(event_request),
    .event_data(event_data),
    .event_acknowledge(event_acknowledge),
    .ibuf_read_enable(ibuf_read_enable),
    .ibuf_read_address(ibuf_read_address),
    .ibuf_read_data(ibuf_read_data),
    .ll_read_enable(ll_read_enable),
    .ll_read_address(ll_read_address),
    .ll_read_data(ll_read_data),
    .ll_row_done(ll_row_done),
    .ll_row_level(ll_row_level),
    .ll_row_slot(ll_row_slot),
    .ll_row_bank(ll_row_bank),
    .ll_row_last(ll_row_last),
    .stripe_wait(stripe_wait),
    .stripe_wait_tile(stripe_wait_tile),
    .stripe_next_buffer(stripe_next_buffer),
    .ll_stripe_wait(ll_stripe_wait),
    .ll_stripe_tile(ll_stripe_tile),
    .pair_valid(pair_valid),
    .pair_even(pair_even),
    .pair_odd(pair_odd),
    .pair_index(pair_index),
    .pair_final(pair_final),
    .pair_tag(pair_tag),
    .bank_levels(bank_levels),
    .bank_filter(bank_filter),
    .bank_tile(bank_tile),
    .input_overrun_event(input_overrun_event),
    .bad_config_event(bad_config_event),
    .clear_event(clear_event),
    .clear_mask(clear_mask)
  );

  // Horizontal lifting
  hlift u_hlift (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .pair_valid(pair_valid),
    .pair_even(pair_even),
    .pair_odd(pair_odd),
    .pair_index(pair_index),
    .pair_final(pair_final),
    .pair_tag(pair_tag),
    .sample_valid(sample_valid),
    .sample_low(sample_low),
    .sample_high(sample_high),
    .sample_column(sample_column),
    .sample_tag(sample_tag)
  );

  // Vertical lane of the L columns
  vlane u_vlane0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(lane0_scan_out),
    .sample_valid(sample_valid),
    .sample_data(sample_low),
    .sample_column(sample_column),
    .sample_tag(sample_tag),
    .coef_valid(lane0_coef_valid),
    .coef_high_valid(lane0_coef_high_valid),
    .coef_low(lane0_coef_low),
    .coef_high(lane0_coef_high),
    .coef_level(lane0_coef_level),
    .coef_column(lane0_coef_column),
    .coef_row(lane0_coef_row),
    .coef_bank(lane0_coef_bank),
    .coef_last_low(lane0_coef_last_low),
    .coef_last_high(lane0_coef_last_high)
  );

  // Vertical lane of the H columns
  vlane u_vlane1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(lane1_scan_out),
    .sample_valid(sample_valid),
    .sample_data(sample_high),
    .sample_column(sample_column),
    .sample_tag(sample_tag),
    .coef_valid(lane1_coef_valid),
    .coef_high_valid(lane1_coef_high_valid),
    .coef_low(lane1_coef_low),
    .coef_high(lane1_coef_high),
    .coef_level(lane1_coef_level),
    .coef_column(lane1_coef_column),
    .coef_row(lane1_coef_row),
    .coef_bank(lane1_coef_bank),
    .coef_last_low(lane1_coef_last_low),
    .coef_last_high(lane1_coef_last_high)
  );

  // LL rows and the last level's LL stripe
  ll_buf u_ll_buf (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .coef_valid(lane0_coef_valid),
    .coef_low(lane0_coef_low),
    .coef_level(lane0_coef_level),
    .coef_column(lane0_coef_column),
    .coef_row(lane0_coef_row),
    .coef_bank(lane0_coef_bank),
    .coef_last_low(lane0_coef_last_low),
    .bank_levels(bank_levels),
    .llbuf_write_enable(llbuf_write_enable),
    .llbuf_write_address(llbuf_write_address),
    .llbuf_write_data(llbuf_write_data),
    .llbuf_write_mask(llbuf_write_mask),
    .llbuf_read_enable(llbuf_read_enable),
    .llbuf_read_address(llbuf_read_address),
    .llbuf_read_data(llbuf_read_data),
    .sched_read_enable(ll_read_enable),
    .sched_read_address(ll_read_address),
    .sched_read_data(ll_read_data),
    .copy_read_request(copy_read_request),
    .copy_read_address(copy_read_address),
    .copy_read_grant(copy_read_grant),
    .copy_read_data(copy_read_data),
    .row_done(ll_row_done),
    .row_level(ll_row_level),
    .row_slot(ll_row_slot),
    .row_bank(ll_row_bank),
    .row_last(ll_row_last)
  );

  mem_2p_256x32 u_llbuf (
    .write_clock(core_clk),
    .reset_n(core_reset_n),
    .write_enable(llbuf_write_enable),
    .write_address(llbuf_write_address),
    .write_data(llbuf_write_data),
    .write_mask(llbuf_write_mask),
    .read_clock(core_clk),
    .read_enable(llbuf_read_enable),
    .read_address(llbuf_read_address),
    .read_data(llbuf_read_data)
  );

  // Code-block assembler
  cb_asm u_cb_asm (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .lane0_coef_valid(lane0_coef_valid),
    .lane0_coef_high_valid(lane0_coef_high_valid),
    .lane0_coef_high(lane0_coef_high),
    .lane0_coef_level(lane0_coef_level),
    .lane0_coef_column(lane0_coef_column),
    .lane0_coef_row(lane0_coef_row),
    .lane0_coef_bank(lane0_coef_bank),
    .lane0_coef_last_low(lane0_coef_last_low),
    .lane1_coef_valid(lane1_coef_valid),
    .lane1_coef_high_valid(lane1_coef_high_valid),
    .lane1_coef_low(lane1_coef_low),
    .lane1_coef_high(lane1_coef_high),
    .lane1_coef_level(lane1_coef_level),
    .lane1_coef_column(lane1_coef_column),
    .lane1_coef_row(lane1_coef_row),
    .lane1_coef_bank(lane1_coef_bank),
    .lane1_coef_last_low(lane1_coef_last_low),
    .lane1_coef_last_high(lane1_coef_last_high),
    .bank_levels(bank_levels),
    .bank_filter(bank_filter),
    .bank_tile(bank_tile),
    .copy_read_request(copy_read_request),
    .copy_read_address(copy_read_address),
    .copy_read_grant(copy_read_grant),
    .copy_read_data(copy_read_data),
    .sb_hl_ping_write_enable(sb_hl_ping_write_enable),
    .sb_hl_ping_write_address(sb_hl_ping_write_address),
    .sb_hl_ping_write_data(sb_hl_ping_write_data),
    .sb_hl_ping_write_mask(sb_hl_ping_write_mask),
    .sb_hl_ping_read_enable(sb_hl_ping_read_enable),
    .sb_hl_ping_read_address(sb_hl_ping_read_address),
    .sb_hl_pong_write_enable(sb_hl_pong_write_enable),
    .sb_hl_pong_write_address(sb_hl_pong_write_address),
    .sb_hl_pong_write_data(sb_hl_pong_write_data),
    .sb_hl_pong_write_mask(sb_hl_pong_write_mask),
    .sb_hl_pong_read_enable(sb_hl_pong_read_enable),
    .sb_hl_pong_read_address(sb_hl_pong_read_address),
    .sb_lh_ping_write_enable(sb_lh_ping_write_enable),
    .sb_lh_ping_write_address(sb_lh_ping_write_address),
    .sb_lh_ping_write_data(sb_lh_ping_write_data),
    .sb_lh_ping_write_mask(sb_lh_ping_write_mask),
    .sb_lh_ping_read_enable(sb_lh_ping_read_enable),
    .sb_lh_ping_read_address(sb_lh_ping_read_address),
    .sb_lh_pong_write_enable(sb_lh_pong_write_enable),
    .sb_lh_pong_write_address(sb_lh_pong_write_address),
    .sb_lh_pong_write_data(sb_lh_pong_write_data),
    .sb_lh_pong_write_mask(sb_lh_pong_write_mask),
    .sb_lh_pong_read_enable(sb_lh_pong_read_enable),
    .sb_lh_pong_read_address(sb_lh_pong_read_address),
    .sb_hh_ping_write_enable(sb_hh_ping_write_enable),
    .sb_hh_ping_write_address(sb_hh_ping_write_address),
    .sb_hh_ping_write_data(sb_hh_ping_write_data),
    .sb_hh_ping_write_mask(sb_hh_ping_write_mask),
    .sb_hh_ping_read_enable(sb_hh_ping_read_enable),
    .sb_hh_ping_read_address(sb_hh_ping_read_address),
    .sb_hh_pong_write_enable(sb_hh_pong_write_enable),
    .sb_hh_pong_write_address(sb_hh_pong_write_address),
    .sb_hh_pong_write_data(sb_hh_pong_write_data),
    .sb_hh_pong_write_mask(sb_hh_pong_write_mask),
    .sb_hh_pong_read_enable(sb_hh_pong_read_enable),
    .sb_hh_pong_read_address(sb_hh_pong_read_address),
    .chunk_ready(chunk_ready),
    .chunk_header(chunk_header),
    .chunk_buffer(chunk_buffer),
    .chunk_final(chunk_final),
    .chunk_skip(chunk_skip),
    .chunk_take(chunk_take),
    .stripe_done(stripe_done),
    .stripe_done_level(stripe_done_level),
    .stripe_done_buffer(stripe_done_buffer),
    .read_request(read_request),
    .read_memory(read_memory),
    .read_buffer(read_buffer),
    .read_address(read_address),
    .read_grant(read_grant),
    .stripe_wait(stripe_wait),
    .stripe_wait_tile(stripe_wait_tile),
    .stripe_next_buffer(stripe_next_buffer),
    .ll_stripe_wait(ll_stripe_wait),
    .ll_stripe_tile(ll_stripe_tile),
    .output_overrun_event(output_overrun_event)
  );

  // Stripe buffers
  mem_1p_256x64 u_sb_hl_ping (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .write_enable(sb_hl_ping_write_enable),
    .write_address(sb_hl_ping_write_address),
    .write_data(sb_hl_ping_write_data),
    .write_mask(sb_hl_ping_write_mask),
    .read_enable(sb_hl_ping_read_enable),
    .read_address(sb_hl_ping_read_address),
    .read_data(sb_hl_ping_read_data)
  );

  mem_1p_256x64 u_sb_hl_pong (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .write_enable(sb_hl_pong_write_enable),
    .write_address(sb_hl_pong_write_address),
    .write_data(sb_hl_pong_write_data),
    .write_mask(sb_hl_pong_write_mask),
    .read_enable(sb_hl_pong_read_enable),
    .read_address(sb_hl_pong_read_address),
    .read_data(sb_hl_pong_read_data)
  );

  mem_1p_256x64 u_sb_lh_ping (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .write_enable(sb_lh_ping_write_enable),
    .write_address(sb_lh_ping_write_address),
    .write_data(sb_lh_ping_write_data),
    .write_mask(sb_lh_ping_write_mask),
    .read_enable(sb_lh_ping_read_enable),
    .read_address(sb_lh_ping_read_address),
    .read_data(sb_lh_ping_read_data)
  );

  mem_1p_256x64 u_sb_lh_pong (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .write_enable(sb_lh_pong_write_enable),
    .write_address(sb_lh_pong_write_address),
    .write_data(sb_lh_pong_write_data),
    .write_mask(sb_lh_pong_write_mask),
    .read_enable(sb_lh_pong_read_enable),
    .read_address(sb_lh_pong_read_address),
    .read_data(sb_lh_pong_read_data)
  );

  mem_1p_256x64 u_sb_hh_ping (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .write_enable(sb_hh_ping_write_enable),
    .write_address(sb_hh_ping_write_address),
    .write_data(sb_hh_ping_write_data),
    .write_mask(sb_hh_ping_write_mask),
    .read_enable(sb_hh_ping_read_enable),
    .read_address(sb_hh_ping_read_address),
    .read_data(sb_hh_ping_read_data)
  );

  mem_1p_256x64 u_sb_hh_pong (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .write_enable(sb_hh_pong_write_enable),
    .write_address(sb_hh_pong_write_address),
    .write_data(sb_hh_pong_write_data),
    .write_mask(sb_hh_pong_write_mask),
    .read_enable(sb_hh_pong_read_enable),
    .read_address(sb_hh_pong_read_address),
    .read_data(sb_hh_pong_read_data)
  );

  // Output link
  out_link u_out_link (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .out_clk(out_clock),
    .out_rst_n(out_reset_n),
    .chunk_ready(chunk_ready),
    .chunk_header(chunk_header),
    .chunk_buffer(chunk_buffer),
    .chunk_final(chunk_final),
    .chunk_skip(chunk_skip),
    .chunk_take(chunk_take),
    .stripe_done(stripe_done),
    .stripe_done_level(stripe_done_level),
    .stripe_done_buffer(stripe_done_buffer),
    .read_request(read_request),
    .read_memory(read_memory),
    .read_buffer(read_buffer),
    .read_address(read_address),
    .read_grant(read_grant),
    .sb_hl_ping_read_data(sb_hl_ping_read_data),
    .sb_hl_pong_read_data(sb_hl_pong_read_data),
    .sb_lh_ping_read_data(sb_lh_ping_read_data),
    .sb_lh_pong_read_data(sb_lh_pong_read_data),
    .sb_hh_ping_read_data(sb_hh_ping_read_data),
    .sb_hh_pong_read_data(sb_hh_pong_read_data),
    .flags(flags),
    .out_hold(out_hold),
    .out_data(link_out_data),
    .out_valid(out_valid),
    .out_start(out_start)
  );

  // Error flags and interrupt
  error_flags u_error_flags (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .input_overrun_event(input_overrun_event),
    .output_overrun_event(output_overrun_event),
    .bad_config_event(bad_config_event),
    .clear_event(clear_event),
    .clear_mask(clear_mask),
    .flags(flags),
    .irq(irq)
  );

endmodule
