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

  logic             stored;
  logic [DEPTH-1:0] used_q;
  logic [DEPTH-1:0] used_up;
  logic [DEPTH-1:0] used_down;
  logic [DEPTH-1:0] used_down_two;
  logic [DEPTH-1:0] used_keep;
  logic [DEPTH-1:0] used_pop;
  logic             pop;
  logic [WIDTH-1:0] out_data;

  // Reservation
  // used_q counts the stored entries and the reserved slots together, as a
  // thermometer code (bit k set when more than k are in use). A reservation
  // turns into a stored entry at the push, which leaves it unchanged. Both
  // next values are shifts, so rsp_ready, which arrives late in the
  // cycle, only selects between them.
  assign used_up       = {used_q[DEPTH-2:0], 1'b1};
  assign used_down     = {1'b0, used_q[DEPTH-1:1]};
  assign used_down_two = {2'b00, used_q[DEPTH-1:2]};

  always_comb begin
    case ({reserve, release_tag, release_cancel})
      3'b100:  used_keep = used_up;
      3'b000:  used_keep = used_q;
      3'b110:  used_keep = used_q;
      3'b101:  used_keep = used_q;
      3'b011:  used_keep = used_down_two;
      default: used_keep = used_down;
    endcase
  end

  assign used_pop = {1'b0, used_keep[DEPTH-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
    end else begin
      used_q <= pop ? used_pop : used_keep;
    end
  end

  assign slot_free = !used_q[DEPTH-1];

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
    .pop        (pop),
    .stored     (stored)
  );

  assign {rsp_port, rsp_id, rsp_op, rsp_err, rsp_data} = out_data;

  assign empty = !rsp_valid && !stored;

endmodule
