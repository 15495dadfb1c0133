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

  // Broadcast registers, one per port
  logic [1:0][LINE_W-1:0]          bus_line;
  logic [1:0][SECTOR_W-1:0]        bus_sector;
  logic [1:0][PC_W-1:0]            bus_pc;
  logic [1:0][ID_W-1:0]            bus_id;
  logic [1:0][OP_W-1:0]            bus_op;
  logic [1:0][DATA_W-1:0]          bus_data;
  logic [1:0][BE_W-1:0]            bus_be;
  logic [1:0][PRED_W-1:0]          bus_counter;
  logic [1:0]                      bus_whole;
  logic [1:0]                      bus_err;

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

  // The registers follow the heads every cycle, and the per-bank valid tells which
  // of them was taken
  for (genvar port = 0; port < 2; port++) begin : g_bus
    always_ff @(posedge clk) begin
      bus_line[port]    <= head_addr[port][ADDR_W-1:10];
      bus_sector[port]  <= head_addr[port][6:5];
      bus_pc[port]      <= head_pc[port];
      bus_id[port]      <= head_id[port];
      bus_op[port]      <= head_op[port];
      bus_data[port]    <= head_data[port];
      bus_be[port]      <= head_be[port];
      bus_counter[port] <= lookup_value[port];
      bus_err[port]     <= (head_addr[port][4:0] != 5'd0);
    end

    assign bus_whole[port] = (bus_counter[port] >= line_threshold);
  end

  // Per-bank port select at the bank edge
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_broadcast
    assign bank_line[bank]   = bus_line[bank_port[bank]];
    assign bank_sector[bank] = bus_sector[bank_port[bank]];
    assign bank_pc[bank]     = bus_pc[bank_port[bank]];
    assign bank_id[bank]     = bus_id[bank_port[bank]];
    assign bank_op[bank]     = bus_op[bank_port[bank]];
    assign bank_data[bank]   = bus_data[bank_port[bank]];
    assign bank_be[bank]     = bus_be[bank_port[bank]];
    assign bank_whole[bank]  = bus_whole[bank_port[bank]];
    assign bank_err[bank]    = bus_err[bank_port[bank]];
  end

  assign idle = ~|bank_valid & ~|head_valid;

endmodule
