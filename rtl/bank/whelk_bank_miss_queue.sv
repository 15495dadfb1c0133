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

  logic [3:0]       count;
  logic [3:0]       reserved_q;
  logic [WIDTH-1:0] out_data;
  logic             side_ack_unused;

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
    .push_data  ({push_write, push_line, push_sectors, push_data, push_be, push_slot}),
    .side_valid (1'b0),
    .side_data  ('0),
    .side_ack   (side_ack_unused),
    .out_valid  (miss_valid),
    .out_data   (out_data),
    .out_ready  (miss_ready),
    .count      (count)
  );

  assign {miss_write, miss_line, miss_sectors, miss_data, miss_be, miss_slot} = out_data;

  assign empty = !miss_valid && (count == 4'd0);

endmodule
