// ---------------------------------------------------------------------------
// whelk_rsp_merge.sv  Round-robin response merge with output buffer
// ---------------------------------------------------------------------------
module whelk_rsp_merge #(
  parameter int INPUTS = 4,
  parameter int WIDTH  = 271,
  parameter bit STALLS = 1'b1
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [INPUTS-1:0]             in_valid,
  output logic [INPUTS-1:0]             in_ready,
  input  logic [INPUTS-1:0][WIDTH-1:0]  in_data,

  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [WIDTH-1:0]              out_data
);

  // An output that never stalls needs one slot, and its space never drops
  localparam int DEPTH   = STALLS ? 2 : 1;
  localparam int INDEX_W = (INPUTS > 1) ? $clog2(INPUTS) : 1;
  localparam int SLOT_W  = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [INDEX_W-1:0]          pointer;
  logic [INDEX_W-1:0]          winner;
  logic                        found;
  logic                        take;
  logic                        pop;
  logic [WIDTH-1:0]            winner_data;
  logic [DEPTH-1:0][WIDTH-1:0] slot;
  logic [SLOT_W-1:0]           write_slot;
  logic [SLOT_W-1:0]           read_slot;
  logic [COUNT_W-1:0]          count;
  logic [COUNT_W-1:0]          count_next;
  logic                        space;

  // Round-robin pick, starting at the pointer. Each input is granted when no
  // input ahead of it in the round is valid, so the late valids pass only an
  // AND-OR level and the pointer selects a mask of flops.
  logic [INPUTS-1:0]              grant;
  logic [INPUTS-1:0][INPUTS-1:0]  ahead;

  always_comb begin
    for (int index = 0; index < INPUTS; index++) begin
      ahead[index] = '0;
      for (int other = 0; other < INPUTS; other++) begin
        if (((other - int'(pointer) + INPUTS) % INPUTS) < ((index - int'(pointer) + INPUTS) % INPUTS)) begin
          ahead[index][other] = 1'b1;
        end
      end
    end
  end

  for (genvar index = 0; index < INPUTS; index++) begin : g_grant
    assign grant[index] = in_valid[index] & ~|(in_valid & ahead[index]);
  end

  assign found = |in_valid;

  always_comb begin
    winner = '0;
    for (int index = 0; index < INPUTS; index++) begin
      if (grant[index]) begin
        winner = INDEX_W'(index);
      end
    end
  end

  // The ready seen by the inputs is the registered space of the buffer, so
  // nothing downstream reaches back through the pick.
  assign take = found & space;
  assign pop  = out_valid & out_ready;

  assign in_ready = grant & {INPUTS{space}};

  assign winner_data = in_data[winner];

  // Buffer occupancy
  always_comb begin
    count_next = count;
    if (take && !pop) begin
      count_next = count + 1'b1;
    end
    else if (pop && !take) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer    <= '0;
      count      <= '0;
      space      <= 1'b1;
      write_slot <= '0;
      read_slot  <= '0;
    end
    else begin
      count <= count_next;
      space <= ~STALLS | (count_next != COUNT_W'(DEPTH));
      if (take) begin
        pointer    <= INDEX_W'((int'(winner) + 1) % INPUTS);
        write_slot <= (int'(write_slot) == DEPTH - 1) ? '0 : write_slot + 1'b1;
      end
      if (pop) begin
        read_slot <= (int'(read_slot) == DEPTH - 1) ? '0 : read_slot + 1'b1;
      end
    end
  end

  // The slot under the write pointer is free whenever there is space, so its
  // enable does not wait for the pick.
  for (genvar index = 0; index < DEPTH; index++) begin : g_slot
    always_ff @(posedge clk) begin
      if (space && int'(write_slot) == index) begin
        slot[index] <= winner_data;
      end
    end
  end

  assign out_valid = (count != '0);
  assign out_data  = slot[read_slot];

endmodule
