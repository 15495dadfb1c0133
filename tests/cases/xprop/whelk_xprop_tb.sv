// ---------------------------------------------------------------------------
// whelk_xprop_tb.sv  Four-state check of control outputs after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module whelk_xprop_tb;

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  always #0.4545 clk = ~clk;
  always #1.25 hclk = ~hclk;
  always #10 tck = ~tck;

  // Resets start unknown, then assert together
  logic rst_n;
  logic hresetn;
  logic trst_n;

  // Inputs held at known idle values
  logic [63:0] scan_in = '0;
  logic        scan_en = 1'b0;

  logic        ls0_rsp_valid;
  logic        ls1_rsp_valid;
  logic        ls0_req_ready;
  logic        ls1_req_ready;
  logic        ls0_rsp_err;
  logic        ls1_rsp_err;
  logic        l2_miss_valid;
  logic        l2_miss_write;
  logic        l2_fill_credit;
  logic        l2_link_up;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        tap_tdo;
  logic [63:0] scan_out;

  whelk_l1d dut (
    .clk             (clk),
    .hclk            (hclk),
    .tck             (tck),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .trst_n          (trst_n),
    .ls0_req_valid   (1'b0),
    .ls0_req_ready   (ls0_req_ready),
    .ls0_req_addr    ('0),
    .ls0_req_pc      ('0),
    .ls0_req_id      ('0),
    .ls0_req_op      ('0),
    .ls0_req_data    ('0),
    .ls0_req_be      ('0),
    .ls1_req_valid   (1'b0),
    .ls1_req_ready   (ls1_req_ready),
    .ls1_req_addr    ('0),
    .ls1_req_pc      ('0),
    .ls1_req_id      ('0),
    .ls1_req_op      ('0),
    .ls1_req_data    ('0),
    .ls1_req_be      ('0),
    .ls0_rsp_valid   (ls0_rsp_valid),
    .ls0_rsp_id      (),
    .ls0_rsp_op      (),
    .ls0_rsp_data    (),
    .ls0_rsp_err     (ls0_rsp_err),
    .ls1_rsp_valid   (ls1_rsp_valid),
    .ls1_rsp_id      (),
    .ls1_rsp_op      (),
    .ls1_rsp_data    (),
    .ls1_rsp_err     (ls1_rsp_err),
    .l2_miss_valid   (l2_miss_valid),
    .l2_miss_write   (l2_miss_write),
    .l2_miss_addr    (),
    .l2_miss_sectors (),
    .l2_miss_data    (),
    .l2_miss_be      (),
    .l2_miss_tag     (),
    .l2_miss_credit  (1'b0),
    .l2_fill_valid   (1'b0),
    .l2_fill_tag     ('0),
    .l2_fill_sector  ('0),
    .l2_fill_data    ('0),
    .l2_fill_credit  (l2_fill_credit),
    .l2_link_up      (l2_link_up),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (),
    .tap_tms         (1'b1),
    .tap_tdi         (1'b0),
    .tap_tdo         (tap_tdo),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en)
  );

  // Control outputs that must be known once every reset has acted
  function automatic logic controls_known();
    logic [12:0] controls;
    controls = {ls0_req_ready, ls1_req_ready, ls0_rsp_valid, ls1_rsp_valid,
                l2_miss_valid, l2_fill_credit, l2_link_up,
                ahb_hreadyout, ahb_hresp, tap_tdo, scan_out[0], scan_out[63], ls0_rsp_err | ls1_rsp_err};
    return !$isunknown(controls);
  endfunction

  int unknown_cycles;

  initial begin
    rst_n = 1'bx;
    hresetn = 1'bx;
    trst_n = 1'bx;
    #3;

    // Assert every reset for well over its minimum length
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #60;
    trst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Synchronizers, tag clear and the first configuration transfer
    repeat (200) @(posedge clk);

    unknown_cycles = 0;
    repeat (400) begin
      @(negedge clk);
      if (!controls_known()) begin
        unknown_cycles++;
      end
    end

    if (unknown_cycles != 0) begin
      $error("XPROP FAIL: control outputs unknown in %0d of 400 cycles after reset", unknown_cycles);
    end
    else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
