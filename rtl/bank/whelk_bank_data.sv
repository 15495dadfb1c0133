// ---------------------------------------------------------------------------
// whelk_bank_data.sv  Data macro pairs and store merge
// ---------------------------------------------------------------------------
module whelk_bank_data
  import whelk_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Memory BIST
  input  logic                bist_active,
  input  logic [1:0]          bist_op,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_clear,
  output logic [3:0]          bist_fail,
  output logic [31:0]         bist_fail_addr,

  // Access from the data stage registers
  input  logic                access,
  input  logic                write,
  input  logic                merge,
  input  logic [SET_W-1:0]    set,
  input  logic [SECTOR_W-1:0] sector,
  input  logic [1:0]          way,
  input  logic                fill_source,
  input  logic [DATA_W-1:0]   fill_data,
  input  logic [DATA_W-1:0]   store_data,
  input  logic [BE_W-1:0]     store_be,

  // Read data, one cycle after the access
  input  logic                read_pair,
  output logic [DATA_W-1:0]   read_data
);

  localparam int HALF_W = DATA_W / 2;

  logic [7:0]        macro_addr;
  logic              macro_we;
  logic [1:0]        pair_ce;
  logic [DATA_W-1:0] merged;
  logic [DATA_W-1:0] write_data;
  logic [HALF_W-1:0] read_half [4];

  // Pair select
  // A partial store merges in the cycle after its read, from the same
  // registers, which the issue gap keeps unchanged.
  assign macro_addr = {set, sector, way[0]};
  assign macro_we   = write || merge;
  assign pair_ce[0] = (access || merge) && !way[1];
  assign pair_ce[1] = (access || merge) && way[1];

  // Byte merge
  always_comb begin
    for (int byte_index = 0; byte_index < BE_W; byte_index++) begin
      merged[8*byte_index +: 8] = store_be[byte_index] ? store_data[8*byte_index +: 8] : read_data[8*byte_index +: 8];
    end
  end

  assign write_data = merge ? merged : (fill_source ? fill_data : store_data);

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    sram_256x128 u_sram (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .ce             (pair_ce[macro / 2]),
      .we             (macro_we),
      .addr           (macro_addr),
      .wd             (write_data[HALF_W*(macro % 2) +: HALF_W]),
      .rd             (read_half[macro]),
      .bist_active    (bist_active),
      .bist_op        (bist_op),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[macro]),
      .bist_fail_addr (bist_fail_addr[8*macro +: 8])
    );
  end

  assign read_data = read_pair ? {read_half[3], read_half[2]} : {read_half[1], read_half[0]};

endmodule
