// ---------------------------------------------------------------------------
// whelk_skid.sv  Two-entry request skid buffer, registered ready
// ---------------------------------------------------------------------------
module whelk_skid #(
  parameter int WIDTH = 350
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             empty
);

  // A pop moves only the read pointer, so the far end's grant reaches few flops
  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;
  logic             ready_q;

  assign push = in_valid & ready_q;
  assign pop  = out_ready & (count != 2'd0);

  // Occupancy
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end
    else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      ready_q       <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end
    else begin
      count   <= count_next;
      ready_q <= enable & (count_next != 2'd2);
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // The free entry is written whenever ready is high, so the port's valid does not
  // drive the enables of the whole word
  always_ff @(posedge clk) begin
    if (ready_q) begin
      entry[write_pointer] <= in_data;
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = (count != 2'd0);
  assign out_data  = entry[read_pointer];
  assign empty     = (count == 2'd0);

endmodule
