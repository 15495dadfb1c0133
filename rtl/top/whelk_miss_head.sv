// ---------------------------------------------------------------------------
// whelk_miss_head.sv  Miss bus head, credit counter and L2 miss port
// ---------------------------------------------------------------------------
module whelk_miss_head
  import whelk_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      link_up,

  // Last stop of the bus
  input  logic                      in_valid,
  input  logic                      in_write,
  input  logic [L2_ADDR_W-1:0]      in_addr,
  input  logic [SECTORS-1:0]        in_sectors,
  input  logic [DATA_W-1:0]         in_data,
  input  logic [BE_W-1:0]           in_be,
  input  logic [L2_TAG_W-1:0]       in_tag,
  output logic                      stall,

  // L2 miss port
  output logic                      l2_valid,
  output logic                      l2_write,
  output logic [L2_ADDR_W-1:0]      l2_addr,
  output logic [SECTORS-1:0]        l2_sectors,
  output logic [DATA_W-1:0]         l2_data,
  output logic [BE_W-1:0]           l2_be,
  output logic [L2_TAG_W-1:0]       l2_tag,
  input  logic                      l2_credit,

  output logic                      idle
);

  localparam int MSG_W = L2_ADDR_W + SECTORS + DATA_W + BE_W + L2_TAG_W;

  // The stall reaches the stops two cycles after the head registers it (a
  // register at the spine centre, then one in each stop), and in those two
  // cycles up to two more messages arrive. The FIFO is therefore the two
  // entries that the registered stall needs plus two, 2 + 2 = 4, and the
  // stall is still raised when two entries are taken.
  localparam int DEPTH       = 4;
  localparam int COUNT_W     = $clog2(DEPTH + 1);
  localparam int STALL_LEVEL = 2;

  // Entry 0 is the head driving the port. The write flags are reset, so the
  // port's write output is known before the first message.
  logic [DEPTH-1:0][MSG_W-1:0] entry;
  logic [DEPTH-1:0]            write;
  logic [MSG_W-1:0]            message;
  logic [COUNT_W-1:0]          count;
  logic [COUNT_W-1:0]          count_next;
  logic [MISS_CREDIT_W-1:0]    credit;
  logic [MISS_CREDIT_W-1:0]    credit_next;
  logic [MISS_CREDIT_W-1:0]    credit_up;
  logic [MISS_CREDIT_W-1:0]    credit_down;
  logic                        credit_left;
  logic                        send_q;
  logic                        stall_q;
  logic                        stall_spine;
  logic                        stall_seen;
  logic                        push;
  logic                        send;

  // The head takes the last stop's message in exactly the cycles in which the
  // stops see no stall, so it follows the same two-cycle-late copy.
  assign message = {in_addr, in_sectors, in_data, in_be, in_tag};
  assign push    = in_valid & ~stall_seen;
  assign send    = send_q;

  always_comb begin
    count_next = count;
    if (push && !send) begin
      count_next = count + 1'b1;
    end
    else if (send && !push) begin
      count_next = count - 1'b1;
    end
  end

  // Stall request, centre copy and the head's own copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      stall_q     <= 1'b0;
      stall_spine <= 1'b0;
      stall_seen  <= 1'b0;
    end
    else begin
      count       <= count_next;
      stall_q     <= (count_next >= COUNT_W'(STALL_LEVEL));
      stall_spine <= stall_q;
      stall_seen  <= stall_spine;
    end
  end

  // Shift queue: a send moves every entry one place toward the head, and a
  // push writes the first free place after the move.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic load_here;
    logic shift_in;

    assign load_here = push && (send ? (int'(count) == index + 1) : (int'(count) == index));

    if (index < DEPTH - 1) begin : g_shift
      assign shift_in = send && (int'(count) > index + 1);
    end
    else begin : g_last
      assign shift_in = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (load_here) begin
        entry[index] <= message;
      end
      else if (shift_in) begin
        entry[index] <= entry[(index + 1) % DEPTH];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write[index] <= 1'b0;
      end
      else if (load_here) begin
        write[index] <= in_write;
      end
      else if (shift_in) begin
        write[index] <= write[(index + 1) % DEPTH];
      end
    end
  end

  assign stall = stall_spine;

  // Miss credits, none taken while the link is down
  // Both neighbours of the count come from flops, so the late returned credit only selects
  assign credit_up   = credit + 1'b1;
  assign credit_down = credit - 1'b1;

  always_comb begin
    case ({l2_credit, send})
      2'b10:   credit_next = credit_up;
      2'b01:   credit_next = credit_down;
      default: credit_next = credit;
    endcase
  end

  // Credit left after this cycle, with the returned credit only at the last gate
  assign credit_left = l2_credit | (credit[MISS_CREDIT_W-1:1] != '0) | (credit[0] & ~send);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      credit <= '0;
      send_q <= 1'b0;
    end
    else begin
      credit <= credit_next;
      send_q <= (count_next != '0) & credit_left;
    end
  end

  // The send is decided a cycle ahead, so valid leaves a register
  assign l2_valid = send_q;
  assign l2_write = write[0];
  assign {l2_addr, l2_sectors, l2_data, l2_be, l2_tag} = entry[0];

  assign idle = (count == '0);

endmodule
