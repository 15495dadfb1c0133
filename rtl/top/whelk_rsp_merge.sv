// ---------------------------------------------------------------------------
// whelk_rsp_merge.sv  Round-robin response merge with output register
// ---------------------------------------------------------------------------
module whelk_rsp_merge #(
  parameter int INPUTS = 4,
  parameter int WIDTH  = 271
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

  localparam int INDEX_W = (INPUTS > 1) ? $clog2(INPUTS) : 1;

  logic [INDEX_W-1:0] pointer;
  logic [INDEX_W-1:0] winner;
  logic               found;
  logic               accept;
  logic               take;
  logic [WIDTH-1:0]   winner_data;

  // Round-robin pick, starting at the pointer
  always_comb begin
    winner = pointer;
    found  = 1'b0;
    for (int offset = INPUTS - 1; offset >= 0; offset--) begin
      if (in_valid[(int'(pointer) + offset) % INPUTS]) begin
        winner = INDEX_W'((int'(pointer) + offset) % INPUTS);
        found  = 1'b1;
      end
    end
  end

  // A held output register stalls every input behind it
  assign accept = ~out_valid | out_ready;
  assign take   = found & accept;

  always_comb begin
    in_ready = '0;
    if (take) begin
      in_ready[winner] = 1'b1;
    end
  end

  assign winner_data = in_data[winner];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer   <= '0;
      out_valid <= 1'b0;
    end
    else begin
      if (accept) begin
        out_valid <= found;
      end
      if (take) begin
        pointer <= INDEX_W'((int'(winner) + 1) % INPUTS);
      end
    end
  end

  // Data loads whenever the register is free, so its enable does not wait for the pick
  always_ff @(posedge clk) begin
    if (accept) begin
      out_data <= winner_data;
    end
  end

endmodule
