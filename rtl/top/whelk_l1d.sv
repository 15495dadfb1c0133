// ---------------------------------------------------------------------------
// whelk_l1d.sv  Whelk-L1D top level with eight banks
// ---------------------------------------------------------------------------
module whelk_l1d
  import whelk_pkg::*;
(
  // Clocks and resets
  input  logic                  clk,
  input  logic                  hclk,
  input  logic                  tck,
  input  logic                  rst_n,
  input  logic                  hresetn,
  input  logic                  trst_n,

  // Load-store request 0
  input  logic                  ls0_req_valid,
  output logic                  ls0_req_ready,
  input  logic [ADDR_W-1:0]     ls0_req_addr,
  input  logic [PC_W-1:0]       ls0_req_pc,
  input  logic [ID_W-1:0]       ls0_req_id,
  input  logic [OP_W-1:0]       ls0_req_op,
  input  logic [DATA_W-1:0]     ls0_req_data,
  input  logic [BE_W-1:0]       ls0_req_be,

  // Load-store request 1
  input  logic                  ls1_req_valid,
  output logic                  ls1_req_ready,
  input  logic [ADDR_W-1:0]     ls1_req_addr,
  input  logic [PC_W-1:0]       ls1_req_pc,
  input  logic [ID_W-1:0]       ls1_req_id,
  input  logic [OP_W-1:0]       ls1_req_op,
  input  logic [DATA_W-1:0]     ls1_req_data,
  input  logic [BE_W-1:0]       ls1_req_be,

  // Load-store response 0
  output logic                  ls0_rsp_valid,
  output logic [ID_W-1:0]       ls0_rsp_id,
  output logic [OP_W-1:0]       ls0_rsp_op,
  output logic [DATA_W-1:0]     ls0_rsp_data,
  output logic                  ls0_rsp_err,

  // Load-store response 1
  output logic                  ls1_rsp_valid,
  output logic [ID_W-1:0]       ls1_rsp_id,
  output logic [OP_W-1:0]       ls1_rsp_op,
  output logic [DATA_W-1:0]     ls1_rsp_data,
  output logic                  ls1_rsp_err,

  // L2 miss port
  output logic                  l2_miss_valid,
  output logic                  l2_miss_write,
  output logic [L2_ADDR_W-1:0]  l2_miss_addr,
  output logic [SECTORS-1:0]    l2_miss_sectors,
  output logic [DATA_W-1:0]     l2_miss_data,
  output logic [BE_W-1:0]       l2_miss_be,
  output logic [L2_TAG_W-1:0]   l2_miss_tag,
  input  logic                  l2_miss_credit,

  // L2 fill port
  input  logic                  l2_fill_valid,
  input  logic [L2_TAG_W-1:0]   l2_fill_tag,
  input  logic [SECTOR_W-1:0]   l2_fill_sector,
  input  logic [DATA_W-1:0]     l2_fill_data,
  output logic                  l2_fill_credit,

  // L2 link status
  output logic                  l2_link_up,

  // AHB-Lite slave
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  // TAP
  input  logic                  tap_tms,
  input  logic                  tap_tdi,
  output logic                  tap_tdo,

  // Scan
  input  logic [63:0]           scan_in,
  output logic [63:0]           scan_out,
  input  logic                  scan_en
);

  localparam int REQ_W = ADDR_W + PC_W + ID_W + OP_W + DATA_W + BE_W;

  // Miss bus order along the spine, west to east
  localparam int STOP_BANK [BANKS] = '{0, 4, 1, 5, 2, 6, 3, 7};

  // ===========================================================================
  // Signals
  // ===========================================================================

  // Resets, modes and configuration
  logic                            core_rst_n;
  logic                            link_rst_n;
  logic                            test_mode;
  logic                            scan_enable;
  logic                            port_enable;
  logic                            link_up;
  logic [BANKS-1:0]                bank_enable;
  logic [2:0]                      dense_threshold;
  logic [2:0]                      sparse_threshold;
  logic [2:0]                      line_threshold;
  logic [PC_W-1:0]                 pred_index;
  logic                            cfg_valid;
  logic [2:0]                      cfg_dense;
  logic [2:0]                      cfg_sparse;
  logic [2:0]                      cfg_line;
  logic [BANKS-1:0]                cfg_bank_enable;
  logic [PC_W-1:0]                 cfg_pred_index;
  logic [BANKS-1:0]                status_bank_idle;
  logic [BANKS-1:0]                status_bank_enabled;
  logic [PRED_W-1:0]               status_pred_value;
  logic [PC_W-1:0]                 status_pred_index;

  // BIST
  logic                            tap_bist_run;
  logic                            bist_block;
  logic                            bist_active;
  logic [1:0]                      bist_op;
  logic [7:0]                      bist_addr;
  logic                            bist_data;
  logic                            bist_clear;
  logic                            bist_done;
  logic [63:0]                     bist_fail;
  logic [511:0]                    bist_fail_addr;
  logic                            units_idle;
  logic                            system_idle;

  // Skid buffers
  logic [1:0]                      port_req_valid;
  logic [1:0]                      port_req_ready;
  logic [1:0][REQ_W-1:0]           port_req_data;
  logic [1:0]                      head_valid;
  logic [1:0]                      head_pop;
  logic [1:0][REQ_W-1:0]           head_data;
  logic [1:0][ADDR_W-1:0]          head_addr;
  logic [1:0][PC_W-1:0]            head_pc;
  logic [1:0][ID_W-1:0]            head_id;
  logic [1:0][OP_W-1:0]            head_op;
  logic [1:0][DATA_W-1:0]          head_data_word;
  logic [1:0][BE_W-1:0]            head_be;
  logic [1:0]                      skid_empty;

  // Predictor
  logic [1:0][PC_W-1:0]            lookup_pc;
  logic [1:0][PRED_W-1:0]          lookup_value;
  logic                            update_valid;
  logic [PC_W-1:0]                 update_pc;
  logic                            update_increment;
  logic                            update_decrement;

  // Bank requests
  logic [BANKS-1:0]                bank_req_valid;
  logic [BANKS-1:0]                bank_req_port;
  logic [BANKS-1:0][LINE_W-1:0]    bank_req_line;
  logic [BANKS-1:0][SECTOR_W-1:0]  bank_req_sector;
  logic [BANKS-1:0][PC_W-1:0]      bank_req_pc;
  logic [BANKS-1:0][ID_W-1:0]      bank_req_id;
  logic [BANKS-1:0][OP_W-1:0]      bank_req_op;
  logic [BANKS-1:0][DATA_W-1:0]    bank_req_data;
  logic [BANKS-1:0][BE_W-1:0]      bank_req_be;
  logic [BANKS-1:0]                bank_req_whole;
  logic [BANKS-1:0]                bank_req_err;
  logic [BANKS-1:0]                bank_req_credit;

  // Bank responses
  logic [BANKS-1:0]                bank_rsp_valid;
  logic [BANKS-1:0]                bank_rsp_port;
  logic [BANKS-1:0][ID_W-1:0]      bank_rsp_id;
  logic [BANKS-1:0][OP_W-1:0]      bank_rsp_op;
  logic [BANKS-1:0]                bank_rsp_err;
  logic [BANKS-1:0][DATA_W-1:0]    bank_rsp_data;
  logic [BANKS-1:0]                bank_rsp_ready;
  logic [1:0]                      rsp_valid;
  logic [1:0][ID_W-1:0]            rsp_id;
  logic [1:0][OP_W-1:0]            rsp_op;
  logic [1:0]                      rsp_err;
  logic [1:0][DATA_W-1:0]          rsp_data;

  // Bank misses
  logic [BANKS-1:0]                bank_miss_valid;
  logic [BANKS-1:0]                bank_miss_write;
  logic [BANKS-1:0][LINE_W-1:0]    bank_miss_line;
  logic [BANKS-1:0][SECTORS-1:0]   bank_miss_sectors;
  logic [BANKS-1:0][DATA_W-1:0]    bank_miss_data;
  logic [BANKS-1:0][BE_W-1:0]      bank_miss_be;
  logic [BANKS-1:0][SLOT_W-1:0]    bank_miss_slot;
  logic [BANKS-1:0]                bank_miss_ready;

  // Miss bus segments, numbered from the west end
  logic [BANKS:0]                  seg_valid;
  logic [BANKS:0]                  seg_write;
  logic [BANKS:0][L2_ADDR_W-1:0]   seg_addr;
  logic [BANKS:0][SECTORS-1:0]     seg_sectors;
  logic [BANKS:0][DATA_W-1:0]      seg_data;
  logic [BANKS:0][BE_W-1:0]        seg_be;
  logic [BANKS:0][L2_TAG_W-1:0]    seg_tag;
  logic [BANKS-1:0]                stop_token;
  logic [BANKS-1:0]                stop_idle;
  logic                            miss_stall;
  logic                            miss_head_idle;

  // Wait flags run west, and the first stop's flag has no reader
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS:0]                  stop_wait;
  /* verilator lint_on UNUSEDSIGNAL */

  // Fills
  logic [BANKS-1:0]                bank_fill_valid;
  logic [SLOT_W-1:0]               fill_slot;
  logic [SECTOR_W-1:0]             fill_sector;
  logic [DATA_W-1:0]               fill_data;
  logic [BANKS-1:0]                bank_fill_credit;
  logic                            fill_idle;

  // Eviction records
  logic [BANKS-1:0]                bank_evict_valid;
  logic [BANKS-1:0][PC_W-1:0]      bank_evict_pc;
  logic [BANKS-1:0][SECTORS-1:0]   bank_evict_mask;
  logic [BANKS-1:0]                bank_evict_credit;
  logic                            evict_idle;

  // Bank state
  logic [BANKS-1:0]                bank_idle;
  logic [BANKS-1:0]                bank_clearing;
  logic                            req_idle;
  logic                            rsp_idle;

  // Scan chains are stitched after placement, so bank chain outputs stay open here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0][7:0]           bank_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // ===========================================================================
  // Resets and test access
  // ===========================================================================

  whelk_rst_sync u_core_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // Drives only the l2_link_up gate
  whelk_rst_sync u_link_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (link_rst_n)
  );

  whelk_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tap_tms),
    .tdi            (tap_tdi),
    .tdo            (tap_tdo),
    .test_mode      (test_mode),
    .bist_run       (tap_bist_run),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  assign scan_out = '0;

  // Shift only in test mode, so a stray scan_en never stops the macros
  assign scan_enable = scan_en && test_mode;

  // ===========================================================================
  // Fabric slave and configuration crossing
  // ===========================================================================

  whelk_fabric u_fabric (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .cfg_valid           (cfg_valid),
    .cfg_dense           (cfg_dense),
    .cfg_sparse          (cfg_sparse),
    .cfg_line            (cfg_line),
    .cfg_bank_enable     (cfg_bank_enable),
    .cfg_pred_index      (cfg_pred_index),
    .status_bank_idle    (status_bank_idle),
    .status_bank_enabled (status_bank_enabled),
    .status_link_up      (link_up),
    .status_pred_value   (status_pred_value),
    .status_pred_index   (status_pred_index)
  );

  // ===========================================================================
  // Core control and BIST
  // ===========================================================================

  whelk_core_ctrl u_core_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .link_rst_n          (link_rst_n),
    .cfg_valid           (cfg_valid),
    .cfg_dense           (cfg_dense),
    .cfg_sparse          (cfg_sparse),
    .cfg_line            (cfg_line),
    .cfg_bank_enable     (cfg_bank_enable),
    .cfg_pred_index      (cfg_pred_index),
    .bank_clearing       (bank_clearing),
    .bank_idle           (bank_idle),
    .bank_enable         (bank_enable),
    .bist_block          (bist_block),
    .bist_active         (bist_active),
    .units_idle          (units_idle),
    .system_idle         (system_idle),
    .port_enable         (port_enable),
    .link_up             (link_up),
    .l2_link_up          (l2_link_up),
    .dense_threshold     (dense_threshold),
    .sparse_threshold    (sparse_threshold),
    .line_threshold      (line_threshold),
    .pred_index          (pred_index),
    .status_bank_idle    (status_bank_idle),
    .status_bank_enabled (status_bank_enabled)
  );

  assign units_idle = (skid_empty == 2'b11) & req_idle & rsp_idle & (stop_idle == '1)
                    & miss_head_idle & fill_idle & evict_idle;

  // The banks start their clear on the fall of bist_active, so the clear pulse is not used
  /* verilator lint_off PINCONNECTEMPTY */
  whelk_bist_ctrl u_bist_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .run            (tap_bist_run),
    .system_idle    (system_idle),
    .block_requests (bist_block),
    .bist_active    (bist_active),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bank_clear     (),
    .done           (bist_done),
    .running        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ===========================================================================
  // Request ports
  // ===========================================================================

  assign port_req_valid[0] = ls0_req_valid;
  assign port_req_valid[1] = ls1_req_valid;
  assign port_req_data[0]  = {ls0_req_addr, ls0_req_pc, ls0_req_id, ls0_req_op, ls0_req_data, ls0_req_be};
  assign port_req_data[1]  = {ls1_req_addr, ls1_req_pc, ls1_req_id, ls1_req_op, ls1_req_data, ls1_req_be};
  assign ls0_req_ready     = port_req_ready[0];
  assign ls1_req_ready     = port_req_ready[1];

  for (genvar port = 0; port < 2; port++) begin : g_port
    whelk_skid #(
      .WIDTH (REQ_W)
    ) u_skid (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .enable    (port_enable),
      .in_valid  (port_req_valid[port]),
      .in_ready  (port_req_ready[port]),
      .in_data   (port_req_data[port]),
      .out_valid (head_valid[port]),
      .out_ready (head_pop[port]),
      .out_data  (head_data[port]),
      .empty     (skid_empty[port])
    );

    assign {head_addr[port], head_pc[port], head_id[port], head_op[port], head_data_word[port], head_be[port]} = head_data[port];
  end

  // ===========================================================================
  // Request crossbar and predictor
  // ===========================================================================

  whelk_req_xbar u_req_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .head_valid     (head_valid),
    .head_addr      (head_addr),
    .head_pc        (head_pc),
    .head_id        (head_id),
    .head_op        (head_op),
    .head_data      (head_data_word),
    .head_be        (head_be),
    .head_pop       (head_pop),
    .lookup_pc      (lookup_pc),
    .lookup_value   (lookup_value),
    .line_threshold (line_threshold),
    .bank_credit    (bank_req_credit),
    .bank_valid     (bank_req_valid),
    .bank_port      (bank_req_port),
    .bank_line      (bank_req_line),
    .bank_sector    (bank_req_sector),
    .bank_pc        (bank_req_pc),
    .bank_id        (bank_req_id),
    .bank_op        (bank_req_op),
    .bank_data      (bank_req_data),
    .bank_be        (bank_req_be),
    .bank_whole     (bank_req_whole),
    .bank_err       (bank_req_err),
    .idle           (req_idle)
  );

  whelk_predictor u_predictor (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .lookup_pc          (lookup_pc),
    .lookup_value       (lookup_value),
    .update_valid       (update_valid),
    .update_pc          (update_pc),
    .update_increment   (update_increment),
    .update_decrement   (update_decrement),
    .status_index       (pred_index),
    .status_value       (status_pred_value),
    .status_value_index (status_pred_index)
  );

  whelk_evict_arb u_evict_arb (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .evict_valid      (bank_evict_valid),
    .evict_pc         (bank_evict_pc),
    .evict_mask       (bank_evict_mask),
    .evict_credit     (bank_evict_credit),
    .dense_threshold  (dense_threshold),
    .sparse_threshold (sparse_threshold),
    .update_valid     (update_valid),
    .update_pc        (update_pc),
    .update_increment (update_increment),
    .update_decrement (update_decrement),
    .idle             (evict_idle)
  );

  // ===========================================================================
  // Response crossbar
  // ===========================================================================

  whelk_rsp_xbar u_rsp_xbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bank_valid (bank_rsp_valid),
    .bank_port  (bank_rsp_port),
    .bank_id    (bank_rsp_id),
    .bank_op    (bank_rsp_op),
    .bank_err   (bank_rsp_err),
    .bank_data  (bank_rsp_data),
    .bank_ready (bank_rsp_ready),
    .rsp_valid  (rsp_valid),
    .rsp_id     (rsp_id),
    .rsp_op     (rsp_op),
    .rsp_err    (rsp_err),
    .rsp_data   (rsp_data),
    .idle       (rsp_idle)
  );

  assign ls0_rsp_valid = rsp_valid[0];
  assign ls0_rsp_id    = rsp_id[0];
  assign ls0_rsp_op    = rsp_op[0];
  assign ls0_rsp_err   = rsp_err[0];
  assign ls0_rsp_data  = rsp_data[0];
  assign ls1_rsp_valid = rsp_valid[1];
  assign ls1_rsp_id    = rsp_id[1];
  assign ls1_rsp_op    = rsp_op[1];
  assign ls1_rsp_err   = rsp_err[1];
  assign ls1_rsp_data  = rsp_data[1];

  // ===========================================================================
  // Miss bus
  // ===========================================================================

  // The west end of the bus carries no message
  assign seg_valid[0]   = 1'b0;
  assign seg_write[0]   = 1'b0;
  assign seg_addr[0]    = '0;
  assign seg_sectors[0] = '0;
  assign seg_data[0]    = '0;
  assign seg_be[0]      = '0;
  assign seg_tag[0]     = '0;
  assign stop_wait[BANKS] = 1'b0;

  for (genvar stop = 0; stop < BANKS; stop++) begin : g_stop
    localparam int BANK = STOP_BANK[stop];

    whelk_miss_stop #(
      .BANK        (BANK),
      .FIRST_TOKEN (stop == 0)
    ) u_stop (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .in_valid     (seg_valid[stop]),
      .in_write     (seg_write[stop]),
      .in_addr      (seg_addr[stop]),
      .in_sectors   (seg_sectors[stop]),
      .in_data      (seg_data[stop]),
      .in_be        (seg_be[stop]),
      .in_tag       (seg_tag[stop]),
      .out_valid    (seg_valid[stop+1]),
      .out_write    (seg_write[stop+1]),
      .out_addr     (seg_addr[stop+1]),
      .out_sectors  (seg_sectors[stop+1]),
      .out_data     (seg_data[stop+1]),
      .out_be       (seg_be[stop+1]),
      .out_tag      (seg_tag[stop+1]),
      .stall        (miss_stall),
      .token_in     (stop_token[(stop + BANKS - 1) % BANKS]),
      .token_out    (stop_token[stop]),
      .wait_east    (stop_wait[stop+1]),
      .wait_out     (stop_wait[stop]),
      .miss_valid   (bank_miss_valid[BANK]),
      .miss_write   (bank_miss_write[BANK]),
      .miss_line    (bank_miss_line[BANK]),
      .miss_sectors (bank_miss_sectors[BANK]),
      .miss_data    (bank_miss_data[BANK]),
      .miss_be      (bank_miss_be[BANK]),
      .miss_slot    (bank_miss_slot[BANK]),
      .miss_ready   (bank_miss_ready[BANK]),
      .idle         (stop_idle[stop])
    );
  end

  whelk_miss_head u_miss_head (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .link_up    (link_up),
    .in_valid   (seg_valid[BANKS]),
    .in_write   (seg_write[BANKS]),
    .in_addr    (seg_addr[BANKS]),
    .in_sectors (seg_sectors[BANKS]),
    .in_data    (seg_data[BANKS]),
    .in_be      (seg_be[BANKS]),
    .in_tag     (seg_tag[BANKS]),
    .stall      (miss_stall),
    .l2_valid   (l2_miss_valid),
    .l2_write   (l2_miss_write),
    .l2_addr    (l2_miss_addr),
    .l2_sectors (l2_miss_sectors),
    .l2_data    (l2_miss_data),
    .l2_be      (l2_miss_be),
    .l2_tag     (l2_miss_tag),
    .l2_credit  (l2_miss_credit),
    .idle       (miss_head_idle)
  );

  // ===========================================================================
  // Fill router
  // ===========================================================================

  whelk_fill_router u_fill_router (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .link_up     (link_up),
    .l2_valid    (l2_fill_valid),
    .l2_tag      (l2_fill_tag),
    .l2_sector   (l2_fill_sector),
    .l2_data     (l2_fill_data),
    .l2_credit   (l2_fill_credit),
    .fill_valid  (bank_fill_valid),
    .fill_slot   (fill_slot),
    .fill_sector (fill_sector),
    .fill_data   (fill_data),
    .fill_credit (bank_fill_credit),
    .idle        (fill_idle)
  );

  // ===========================================================================
  // Banks
  // ===========================================================================

  whelk_bank u_bank_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),

    .req_valid      (bank_req_valid[0]),
    .req_port       (bank_req_port[0]),
    .req_line       (bank_req_line[0]),
    .req_sector     (bank_req_sector[0]),
    .req_pc         (bank_req_pc[0]),
    .req_id         (bank_req_id[0]),
    .req_op         (bank_req_op[0]),
    .req_data       (bank_req_data[0]),
    .req_be         (bank_req_be[0]),
    .req_whole      (bank_req_whole[0]),
    .req_err        (bank_req_err[0]),
    .req_credit     (bank_req_credit[0]),

    .rsp_valid      (bank_rsp_valid[0]),
    .rsp_port       (bank_rsp_port[0]),
    .rsp_id         (bank_rsp_id[0]),
    .rsp_op         (bank_rsp_op[0]),
    .rsp_err        (bank_rsp_err[0]),
    .rsp_data       (bank_rsp_data[0]),
    .rsp_ready      (bank_rsp_ready[0]),

    .miss_valid     (bank_miss_valid[0]),
    .miss_write     (bank_miss_write[0]),
    .miss_line      (bank_miss_line[0]),
    .miss_sectors   (bank_miss_sectors[0]),
    .miss_data      (bank_miss_data[0]),
    .miss_be        (bank_miss_be[0]),
    .miss_slot      (bank_miss_slot[0]),
    .miss_ready     (bank_miss_ready[0]),

    .fill_valid     (bank_fill_valid[0]),
    .fill_slot      (fill_slot),
    .fill_sector    (fill_sector),
    .fill_data      (fill_data),
    .fill_credit    (bank_fill_credit[0]),

    .evict_valid    (bank_evict_valid[0]),
    .evict_pc       (bank_evict_pc[0]),
    .evict_mask     (bank_evict_mask[0]),
    .evict_credit   (bank_evict_credit[0]),

    .cfg_enable     (bank_enable[0]),
    .idle           (bank_idle[0]),
    .clearing       (bank_clearing[0]),

    .bist_active    (bist_active),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[0 +: 8]),
    .bist_fail_addr (bist_fail_addr[0 +: 64]),

    .scan_en        (scan_enable),
    .scan_in        (scan_in[0 +: 8]),
    .scan_out       (bank_scan_out[0])
  );

  whelk_bank u_bank_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),

    .req_valid      (bank_req_valid[1]),
    .req_port       (bank_req_port[1]),
    .req_line       (bank_req_line[1]),
    .req_sector     (bank_req_sector[1]),
    .req_pc         (bank_req_pc[1]),
    .req_id         (bank_req_id[1]),
    .req_op         (bank_req_op[1]),
    .req_data       (bank_req_data[1]),
    .req_be         (bank_req_be[1]),
    .req_whole      (bank_req_whole[1]),
    .req_err        (bank_req_err[1]),
    .req_credit     (bank_req_credit[1]),

    .rsp_valid      (bank_rsp_valid[1]),
    .rsp_port       (bank_rsp_port[1]),
    .rsp_id         (bank_rsp_id[1]),
    .rsp_op         (bank_rsp_op[1]),
    .rsp_err        (bank_rsp_err[1]),
    .rsp_data       (bank_rsp_data[1]),
    .rsp_ready      (bank_rsp_ready[1]),

    .miss_valid     (bank_miss_valid[1]),
    .miss_write     (bank_miss_write[1]),
    .miss_line      (bank_miss_line[1]),
    .miss_sectors   (bank_miss_sectors[1]),
    .miss_data      (bank_miss_data[1]),
    .miss_be        (bank_miss_be[1]),
    .miss_slot      (bank_miss_slot[1]),
    .miss_ready     (bank_miss_ready[1]),

    .fill_valid     (bank_fill_valid[1]),
    .fill_slot      (fill_slot),
    .fill_sector    (fill_sector),
    .fill_data      (fill_data),
    .fill_credit    (bank_fill_credit[1]),

    .evict_valid    (bank_evict_valid[1]),
    .evict_pc       (bank_evict_pc[1]),
    .evict_mask     (bank_evict_mask[1]),
    .evict_credit   (bank_evict_credit[1]),

    .cfg_enable     (bank_enable[1]),
    .idle           (bank_idle[1]),
    .clearing       (bank_clearing[1]),

    .bist_active    (bist_active),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[8 +: 8]),
    .bist_fail_addr (bist_fail_addr[64 +: 64]),

    .scan_en        (scan_enable),
    .scan_in        (scan_in[8 +: 8]),
    .scan_out       (bank_scan_out[1])
  );

  whelk_bank u_bank_2 (
    .clk            (clk),
    .rst_n          (core_rst_n),

    .req_valid      (bank_req_valid[2]),
    .req_port       (bank_req_port[2]),
    .req_line       (bank_req_line[2]),
    .req_sector     (bank_req_sector[2]),
    .req_pc         (bank_req_pc[2]),
    .req_id         (bank_req_id[2]),
    .req_op         (bank_req_op[2]),
    .req_data       (bank_req_data[2]),
    .req_be         (bank_req_be[2]),
    .req_whole      (bank_req_whole[2]),
    .req_err        (bank_req_err[2]),
    .req_credit     (bank_req_credit[2]),

    .rsp_valid      (bank_rsp_valid[2]),
    .rsp_port       (bank_rsp_port[2]),
    .rsp_id         (bank_rsp_id[2]),
    .rsp_op         (bank_rsp_op[2]),
    .rsp_err        (bank_rsp_err[2]),
    .rsp_data       (bank_rsp_data[2]),
    .rsp_ready      (bank_rsp_ready[2]),

    .miss_valid     (bank_miss_valid[2]),
    .miss_write     (bank_miss_write[2]),
    .miss_line      (bank_miss_line[2]),
    .miss_sectors   (bank_miss_sectors[2]),
    .miss_data      (bank_miss_data[2]),
    .miss_be        (bank_miss_be[2]),
    .miss_slot      (bank_miss_slot[2]),
    .miss_ready     (bank_miss_ready[2]),

    .fill_valid     (bank_fill_valid[2]),
    .fill_slot      (fill_slot),
    .fill_sector    (fill_sector),
    .fill_data      (fill_data),
    .fill_credit    (bank_fill_credit[2]),

    .evict_valid    (bank_evict_valid[2]),
    .evict_pc       (bank_evict_pc[2]),
    .evict_mask     (bank_evict_mask[2]),
    .evict_credit   (bank_evict_credit[2]),

    .cfg_enable     (bank_enable[2]),
    .idle           (bank_idle[2]),
    .clearing       (bank_clearing[2]),

    .bist_active    (bist_active),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[16 +: 8]),
    .bist_fail_addr (bist_fail_addr[128 +: 64]),

    .scan_en        (scan_enable),
    .scan_in        (scan_in[16 +: 8]),
    .scan_out       (bank_scan_out[2])
  );

  whelk_bank u_bank_3 (
    .clk            (clk),
    .rst_n          (core_rst_n),

    .req_valid      (bank_req_valid[3]),
    .req_port       (bank_req_port[3]),
    .req_line       (bank_req_line[3]),
    .req_sector     (bank_req_sector[3]),
    .req_pc         (bank_req_pc[3]),
    .req_id         (bank_req_id[3]),
    .req_op         (bank_req_op[3]),
    .req_data       (bank_req_data[3]),
    .req_be         (bank_req_be[3]),
    .req_whole      (bank_req_whole[3]),
    .req_err        (bank_req_err[3]),
    .req_credit     (bank_req_credit[3]),

    .rsp_valid      (bank_rsp_valid[3]),
    .rsp_port       (bank_rsp_port[3]),
    .rsp_id         (bank_rsp_id[3]),
    .rsp_op         (bank_rsp_op[3]),
    .rsp_err        (bank_rsp_err[3]),
    .rsp_data       (bank_rsp_data[3]),
    .rsp_ready      (bank_rsp_ready[3]),

    .miss_valid     (bank_miss_valid[3]),
    .miss_write     (bank_miss_write[3]),
    .miss_line      (bank_miss_line[3]),
    .miss_sectors   (bank_miss_sectors[3]),
    .miss_data      (bank_miss_data[3]),
    .miss_be        (bank_miss_be[3]),
    .miss_slot      (bank_miss_slot[3]),
    .miss_ready     (bank_miss_ready[3]),

    .fill_valid     (bank_fill_valid[3]),
    .fill_slot      (fill_slot),
    .fill_sector    (fill_sector),
    .fill_data      (fill_data),
    .fill_credit    (bank_fill_credit[3]),

    .evict_valid    (bank_evict_valid[3]),
    .evict_pc       (bank_evict_pc[3]),
    .evict_mask     (bank_evict_mask[3]),
    .evict_credit   (bank_evict_credit[3]),

    .cfg_enable     (bank_enable[3]),
    .idle           (bank_idle[3]),
    .clearing       (bank_clearing[3]),

    .bist_active    (bist_active),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[24 +: 8]),
    .bist_fail_addr (bist_fail_addr[192 +: 64]),

    .scan_en        (scan_enable),
    .scan_in        (scan_in[24 +: 8]),
    .scan_out       (bank_scan_out[3])
  );

  whelk_bank u_bank_4 (
    .clk            (clk),
    .rst_n          (core_rst_n),

    .req_valid      (bank_req_valid[4]),
    .req_port       (bank_req_port[4]),
    .req_line       (bank_req_line[4]),
    .req_sector     (bank_req_sector[4]),
    .req_pc         (bank_req_pc[4]),
    .req_id         (bank_req_id[4]),
    .req_op         (bank_req_op[4]),
    .req_data       (bank_req_data[4]),
    .req_be         (bank_req_be[4]),
    .req_whole      (bank_req_whole[4]),
    .req_err        (bank_req_err[4]),
    .req_credit     (bank_req_credit[4]),

    .rsp_valid      (bank_rsp_valid[4]),
    .rsp_port       (bank_rsp_port[4]),
    .rsp_id         (bank_rsp_id[4]),
    .rsp_op         (bank_rsp_op[4]),
    .rsp_err        (bank_rsp_err[4]),
    .rsp_data       (bank_rsp_data[4]),
    .rsp_ready      (bank_rsp_ready[4]),

    .miss_valid     (bank_miss_valid[4]),
    .miss_write     (bank_miss_write[4]),
    .miss_line      (bank_miss_line[4]),
    .miss_sectors   (bank_miss_sectors[4]),
    .miss_data      (bank_miss_data[4]),
    .miss_be        (bank_miss_be[4]),
    .miss_slot      (bank_miss_slot[4]),
    .miss_ready     (bank_miss_ready[4]),

    .fill_valid     (bank_fill_valid[4]),
    .fill_slot      (fill_slot),
    .fill_sector    (fill_sector),
    .fill_data      (fill_data),
    .fill_credit    (bank_fill_credit[4]),

    .evict_valid    (bank_evict_valid[4]),
    .evict_pc       (bank_evict_pc[4]),
    .evict_mask     (bank_evict_mask[4]),
    .evict_credit   (bank_evict_credit[4]),

    .cfg_enable     (bank_enable[4]),
    .idle           (bank_idle[4]),
    .clearing       (bank_clearing[4]),

    .bist_active    (bist_active),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[32 +: 8]),
    .bist_fail_addr (bist_fail_addr[256 +: 64]),

    .scan_en        (scan_enable),
    .scan_in        (scan_in[32 +: 8]),
    .scan_out       (bank_scan_out[4])
  );

  whelk_bank u_bank_5 (
    .clk            (clk),
    .rst_n          (core_rst_n),

    .req_valid      (bank_req_valid[5]),
    .req_port       (bank_req_port[5]),
    .req_line       (bank_req_line[5]),
    .req_sector     (bank_req_sector[5]),
    .req_pc         (bank_req_pc[5]),
    .req_id         (bank_req_id[5]),
    .req_op         (bank_req_op[5]),
    .req_data       (bank_req_data[5]),
    .req_be         (bank_req_be[5]),
    .req_whole      (bank_req_whole[5]),
    .req_err        (bank_req_err[5]),
    .req_credit     (bank_req_credit[5]),

    .rsp_valid      (bank_rsp_valid[5]),
    .rsp_port       (bank_rsp_port[5]),
    .rsp_id         (bank_rsp_id[5]),
    .rsp_op         (bank_rsp_op[5]),
    .rsp_err        (bank_rsp_err[5]),
    .rsp_data       (bank_rsp_data[5]),
    .rsp_ready      (bank_rsp_ready[5]),

    .miss_valid     (bank_miss_valid[5]),
    .miss_write     (bank_miss_write[5]),
    .miss_line      (bank_miss_line[5]),
    .miss_sectors   (bank_miss_sectors[5]),
    .miss_data      (bank_miss_data[5]),
    .miss_be        (bank_miss_be[5]),
    .miss_slot      (bank_miss_slot[5]),
    .miss_ready     (bank_miss_ready[5]),

    .fill_valid     (bank_fill_valid[5]),
    .fill_slot      (fill_slot),
    .fill_sector    (fill_sector),
    .fill_data      (fill_data),
    .fill_credit    (bank_fill_credit[5]),

    .evict_valid    (bank_evict_valid[5]),
    .evict_pc       (bank_evict_pc[5]),
    .evict_mask     (bank_evict_mask[5]),
    .evict_credit   (bank_evict_credit[5]),

    .cfg_enable     (bank_enable[5]),
    .idle           (bank_idle[5]),
    .clearing       (bank_clearing[5]),

    .bist_active    (bist_active),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[40 +: 8]),
    .bist_fail_addr (bist_fail_addr[320 +: 64]),

    .scan_en        (scan_enable),
    .scan_in        (scan_in[40 +: 8]),
    .scan_out       (bank_scan_out[5])
  );

  whelk_bank u_bank_6 (
    .clk            (clk),
    .rst_n          (core_rst_n),

    .req_valid      (bank_req_valid[6]),
    .req_port       (bank_req_port[6]),
    .req_line       (bank_req_line[6]),
    .req_sector     (bank_req_sector[6]),
    .req_pc         (bank_req_pc[6]),
    .req_id         (bank_req_id[6]),
    .req_op         (bank_req_op[6]),
    .req_data       (bank_req_data[6]),
    .req_be         (bank_req_be[6]),
    .req_whole      (bank_req_whole[6]),
    .req_err        (bank_req_err[6]),
    .req_credit     (bank_req_credit[6]),

    .rsp_valid      (bank_rsp_valid[6]),
    .rsp_port       (bank_rsp_port[6]),
    .rsp_id         (bank_rsp_id[6]),
    .rsp_op         (bank_rsp_op[6]),
    .rsp_err        (bank_rsp_err[6]),
    .rsp_data       (bank_rsp_data[6]),
    .rsp_ready      (bank_rsp_ready[6]),

    .miss_valid     (bank_miss_valid[6]),
    .miss_write     (bank_miss_write[6]),
    .miss_line      (bank_miss_line[6]),
    .miss_sectors   (bank_miss_sectors[6]),
    .miss_data      (bank_miss_data[6]),
    .miss_be        (bank_miss_be[6]),
    .miss_slot      (bank_miss_slot[6]),
    .miss_ready     (bank_miss_ready[6]),

    .fill_valid     (bank_fill_valid[6]),
    .fill_slot      (fill_slot),
    .fill_sector    (fill_sector),
    .fill_data      (fill_data),
    .fill_credit    (bank_fill_credit[6]),

    .evict_valid    (bank_evict_valid[6]),
    .evict_pc       (bank_evict_pc[6]),
    .evict_mask     (bank_evict_mask[6]),
    .evict_credit   (bank_evict_credit[6]),

    .cfg_enable     (bank_enable[6]),
    .idle           (bank_idle[6]),
    .clearing       (bank_clearing[6]),

    .bist_active    (bist_active),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[48 +: 8]),
    .bist_fail_addr (bist_fail_addr[384 +: 64]),

    .scan_en        (scan_enable),
    .scan_in        (scan_in[48 +: 8]),
    .scan_out       (bank_scan_out[6])
  );

  whelk_bank u_bank_7 (
    .clk            (clk),
    .rst_n          (core_rst_n),

    .req_valid      (bank_req_valid[7]),
    .req_port       (bank_req_port[7]),
    .req_line       (bank_req_line[7]),
    .req_sector     (bank_req_sector[7]),
    .req_pc         (bank_req_pc[7]),
    .req_id         (bank_req_id[7]),
    .req_op         (bank_req_op[7]),
    .req_data       (bank_req_data[7]),
    .req_be         (bank_req_be[7]),
    .req_whole      (bank_req_whole[7]),
    .req_err        (bank_req_err[7]),
    .req_credit     (bank_req_credit[7]),

    .rsp_valid      (bank_rsp_valid[7]),
    .rsp_port       (bank_rsp_port[7]),
    .rsp_id         (bank_rsp_id[7]),
    .rsp_op         (bank_rsp_op[7]),
    .rsp_err        (bank_rsp_err[7]),
    .rsp_data       (bank_rsp_data[7]),
    .rsp_ready      (bank_rsp_ready[7]),

    .miss_valid     (bank_miss_valid[7]),
    .miss_write     (bank_miss_write[7]),
    .miss_line      (bank_miss_line[7]),
    .miss_sectors   (bank_miss_sectors[7]),
    .miss_data      (bank_miss_data[7]),
    .miss_be        (bank_miss_be[7]),
    .miss_slot      (bank_miss_slot[7]),
    .miss_ready     (bank_miss_ready[7]),

    .fill_valid     (bank_fill_valid[7]),
    .fill_slot      (fill_slot),
    .fill_sector    (fill_sector),
    .fill_data      (fill_data),
    .fill_credit    (bank_fill_credit[7]),

    .evict_valid    (bank_evict_valid[7]),
    .evict_pc       (bank_evict_pc[7]),
    .evict_mask     (bank_evict_mask[7]),
    .evict_credit   (bank_evict_credit[7]),

    .cfg_enable     (bank_enable[7]),
    .idle           (bank_idle[7]),
    .clearing       (bank_clearing[7]),

    .bist_active    (bist_active),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[56 +: 8]),
    .bist_fail_addr (bist_fail_addr[448 +: 64]),

    .scan_en        (scan_enable),
    .scan_in        (scan_in[56 +: 8]),
    .scan_out       (bank_scan_out[7])
  );

endmodule
