// ---------------------------------------------------------------------------
// bank_harness.svh  Bank netlist instance for the bank benches
// ---------------------------------------------------------------------------
// Included inside a bench, which drives every input declared here.

  // Clock, 100 MHz
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        req_valid;
  logic [29:0] req_line;
  logic [1:0]  req_sector;
  logic [7:0]  req_pc;
  logic [11:0] req_id;
  logic [31:0] req_be;
  logic        rsp_ready;
  logic        miss_ready;
  logic        idle;
  logic        clearing;

  // Loads only; fills, evictions and BIST idle
  whelk_bank u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_port       (1'b0),
    .req_line       (req_line),
    .req_sector     (req_sector),
    .req_pc         (req_pc),
    .req_id         (req_id),
    .req_op         (2'd0),
    .req_data       (256'd0),
    .req_be         (req_be),
    .req_whole      (1'b0),
    .req_err        (1'b0),
    .req_credit     (),
    .rsp_valid      (),
    .rsp_port       (),
    .rsp_id         (),
    .rsp_op         (),
    .rsp_err        (),
    .rsp_data       (),
    .rsp_ready      (rsp_ready),
    .miss_valid     (),
    .miss_write     (),
    .miss_line      (),
    .miss_sectors   (),
    .miss_data      (),
    .miss_be        (),
    .miss_slot      (),
    .miss_ready     (miss_ready),
    .fill_valid     (1'b0),
    .fill_slot      (5'd0),
    .fill_sector    (2'd0),
    .fill_data      (256'd0),
    .fill_credit    (),
    .evict_valid    (),
    .evict_pc       (),
    .evict_mask     (),
    .evict_credit   (1'b0),
    .cfg_enable     (1'b1),
    .idle           (idle),
    .clearing       (clearing),
    .bist_active    (1'b0),
    .bist_op        (2'd0),
    .bist_addr      (8'd0),
    .bist_data      (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      (),
    .bist_fail_addr (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
