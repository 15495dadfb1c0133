// ---------------------------------------------------------------------------
// whelk_tb_port.sv  Load-store port driver and response monitor
// ---------------------------------------------------------------------------
module whelk_tb_port #(
  parameter int PORT = 0
) (
  output logic         req_valid,
  input  logic         req_ready,
  output logic [39:0]  req_addr,
  output logic [7:0]   req_pc,
  output logic [11:0]  req_id,
  output logic [1:0]   req_op,
  output logic [255:0] req_data,
  output logic [31:0]  req_be,
  input  logic         rsp_valid,
  input  logic [11:0]  rsp_id,
  input  logic [1:0]   rsp_op,
  input  logic [255:0] rsp_data,
  input  logic         rsp_err
);

  import whelk_pkg::*;
  import whelk_ref_pkg::*;

  typedef struct packed {
    logic [39:0]  addr;
    logic [7:0]   pc;
    logic [11:0]  id;
    logic [1:0]   op;
    logic [255:0] data;
    logic [31:0]  be;
  } request_t;

  // Settings
  int          gap_percent = 0;
  bit          armed       = 0;
  bit          noise       = 0;

  // State
  request_t    queue [$];
  bit          presenting  = 0;
  logic [11:0] next_id     = 12'(PORT * 1024);
  longint      accepted_at [logic [11:0]];

  // Counts and measurements
  int          accepts     = 0;
  int          responses   = 0;
  longint      first_accept = -1;
  longint      last_latency = 0;
  longint      max_latency  = 0;
  longint      latency_of [logic [11:0]];
  longint      answered_at [logic [11:0]];

  whelk_random rng = new(64'(PORT) + 64'd5);

  initial begin
    req_valid = 1'b0;
    req_addr  = '0;
    req_pc    = '0;
    req_id    = '0;
    req_op    = '0;
    req_data  = '0;
    req_be    = '0;
  end

  function automatic int depth();
    return queue.size();
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && scoreboard.outstanding[PORT] == 0;
  endfunction

  // Queue a request and return its id
  function automatic logic [11:0] push(logic [1:0] op, logic [39:0] addr, logic [7:0] pc,
                                       logic [255:0] data, logic [31:0] be);
    request_t item;
    while (scoreboard.busy(PORT, next_id) || accepted_at.exists(next_id) || queued(next_id))
      next_id++;
    item.addr = addr;
    item.pc   = pc;
    item.id   = next_id;
    item.op   = op;
    item.data = data;
    item.be   = be;
    queue.push_back(item);
    next_id++;
    return item.id;
  endfunction

  function automatic bit queued(logic [11:0] id);
    foreach (queue[i])
      if (queue[i].id == id) return 1;
    return 0;
  endfunction

  function automatic void drop_outstanding();
    accepted_at.delete();
  endfunction

  // --------------------------------------------------------------------------
  // Response, called at the falling edge of clk
  // --------------------------------------------------------------------------
  task automatic monitor(longint now);
    if (!armed) return;
    if (rsp_valid === 1'b1) begin
      responses++;
      if (accepted_at.exists(rsp_id)) begin
        last_latency = now + 1 - accepted_at[rsp_id];
        if (last_latency > max_latency) max_latency = last_latency;
        latency_of[rsp_id] = last_latency;
        answered_at[rsp_id] = now + 1;
        accepted_at.delete(rsp_id);
      end
      scoreboard.respond(PORT, rsp_id, rsp_op, rsp_data, rsp_err, now + 1);
    end else if (rsp_valid !== 1'b0) begin
      scoreboard.fail($sformatf("ls%0d_rsp_valid unknown", PORT));
    end
  endtask

  // --------------------------------------------------------------------------
  // Request, called at the falling edge of clk after the monitors
  // --------------------------------------------------------------------------
  // Ready comes from a register, so the value seen now is the one the next
  // rising edge samples, and the handshake is known here.
  task automatic drive(longint now);
    // The load-store unit is reset with rst_n and presents nothing meanwhile
    if (!armed) begin
      req_valid <= 1'b0;
      presenting = 0;
      return;
    end
    if (queue.size() != 0 && (presenting || !rng.chance(gap_percent))) begin
      request_t head = queue[0];
      req_valid <= 1'b1;
      req_addr  <= head.addr;
      req_pc    <= head.pc;
      req_id    <= head.id;
      req_op    <= head.op;
      req_data  <= head.data;
      req_be    <= head.be;
      presenting = 1;
      if (req_ready === 1'b1) begin
        scoreboard.accept(PORT, head.id, head.op, head.addr, head.data, head.be, now + 1);
        accepted_at[head.id] = now + 1;
        if (first_accept < 0) first_accept = now + 1;
        accepts++;
        void'(queue.pop_front());
        presenting = 0;
      end
    end else begin
      req_valid <= 1'b0;
      if (noise) begin
        req_addr <= {rng.word(), rng.word()};
        req_op   <= 2'(rng.word());
        req_data <= rng.sector();
        req_be   <= rng.word();
      end
    end
  endtask

endmodule
