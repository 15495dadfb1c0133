// ---------------------------------------------------------------------------
// whelk_miss_stop.sv  One bank's stop on the segmented miss bus
// ---------------------------------------------------------------------------
module whelk_miss_stop
  import whelk_pkg::*;
#(
  parameter int BANK        = 0,
  parameter bit FIRST_TOKEN = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Bus from the west
  input  logic                  in_valid,
  input  logic                  in_write,
  input  logic [L2_ADDR_W-1:0]  in_addr,
  input  logic [SECTORS-1:0]    in_sectors,
  input  logic [DATA_W-1:0]     in_data,
  input  logic [BE_W-1:0]       in_be,
  input  logic [L2_TAG_W-1:0]   in_tag,

  // Bus to the east
  output logic                  out_valid,
  output logic                  out_write,
  output logic [L2_ADDR_W-1:0]  out_addr,
  output logic [SECTORS-1:0]    out_sectors,
  output logic [DATA_W-1:0]     out_data,
  output logic [BE_W-1:0]       out_be,
  output logic [L2_TAG_W-1:0]   out_tag,

  // Flow control and fairness
  input  logic                  stall,
  input  logic                  token_in,
  output logic                  token_out,
  input  logic                  wait_east,
  output logic                  wait_out,

  // Bank
  input  logic                  miss_valid,
  input  logic                  miss_write,
  input  logic [LINE_W-1:0]     miss_line,
  input  logic [SECTORS-1:0]    miss_sectors,
  input  logic [DATA_W-1:0]     miss_data,
  input  logic [BE_W-1:0]       miss_be,
  input  logic [SLOT_W-1:0]     miss_slot,
  output logic                  miss_ready,

  output logic                  idle
);

  localparam logic [BANK_W-1:0] BANK_ID = BANK_W'(BANK);

  logic token_q;
  logic wait_q;
  logic wait_west_q;
  logic stall_q;
  logic open_slot;
  logic insert;

  // Local copy of the spine stall, so the wire from the centre ends at one flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end
    else begin
      stall_q <= stall;
    end
  end

  // A stop inserts into an empty slot unless a stop east of it is waiting
  assign open_slot  = ~stall_q & ~in_valid & ~wait_east;
  assign miss_ready = open_slot;
  assign insert     = miss_valid & open_slot;

  // Round-robin token and registered wait flag. The flag moves one stop west a
  // cycle, so a west stop may still insert for a few cycles after a stop east of
  // it starts to wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_q     <= FIRST_TOKEN;
      wait_q      <= 1'b0;
      wait_west_q <= 1'b0;
    end
    else begin
      token_q     <= token_in;
      wait_west_q <= wait_q | wait_east;
      if (insert) begin
        wait_q <= 1'b0;
      end
      else if (token_q && miss_valid) begin
        wait_q <= 1'b1;
      end
    end
  end

  assign token_out = token_q;
  assign wait_out  = wait_west_q;

  // Bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else if (!stall_q) begin
      out_valid <= in_valid | insert;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_q) begin
      if (insert) begin
        out_write   <= miss_write;
        out_addr    <= {miss_line, BANK_ID};
        out_sectors <= miss_sectors;
        out_data    <= miss_data;
        out_be      <= miss_be;
        out_tag     <= miss_write ? '0 : {BANK_ID, miss_slot};
      end
      else if (in_valid) begin
        out_write   <= in_write;
        out_addr    <= in_addr;
        out_sectors <= in_sectors;
        out_data    <= in_data;
        out_be      <= in_be;
        out_tag     <= in_tag;
      end
    end
  end

  assign idle = ~out_valid;

endmodule
