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

  // Two entries, with entry 0 as the head driving the port. The write flags are
  // reset, so the port's write output is known before the first message.
  logic [MSG_W-1:0]         entry_0;
  logic [MSG_W-1:0]         entry_1;
  logic                     write_0;
  logic                     write_1;
  logic [MSG_W-1:0]         message;
  logic [1:0]               count;
  logic [1:0]               count_next;
  logic [MISS_CREDIT_W-1:0] credit;
  logic [MISS_CREDIT_W-1:0] credit_next;
  logic [MISS_CREDIT_W-1:0] credit_up;
  logic [MISS_CREDIT_W-1:0] credit_down;
  logic                     credit_left;
  logic                     send_q;
  logic                     stall_q;
  logic                     push;
  logic                     send;

  // The bus advances only while the stall is low, so a push needs no ready
  assign message = {in_addr, in_sectors, in_data, in_be, in_tag};
  assign push    = in_valid & ~stall_q;
  assign send    = send_q;

  always_comb begin
    count_next = count;
    if (push && !send) begin
      count_next = count + 2'd1;
    end
    else if (send && !push) begin
      count_next = count - 2'd1;
    end
  end

  // A full queue registers the stall, so it takes nothing next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count   <= 2'd0;
      stall_q <= 1'b0;
    end
    else begin
      count   <= count_next;
      stall_q <= (count_next == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      if (count == 2'd2) begin
        entry_0 <= entry_1;
      end
      else if (push) begin
        entry_0 <= message;
      end
    end
    else if (push && count == 2'd0) begin
      entry_0 <= message;
    end

    if (push && count_next == 2'd2) begin
      entry_1 <= message;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_0 <= 1'b0;
      write_1 <= 1'b0;
    end
    else begin
      if (send) begin
        if (count == 2'd2) begin
          write_0 <= write_1;
        end
        else if (push) begin
          write_0 <= in_write;
        end
      end
      else if (push && count == 2'd0) begin
        write_0 <= in_write;
      end

      if (push && count_next == 2'd2) begin
        write_1 <= in_write;
      end
    end
  end

  assign stall = stall_q;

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
      send_q <= (count_next != 2'd0) & credit_left;
    end
  end

  // The send is decided a cycle ahead, so valid leaves a register
  assign l2_valid = send_q;
  assign l2_write = write_0;
  assign {l2_addr, l2_sectors, l2_data, l2_be, l2_tag} = entry_0;

  assign idle = (count == 2'd0);

endmodule
