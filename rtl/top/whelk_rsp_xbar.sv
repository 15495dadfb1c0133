// ---------------------------------------------------------------------------
// whelk_rsp_xbar.sv  Response crossbar from eight banks to two ports
// ---------------------------------------------------------------------------
module whelk_rsp_xbar
  import whelk_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Banks
  input  logic [BANKS-1:0]              bank_valid,
  input  logic [BANKS-1:0]              bank_port,
  input  logic [BANKS-1:0][ID_W-1:0]    bank_id,
  input  logic [BANKS-1:0][OP_W-1:0]    bank_op,
  input  logic [BANKS-1:0]              bank_err,
  input  logic [BANKS-1:0][DATA_W-1:0]  bank_data,
  output logic [BANKS-1:0]              bank_ready,

  // Ports
  output logic [1:0]                    rsp_valid,
  output logic [1:0][ID_W-1:0]          rsp_id,
  output logic [1:0][OP_W-1:0]          rsp_op,
  output logic [1:0]                    rsp_err,
  output logic [1:0][DATA_W-1:0]        rsp_data,

  output logic                          idle
);

  localparam int RSP_W   = ID_W + OP_W + 1 + DATA_W;
  localparam int GROUP_N = 4;

  // Merge groups of the west and east halves of the spine
  localparam int GROUP_BANK [2][GROUP_N] = '{'{0, 1, 4, 5}, '{2, 3, 6, 7}};

  logic [BANKS-1:0][RSP_W-1:0] bank_payload;
  logic [BANKS-1:0]            held_valid;
  logic [BANKS-1:0]            held_port;
  logic [BANKS-1:0][RSP_W-1:0] held_data;
  logic [BANKS-1:0]            input_valid;
  logic [BANKS-1:0]            input_port;
  logic [BANKS-1:0][RSP_W-1:0] input_data;
  logic [BANKS-1:0]            input_taken;
  logic [1:0][BANKS-1:0]       port_ready;
  logic [1:0][1:0]             half_valid;
  logic [1:0][1:0]             half_ready;
  logic [1:0][1:0][RSP_W-1:0]  half_data;
  logic [1:0]                  spine_valid;
  logic [1:0][RSP_W-1:0]       spine_data;
  logic [1:0]                  port_valid;
  logic [1:0][RSP_W-1:0]       port_data;

  // Bank inputs
  // Each bank's response passes its merge at once or waits in a one-entry
  // skid register. rsp_ready is that register's empty flag, so no bank output
  // reaches back into a bank through the merges in one cycle.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_payload[bank] = {bank_id[bank], bank_op[bank], bank_err[bank], bank_data[bank]};
    assign bank_ready[bank]   = ~held_valid[bank];

    assign input_valid[bank] = held_valid[bank] | bank_valid[bank];
    assign input_port[bank]  = held_valid[bank] ? held_port[bank] : bank_port[bank];
    assign input_data[bank]  = held_valid[bank] ? held_data[bank] : bank_payload[bank];
    assign input_taken[bank] = input_port[bank] ? port_ready[1][bank] : port_ready[0][bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[bank] <= 1'b0;
      end
      else begin
        held_valid[bank] <= input_valid[bank] & ~input_taken[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (!held_valid[bank]) begin
        held_port[bank] <= bank_port[bank];
        held_data[bank] <= bank_payload[bank];
      end
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_port

    // Merge 1, four banks per half
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [GROUP_N-1:0]            merge_valid;
      logic [GROUP_N-1:0]            merge_ready;
      logic [GROUP_N-1:0][RSP_W-1:0] merge_data;

      for (genvar member = 0; member < GROUP_N; member++) begin : g_member
        assign merge_valid[member] = input_valid[GROUP_BANK[half][member]] & (input_port[GROUP_BANK[half][member]] == 1'(port));
        assign merge_data[member]  = input_data[GROUP_BANK[half][member]];
        assign port_ready[port][GROUP_BANK[half][member]] = merge_ready[member];
      end

      whelk_rsp_merge #(
        .INPUTS (GROUP_N),
        .WIDTH  (RSP_W)
      ) u_merge_half (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (merge_valid),
        .in_ready  (merge_ready),
        .in_data   (merge_data),
        .out_valid (half_valid[port][half]),
        .out_ready (half_ready[port][half]),
        .out_data  (half_data[port][half])
      );
    end

    // Merge 2 at the spine center, which the port register never stalls
    whelk_rsp_merge #(
      .INPUTS (2),
      .WIDTH  (RSP_W),
      .STALLS (1'b0)
    ) u_merge_spine (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (half_valid[port]),
      .in_ready  (half_ready[port]),
      .in_data   (half_data[port]),
      .out_valid (spine_valid[port]),
      .out_ready (1'b1),
      .out_data  (spine_data[port])
    );

    // Port output register, with zero data for stores and errors. The error flag is
    // qualified by valid, so it is known from reset on.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid[port]         <= 1'b0;
        port_data[port][DATA_W] <= 1'b0;
      end
      else begin
        port_valid[port]         <= spine_valid[port];
        port_data[port][DATA_W] <= spine_valid[port] & spine_data[port][DATA_W];
      end
    end

    always_ff @(posedge clk) begin
      port_data[port][RSP_W-1:DATA_W+1] <= spine_data[port][RSP_W-1:DATA_W+1];
      if (spine_data[port][DATA_W +: OP_W + 1] == {OP_LOAD, 1'b0}) begin
        port_data[port][DATA_W-1:0] <= spine_data[port][DATA_W-1:0];
      end
      else begin
        port_data[port][DATA_W-1:0] <= '0;
      end
    end

    assign rsp_valid[port] = port_valid[port];
    assign rsp_id[port]    = port_data[port][RSP_W-1 -: ID_W];
    assign rsp_op[port]    = port_data[port][DATA_W + 1 +: OP_W];
    assign rsp_err[port]   = port_data[port][DATA_W];
    assign rsp_data[port]  = port_data[port][DATA_W-1:0];
  end

  assign idle = ~|held_valid & ~|half_valid & ~|spine_valid & ~|port_valid;

endmodule
