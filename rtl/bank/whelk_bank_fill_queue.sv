// ---------------------------------------------------------------------------
// whelk_bank_fill_queue.sv  Bank fill queue and target sender
// ---------------------------------------------------------------------------
module whelk_bank_fill_queue
  import whelk_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Fill router
  input  logic                        fill_valid,
  input  logic [SLOT_W-1:0]           fill_slot,
  input  logic [SECTOR_W-1:0]         fill_sector,
  input  logic [DATA_W-1:0]           fill_data,
  output logic                        fill_credit,

  // Issue
  output logic                        issue_valid,
  output logic                        issue_index,
  output logic [SLOT_W-1:0]           issue_slot,
  output logic [SECTOR_W-1:0]         issue_sector,
  input  logic                        issue,

  // Tag stage: targets of the entry
  input  logic                        targets_write,
  input  logic                        targets_index,
  input  logic [TARGETS*(ID_W+1)-1:0] targets,
  input  logic [2:0]                  target_count,

  // Data stage: sector written
  input  logic                        written,
  input  logic                        written_index,
  input  logic                        data_index,
  output logic [DATA_W-1:0]           data,

  // Responses to the targets
  output logic                        send_valid,
  output logic                        send_port,
  output logic [ID_W-1:0]             send_id,
  output logic [DATA_W-1:0]           send_data,
  input  logic                        send_ack,

  output logic                        empty
);

  localparam int DEPTH    = BANK_FILLQ_DEPTH;
  localparam int TARGET_W = ID_W + 1;

  logic [SLOT_W-1:0]           slot_q    [DEPTH];
  logic [SECTOR_W-1:0]         sector_q  [DEPTH];
  logic [DATA_W-1:0]           data_q    [DEPTH];
  logic [TARGETS*TARGET_W-1:0] targets_q [DEPTH];
  logic [2:0]                  count_q   [DEPTH];
  logic [2:0]                  sent_q    [DEPTH];
  logic [DEPTH-1:0]            known_q;
  logic [DEPTH-1:0]            written_q;

  // Pointers carry a wrap bit
  logic [1:0]                  tail_q;
  logic [1:0]                  head_q;
  logic [1:0]                  issue_q;
  logic                        credit_q;

  logic                        head;
  logic                        occupied;
  logic [TARGET_W-1:0]         target;
  logic [2:0]                  sent_next;
  logic                        done;

  // Arrival
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      slot_q[tail_q[0]]   <= fill_slot;
      sector_q[tail_q[0]] <= fill_sector;
      data_q[tail_q[0]]   <= fill_data;
    end
  end

  // Targets read in the tag stage
  always_ff @(posedge clk) begin
    if (targets_write) begin
      targets_q[targets_index] <= targets;
      count_q[targets_index]   <= target_count;
    end
  end

  // Issue
  assign issue_valid  = issue_q != tail_q;
  assign issue_index  = issue_q[0];
  assign issue_slot   = slot_q[issue_q[0]];
  assign issue_sector = sector_q[issue_q[0]];

  // Target sender
  // Targets are sent from the oldest entry only, one a cycle.
  assign head       = head_q[0];
  assign occupied   = head_q != tail_q;
  assign target     = targets_q[head][sent_q[head][1:0]*TARGET_W +: TARGET_W];
  assign send_valid = occupied && known_q[head] && (sent_q[head] != count_q[head]);
  assign send_port  = target[ID_W];
  assign send_id    = target[ID_W-1:0];
  assign send_data  = data_q[head];

  // The acknowledge arrives late, so it only enables a count formed ahead
  assign sent_next = sent_q[head] + 3'd1;

  // The entry frees once its sector is written and every target has been sent
  assign done = occupied && known_q[head] && written_q[head] && (sent_q[head] == count_q[head]);

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q    <= 2'd0;
      head_q    <= 2'd0;
      issue_q   <= 2'd0;
      credit_q  <= 1'b0;
      known_q   <= '0;
      written_q <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        sent_q[entry] <= 3'd0;
      end
    end else begin
      if (fill_valid) begin
        tail_q                <= tail_q + 2'd1;
        known_q[tail_q[0]]    <= 1'b0;
        written_q[tail_q[0]]  <= 1'b0;
        sent_q[tail_q[0]]     <= 3'd0;
      end
      if (issue) begin
        issue_q <= issue_q + 2'd1;
      end
      if (targets_write) begin
        known_q[targets_index] <= 1'b1;
      end
      if (written) begin
        written_q[written_index] <= 1'b1;
      end
      if (send_ack) begin
        sent_q[head] <= sent_next;
      end
      if (done) begin
        head_q <= head_q + 2'd1;
      end
      credit_q <= done;
    end
  end

  assign fill_credit = credit_q;

  assign data  = data_q[data_index];
  assign empty = !occupied;

endmodule
