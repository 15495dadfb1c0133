// ---------------------------------------------------------------------------
// top_harness.svh  Top netlist instance and TAP driver for the top benches
// ---------------------------------------------------------------------------
// Included inside a bench, which runs the clocks and drives the resets,
// scan_en and scan_in.

  logic clk  = 1'b0;
  logic hclk = 1'b0;
  logic tck  = 1'b0;

  logic        rst_n   = 1'b0;
  logic        hresetn = 1'b0;
  logic        trst_n  = 1'b0;
  logic        scan_en = 1'b0;
  logic [63:0] scan_in;
  logic [63:0] scan_out;
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;

  // Functional ports idle
  whelk_l1d u_dut (
    .clk             (clk),
    .hclk            (hclk),
    .tck             (tck),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .trst_n          (trst_n),
    .ls0_req_valid   (1'b0),
    .ls0_req_ready   (),
    .ls0_req_addr    (40'd0),
    .ls0_req_pc      (8'd0),
    .ls0_req_id      (12'd0),
    .ls0_req_op      (2'd0),
    .ls0_req_data    (256'd0),
    .ls0_req_be      (32'd0),
    .ls1_req_valid   (1'b0),
    .ls1_req_ready   (),
    .ls1_req_addr    (40'd0),
    .ls1_req_pc      (8'd0),
    .ls1_req_id      (12'd0),
    .ls1_req_op      (2'd0),
    .ls1_req_data    (256'd0),
    .ls1_req_be      (32'd0),
    .ls0_rsp_valid   (),
    .ls0_rsp_id      (),
    .ls0_rsp_op      (),
    .ls0_rsp_data    (),
    .ls0_rsp_err     (),
    .ls1_rsp_valid   (),
    .ls1_rsp_id      (),
    .ls1_rsp_op      (),
    .ls1_rsp_data    (),
    .ls1_rsp_err     (),
    .l2_miss_valid   (),
    .l2_miss_write   (),
    .l2_miss_addr    (),
    .l2_miss_sectors (),
    .l2_miss_data    (),
    .l2_miss_be      (),
    .l2_miss_tag     (),
    .l2_miss_credit  (1'b0),
    .l2_fill_valid   (1'b0),
    .l2_fill_tag     (8'd0),
    .l2_fill_sector  (2'd0),
    .l2_fill_data    (256'd0),
    .l2_fill_credit  (),
    .l2_link_up      (),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .ahb_hrdata      (),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en)
  );

  tap_driver u_tap (
    .tck (tck),
    .tms (tap_tms),
    .tdi (tap_tdi),
    .tdo (tap_tdo)
  );
