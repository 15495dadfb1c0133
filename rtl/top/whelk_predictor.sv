// ---------------------------------------------------------------------------
// whelk_predictor.sv  Per-PC whole-line fetch predictor counters
// ---------------------------------------------------------------------------
module whelk_predictor
  import whelk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Lookups
  input  logic [1:0][PC_W-1:0]   lookup_pc,
  output logic [1:0][PRED_W-1:0] lookup_value,

  // Eviction record update
  input  logic                   update_valid,
  input  logic [PC_W-1:0]        update_pc,
  input  logic                   update_increment,
  input  logic                   update_decrement,

  // Status read
  input  logic [PC_W-1:0]        status_index,
  output logic [PRED_W-1:0]      status_value,
  output logic [PC_W-1:0]        status_value_index
);

  logic [PRED_W-1:0] counter [PRED_ENTRIES];
  logic [PRED_W-1:0] read_value;
  logic              forward;
  logic [PRED_W-1:0] current;

  // Write stage
  logic              write_valid;
  logic [PC_W-1:0]   write_pc;
  logic              write_increment;
  logic              write_decrement;
  logic [PRED_W-1:0] write_old;
  logic [PRED_W-1:0] write_new;

  // Lookups see the counters as written up to the last cycle
  assign lookup_value[0] = counter[lookup_pc[0]];
  assign lookup_value[1] = counter[lookup_pc[1]];

  // Read stage, indexed straight from the record register
  assign read_value = counter[update_pc];

  // An update to the entry being written takes the new value, so back-to-back
  // updates see each other. The match comes from flops only, so it is ready
  // before the read.
  assign forward = write_valid & (write_pc == update_pc);
  assign current = forward ? write_new : read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      write_pc        <= update_pc;
      write_increment <= update_increment;
      write_decrement <= update_decrement;
      write_old       <= current;
    end
  end

  // Saturating step
  always_comb begin
    write_new = write_old;
    if (write_increment && write_old != {PRED_W{1'b1}}) begin
      write_new = write_old + 1'b1;
    end
    else if (write_decrement && write_old != '0) begin
      write_new = write_old - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PRED_ENTRIES; entry++) begin
      if (!rst_n) begin
        counter[entry] <= PRED_RESET;
      end
      else if (write_valid && write_pc == PC_W'(entry)) begin
        counter[entry] <= write_new;
      end
    end
  end

  // Status read on a port of its own, every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_value       <= PRED_RESET;
      status_value_index <= '0;
    end
    else begin
      status_value       <= counter[status_index];
      status_value_index <= status_index;
    end
  end

endmodule
