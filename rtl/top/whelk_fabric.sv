// ---------------------------------------------------------------------------
// whelk_fabric.sv  Fabric register slave and clock crossings
// ---------------------------------------------------------------------------
module whelk_fabric
  import whelk_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        cfg_valid,
  output logic [2:0]  cfg_dense,
  output logic [2:0]  cfg_sparse,
  output logic [2:0]  cfg_line,
  output logic [7:0]  cfg_bank_enable,
  output logic [7:0]  cfg_pred_index,

  input  logic [7:0]  status_bank_idle,
  input  logic [7:0]  status_bank_enabled,
  input  logic        status_link_up,
  input  logic [2:0]  status_pred_value,
  input  logic [7:0]  status_pred_index
);

  localparam int CONFIG_W = 25;
  localparam int STATUS_W = 29;

  localparam logic [CONFIG_W-1:0] CONFIG_RESET = {8'h00, 8'hFF, LINE_RESET, SPARSE_RESET, DENSE_RESET};

  logic                fabric_clk;
  logic                fabric_rst_n;
  logic                bus_rst_n;

  logic [2:0]          dense;
  logic [2:0]          sparse;
  logic [2:0]          line;
  logic [7:0]          bank_enable;
  logic [7:0]          pred_index;
  logic                config_load;
  logic                config_done;
  logic [CONFIG_W-1:0] config_word;
  logic [CONFIG_W-1:0] core_config;

  logic [STATUS_W-1:0] core_status;
  logic [STATUS_W-1:0] fabric_status;
  logic                status_unused_load;
  logic                status_unused_done;
  logic                status_unused_valid;

  // ===========================================================================
  // Clock and resets
  // ===========================================================================

  // Fabric flops run from clk in test mode, so scan sees a single clock
  whelk_clk_mux u_clk_mux (
    .clk_func    (hclk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk         (fabric_clk)
  );

  whelk_rst_sync u_rst_sync (
    .clk       (fabric_clk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (fabric_rst_n)
  );

  // Address-phase flops see hresetn itself, held inactive in test mode
  assign bus_rst_n = hresetn | test_mode;

  // ===========================================================================
  // Register slave
  // ===========================================================================

  whelk_ahb_slave u_ahb_slave (
    .clk                 (fabric_clk),
    .bus_rst_n           (bus_rst_n),
    .rst_n               (fabric_rst_n),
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
    .dense               (dense),
    .sparse              (sparse),
    .line                (line),
    .bank_enable         (bank_enable),
    .pred_index          (pred_index),
    .config_load         (config_load),
    .config_done         (config_done),
    .status_bank_idle    (fabric_status[7:0]),
    .status_bank_enabled (fabric_status[15:8]),
    .status_link_up      (fabric_status[16]),
    .status_config_valid (fabric_status[17]),
    .status_pred_value   (fabric_status[20:18]),
    .status_pred_index   (fabric_status[28:21])
  );

  // ===========================================================================
  // Configuration to the core
  // ===========================================================================

  assign config_word = {pred_index, bank_enable, line, sparse, dense};

  whelk_cfg_cross #(
    .WIDTH       (CONFIG_W),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_cross (
    .src_clk   (fabric_clk),
    .src_rst_n (fabric_rst_n),
    .src_data  (config_word),
    .src_load  (config_load),
    .src_done  (config_done),
    .dst_clk   (clk),
    .dst_rst_n (core_rst_n),
    .dst_data  (core_config),
    .dst_valid (cfg_valid)
  );

  assign cfg_dense       = core_config[2:0];
  assign cfg_sparse      = core_config[5:3];
  assign cfg_line        = core_config[8:6];
  assign cfg_bank_enable = core_config[16:9];
  assign cfg_pred_index  = core_config[24:17];

  // ===========================================================================
  // Status to the fabric
  // ===========================================================================

  assign core_status = {status_pred_index,
                        status_pred_value,
                        cfg_valid,
                        status_link_up,
                        status_bank_enabled,
                        status_bank_idle};

  whelk_cfg_cross #(
    .WIDTH       (STATUS_W),
    .RESET_VALUE ('0)
  ) u_status_cross (
    .src_clk   (clk),
    .src_rst_n (core_rst_n),
    .src_data  (core_status),
    .src_load  (status_unused_load),
    .src_done  (status_unused_done),
    .dst_clk   (fabric_clk),
    .dst_rst_n (fabric_rst_n),
    .dst_data  (fabric_status),
    .dst_valid (status_unused_valid)
  );

endmodule
