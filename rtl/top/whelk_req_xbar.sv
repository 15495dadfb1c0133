// ---------------------------------------------------------------------------
// whelk_req_xbar.sv  Request crossbar and broadcast to the banks
// ---------------------------------------------------------------------------
module whelk_req_xbar
  import whelk_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Skid buffer heads
  input  logic [1:0]                      head_valid,
  input  logic [1:0][ADDR_W-1:0]          head_addr,
  input  logic [1:0][PC_W-1:0]            head_pc,
  input  logic [1:0][ID_W-1:0]            head_id,
  input  logic [1:0][OP_W-1:0]            head_op,
  input  logic [1:0][DATA_W-1:0]          head_data,
  input  logic [1:0][BE_W-1:0]            head_be,
  output logic [1:0]                      head_pop,

  // Predictor lookup
  output logic [1:0][PC_W-1:0]            lookup_pc,
  input  logic [1:0][PRED_W-1:0]          lookup_value,
  input  logic [2:0]                      line_threshold,

  // Banks
  input  logic [BANKS-1:0]                bank_credit,
  output logic [BANKS-1:0]                bank_valid,
  output logic [BANKS-1:0]                bank_port,
  output logic [BANKS-1:0][LINE_W-1:0]    bank_line,
  output logic [BANKS-1:0][SECTOR_W-1:0]  bank_sector,
  output logic [BANKS-1:0][PC_W-1:0]      bank_pc,
  output logic [BANKS-1:0][ID_W-1:0]      bank_id,
  output logic [BANKS-1:0][OP_W-1:0]      bank_op,
  output logic [BANKS-1:0][DATA_W-1:0]    bank_data,
  output logic [BANKS-1:0][BE_W-1:0]      bank_be,
  output logic [BANKS-1:0]                bank_whole,
  output logic [BANKS-1:0]                bank_err,

  output logic                            idle
);

  localparam int CREDIT_W = $clog2(BANK_INQ_DEPTH + 1);

  logic [1:0][BANK_W-1:0]          target;
  logic [1:0]                      available;
  logic                            conflict;
  logic                            priority_q;
  logic [1:0]                      grant;
  logic [BANKS-1:0][CREDIT_W-1:0]  credit;
  logic [BANKS-1:0][CREDIT_W-1:0]  credit_next;
  logic [BANKS-1:0]                credit_ready;
  logic [BANKS-1:0]                spent;

  // Broadcast registers, one copy per half of the spine and per port
  logic [1:0][1:0][LINE_W-1:0]     bus_line;
  logic [1:0][1:0][SECTOR_W-1:0]   bus_sector;
  logic [1:0][1:0][PC_W-1:0]       bus_pc;
  logic [1:0][1:0][ID_W-1:0]       bus_id;
  logic [1:0][1:0][OP_W-1:0]       bus_op;
  logic [1:0][1:0][DATA_W-1:0]     bus_data;
  logic [1:0][1:0][BE_W-1:0]       bus_be;
  logic [1:0][1:0]                 bus_whole;
  logic [1:0][1:0]                 bus_err;
  logic [1:0]                      head_whole;

  // Bank select and credit check
  for (genvar port = 0; port < 2; port++) begin : g_select
    assign target[port]    = head_addr[port][9:7];
    assign available[port] = head_valid[port] & credit_ready[target[port]];
    assign lookup_pc[port] = head_pc[port];
  end

  // On a conflict the port named by the priority bit wins
  assign conflict = available[0] & available[1] & (target[0] == target[1]);
  assign grant[0] = available[0] & (~conflict | ~priority_q);
  assign grant[1] = available[1] & (~conflict | priority_q);
  assign head_pop = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= 1'b0;
    end
    else if (conflict) begin
      priority_q <= ~priority_q;
    end
  end

  // Input credits per bank, with a registered flag for the grant
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
    assign spent[bank]       = (grant[0] & (target[0] == BANK_W'(bank))) | (grant[1] & (target[1] == BANK_W'(bank)));
    assign credit_next[bank] = credit[bank] + CREDIT_W'(bank_credit[bank]) - CREDIT_W'(spent[bank]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[bank]       <= CREDIT_W'(BANK_INQ_DEPTH);
        credit_ready[bank] <= 1'b1;
        bank_valid[bank]   <= 1'b0;
        bank_port[bank]    <= 1'b0;
      end
      else begin
        credit[bank]       <= credit_next[bank];
        credit_ready[bank] <= (credit_next[bank] != '0);
        bank_valid[bank]   <= spent[bank];
        if (spent[bank]) begin
          bank_port[bank] <= grant[1] & (target[1] == BANK_W'(bank));
        end
      end
    end
  end

  // The line decision is made before the register, so the bank pin sees a flop
  for (genvar port = 0; port < 2; port++) begin : g_whole
    assign head_whole[port] = (lookup_value[port] >= line_threshold);
  end

  // Each half of the spine has its own copy of the registers, placed near its
  // banks (banks 0, 1, 4 and 5 have addr[8] low). The copies follow the heads
  // every cycle, and the per-bank valid tells which heads were taken. They are
  // kept apart in synthesis, since merged copies would undo the split.
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar port = 0; port < 2; port++) begin : g_bus
      (* keep *) logic [LINE_W-1:0]   copy_line;
      (* keep *) logic [SECTOR_W-1:0] copy_sector;
      (* keep *) logic [PC_W-1:0]     copy_pc;
      (* keep *) logic [ID_W-1:0]     copy_id;
      (* keep *) logic [OP_W-1:0]     copy_op;
      (* keep *) logic [DATA_W-1:0]   copy_data;
      (* keep *) logic [BE_W-1:0]     copy_be;
      (* keep *) logic                copy_whole;
      (* keep *) logic                copy_err;

      always_ff @(posedge clk) begin
        copy_line   <= head_addr[port][ADDR_W-1:10];
        copy_sector <= head_addr[port][6:5];
        copy_pc     <= head_pc[port];
        copy_id     <= head_id[port];
        copy_op     <= head_op[port];
        copy_data   <= head_data[port];
        copy_be     <= head_be[port];
        copy_whole  <= head_whole[port];
        copy_err    <= (head_addr[port][4:0] != 5'd0);
      end

      assign bus_line[half][port]   = copy_line;
      assign bus_sector[half][port] = copy_sector;
      assign bus_pc[half][port]     = copy_pc;
      assign bus_id[half][port]     = copy_id;
      assign bus_op[half][port]     = copy_op;
      assign bus_data[half][port]   = copy_data;
      assign bus_be[half][port]     = copy_be;
      assign bus_whole[half][port]  = copy_whole;
      assign bus_err[half][port]    = copy_err;
    end
  end

  // Per-bank port select at the bank edge, from the copy of the bank's half
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_broadcast
    localparam int HALF = (bank >> 1) & 1;

    assign bank_line[bank]   = bus_line[HALF][bank_port[bank]];
    assign bank_sector[bank] = bus_sector[HALF][bank_port[bank]];
    assign bank_pc[bank]     = bus_pc[HALF][bank_port[bank]];
    assign bank_id[bank]     = bus_id[HALF][bank_port[bank]];
    assign bank_op[bank]     = bus_op[HALF][bank_port[bank]];
    assign bank_data[bank]   = bus_data[HALF][bank_port[bank]];
    assign bank_be[bank]     = bus_be[HALF][bank_port[bank]];
    assign bank_whole[bank]  = bus_whole[HALF][bank_port[bank]];
    assign bank_err[bank]    = bus_err[HALF][bank_port[bank]];
  end

  assign idle = ~|bank_valid & ~|head_valid;

endmodule
