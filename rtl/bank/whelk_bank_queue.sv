// ---------------------------------------------------------------------------
// whelk_bank_queue.sv  Queue with a registered head and a side input
// ---------------------------------------------------------------------------
module whelk_bank_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  // Tail
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  // Side input, taken into the head in turn with the queue
  input  logic             side_valid,
  input  logic [WIDTH-1:0] side_data,
  output logic             side_ack,

  // Head
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,

  output logic             pop,
  output logic             stored
);

  localparam int PTR_W = (DEPTH <= 2) ? 1 : (DEPTH <= 4) ? 2 : 3;

  logic [WIDTH-1:0] store_q [DEPTH];
  logic [PTR_W-1:0] write_q;
  logic [PTR_W-1:0] read_q;
  logic [DEPTH-1:0] fill_q;
  logic             side_turn_q;

  logic             load;
  logic             queue_valid;
  logic [WIDTH-1:0] queue_data;
  logic             take_queue;
  logic             take_side;
  logic [DEPTH-1:0] fill_keep;
  logic [DEPTH-1:0] fill_pop;
  logic [PTR_W-1:0] read_next;

  // Head selection
  // The head register loads only when it is empty or being taken, so out_ready
  // only enables the load and the pop.
  assign load        = !out_valid || out_ready;
  assign queue_valid = fill_q[0] || push;
  assign queue_data  = fill_q[0] ? store_q[read_q] : push_data;
  assign take_queue  = queue_valid && !(side_valid && side_turn_q);
  assign take_side   = side_valid && !take_queue;
  assign pop         = take_queue && (!out_valid || out_ready);
  assign side_ack    = take_side && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      side_turn_q <= 1'b0;
    end else if (load) begin
      out_valid <= queue_valid || side_valid;
      if (queue_valid && side_valid) begin
        side_turn_q <= take_queue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= take_side ? side_data : queue_data;
    end
  end

  // Storage
  // An entry is written on every push, also when the head takes it at once.
  always_ff @(posedge clk) begin
    if (push) begin
      store_q[write_q] <= push_data;
    end
  end

  // Next fill level and pointer
  // The level is a thermometer code (bit k set when more than k entries are
  // stored), so both next levels are shifts and out_ready only selects.
  assign fill_keep = push ? {fill_q[DEPTH-2:0], 1'b1} : fill_q;
  assign fill_pop  = push ? fill_q : {1'b0, fill_q[DEPTH-1:1]};
  assign read_next = (read_q == PTR_W'(DEPTH - 1)) ? '0 : read_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q  <= '0;
      fill_q  <= '0;
    end else begin
      if (push) begin
        write_q <= (write_q == PTR_W'(DEPTH - 1)) ? '0 : write_q + 1'b1;
      end
      if (pop) begin
        read_q <= read_next;
      end
      fill_q <= pop ? fill_pop : fill_keep;
    end
  end

  assign stored = fill_q[0];

endmodule
