// ---------------------------------------------------------------------------
// whelk_bank_response_queue.sv  Response queue with slot reservation
// ---------------------------------------------------------------------------
module whelk_bank_response_queue
  import whelk_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  // Reservation
  input  logic              reserve,
  input  logic              release_tag,
  input  logic              release_cancel,
  output logic              slot_free,

  // Pipeline responses
  input  logic              push,
  input  logic              push_port,
  input  logic [ID_W-1:0]   push_id,
  input  logic [OP_W-1:0]   push_op,
  input  logic              push_err,
  input  logic [DATA_W-1:0] push_data,

  // Fill targets
  input  logic              send_valid,
  input  logic              send_port,
  input  logic [ID_W-1:0]   send_id,
  input  logic [DATA_W-1:0] send_data,
  output logic              send_ack,

  // Port
  output logic              rsp_valid,
  output logic              rsp_port,
  output logic [ID_W-1:0]   rsp_id,
  output logic [OP_W-1:0]   rsp_op,
  output logic              rsp_err,
  output logic [DATA_W-1:0] rsp_data,
  input  logic              rsp_ready,

  output logic              empty
);

  localparam int WIDTH = 1 + ID_W + OP_W + 1 + DATA_W;

  logic [3:0]       count;
  logic [3:0]       reserved_q;
  logic [WIDTH-1:0] out_data;

  // Reservation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= 4'd0;
    end else begin
      reserved_q <= reserved_q + {3'd0, reserve} - {3'd0, release_tag} - {3'd0, release_cancel} - {3'd0, push};
    end
  end

  assign slot_free = (count + reserved_q) < 4'(DEPTH);

  // Queue
  whelk_bank_queue #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  ({push_port, push_id, push_op, push_err, push_data}),
    .side_valid (send_valid),
    .side_data  ({send_port, send_id, OP_LOAD, 1'b0, send_data}),
    .side_ack   (send_ack),
    .out_valid  (rsp_valid),
    .out_data   (out_data),
    .out_ready  (rsp_ready),
    .count      (count)
  );

  assign {rsp_port, rsp_id, rsp_op, rsp_err, rsp_data} = out_data;

  assign empty = !rsp_valid && (count == 4'd0);

endmodule
