// ---------------------------------------------------------------------------
// whelk_bank_miss_queue.sv  Miss message queue with slot reservation
// ---------------------------------------------------------------------------
module whelk_bank_miss_queue
  import whelk_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  // Reservation
  input  logic               reserve,
  input  logic               release_tag,
  input  logic               release_cancel,
  output logic               slot_free,

  // Messages from the data stage
  input  logic               push,
  input  logic               push_write,
  input  logic [LINE_W-1:0]  push_line,
  input  logic [SECTORS-1:0] push_sectors,
  input  logic [DATA_W-1:0]  push_data,
  input  logic [BE_W-1:0]    push_be,
  input  logic [SLOT_W-1:0]  push_slot,

  // Miss stop
  output logic               miss_valid,
  output logic               miss_write,
  output logic [LINE_W-1:0]  miss_line,
  output logic [SECTORS-1:0] miss_sectors,
  output logic [DATA_W-1:0]  miss_data,
  output logic [BE_W-1:0]    miss_be,
  output logic [SLOT_W-1:0]  miss_slot,
  input  logic               miss_ready,

  output logic               empty
);

  localparam int WIDTH = 1 + LINE_W + SECTORS + DATA_W + BE_W + SLOT_W;

  logic             stored;
  logic [DEPTH-1:0] used_q;
  logic [DEPTH-1:0] used_up;
  logic [DEPTH-1:0] used_down;
  logic [DEPTH-1:0] used_down_two;
  logic [DEPTH-1:0] used_keep;
  logic [DEPTH-1:0] used_pop;
  logic             pop;
  logic [WIDTH-1:0] out_data;
  logic             side_ack_unused;

  // Reservation
  // used_q counts the stored entries and the reserved slots together, as a
  // thermometer code (bit k set when more than k are in use). A reservation
  // turns into a stored entry at the push, which leaves it unchanged. Both
  // next values are shifts, so miss_ready, which arrives late in the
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
    .push_data  ({push_write, push_line, push_sectors, push_data, push_be, push_slot}),
    .side_valid (1'b0),
    .side_data  ('0),
    .side_ack   (side_ack_unused),
    .out_valid  (miss_valid),
    .out_data   (out_data),
    .out_ready  (miss_ready),
    .pop        (pop),
    .stored     (stored)
  );

  assign {miss_write, miss_line, miss_sectors, miss_data, miss_be, miss_slot} = out_data;

  assign empty = !miss_valid && !stored;

endmodule
