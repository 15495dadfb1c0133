// ---------------------------------------------------------------------------
// whelk_bist_ctrl.sv  March C- memory BIST controller
// ---------------------------------------------------------------------------
module whelk_bist_ctrl
  import whelk_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic       system_idle,
  output logic       block_requests,
  output logic       bist_active,
  output logic [1:0] bist_op,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_clear,
  output logic       bank_clear,
  output logic       done,
  output logic       running
);

  localparam logic [4:0] IDLE_CYCLES     = 5'd16;
  localparam logic [3:0] HANDOVER_CYCLES = 4'd4;
  localparam logic [3:0] FLUSH_CYCLES    = 4'd8;
  localparam logic [3:0] RECOVER_CYCLES  = 4'd4;
  localparam logic [2:0] LAST_ELEMENT    = 3'd5;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_HANDOVER,
    BIST_MARCH,
    BIST_FLUSH,
    BIST_RECOVER
  } bist_state_t;

  bist_state_t state;
  logic        run_sync;
  logic        run_taken;
  logic        completed;
  logic [4:0]  idle_count;
  logic [3:0]  wait_count;
  logic [2:0]  element;
  logic [7:0]  count;
  logic        step;

  logic        start;
  logic        abort;
  logic        single_op;
  logic        last_op;
  logic        descending;
  logic        march_write;
  logic        march_data;

  // The run bit comes from the TAP on tck
  whelk_sync u_run_sync (
    .clk (clk),
    .d   (run),
    .q   (run_sync)
  );

  // ===========================================================================
  // March C- sequence
  // ===========================================================================

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign single_op   = (element == 3'd0) || (element == LAST_ELEMENT);
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign march_write = (element == 3'd0) || (!single_op && step);
  assign march_data  = ((element == 3'd1) || (element == 3'd3)) ? step
                     : ((element == 3'd2) || (element == 3'd4)) ? !step
                     : 1'b0;
  assign last_op     = (single_op || step) && (count == 8'hFF) && (element == LAST_ELEMENT);

  // ===========================================================================
  // Control
  // ===========================================================================

  assign start = (state == BIST_IDLE) && run_sync && !run_taken;
  assign abort = !run_sync
              && ((state == BIST_DRAIN) || (state == BIST_HANDOVER)
               || (state == BIST_MARCH) || (state == BIST_FLUSH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= BIST_IDLE;
      run_taken  <= 1'b0;
      completed  <= 1'b0;
      done       <= 1'b0;
      idle_count <= 5'd0;
      wait_count <= 4'd0;
      element    <= 3'd0;
      count      <= 8'd0;
      step       <= 1'b0;
    end else begin
      if (!run_sync) begin
        run_taken <= 1'b0;
      end

      if (abort) begin
        state      <= BIST_RECOVER;
        wait_count <= 4'd0;
      end else begin
        case (state)
          BIST_IDLE: begin
            if (start) begin
              state      <= BIST_DRAIN;
              run_taken  <= 1'b1;
              completed  <= 1'b0;
              done       <= 1'b0;
              idle_count <= 5'd0;
            end
          end

          // Requests are blocked; wait for a long enough idle run
          BIST_DRAIN: begin
            if (!system_idle) begin
              idle_count <= 5'd0;
            end else if (idle_count == IDLE_CYCLES - 5'd1) begin
              state      <= BIST_HANDOVER;
              wait_count <= 4'd0;
            end else begin
              idle_count <= idle_count + 5'd1;
            end
          end

          BIST_HANDOVER: begin
            if (wait_count == HANDOVER_CYCLES - 4'd1) begin
              state   <= BIST_MARCH;
              element <= 3'd0;
              count   <= 8'd0;
              step    <= 1'b0;
            end else begin
              wait_count <= wait_count + 4'd1;
            end
          end

          BIST_MARCH: begin
            if (last_op) begin
              state      <= BIST_FLUSH;
              wait_count <= 4'd0;
            end else if (single_op || step) begin
              step  <= 1'b0;
              count <= count + 8'd1;
              if (count == 8'hFF) begin
                element <= element + 3'd1;
              end
            end else begin
              step <= 1'b1;
            end
          end

          // The collars compare a read one cycle after it, behind two
          // registers, so bist_active is held until the last read is checked.
          BIST_FLUSH: begin
            if (wait_count == FLUSH_CYCLES - 4'd1) begin
              state      <= BIST_RECOVER;
              completed  <= 1'b1;
              wait_count <= 4'd0;
            end else begin
              wait_count <= wait_count + 4'd1;
            end
          end

          BIST_RECOVER: begin
            if (wait_count == RECOVER_CYCLES - 4'd1) begin
              state <= BIST_IDLE;
              done  <= completed;
            end else begin
              wait_count <= wait_count + 4'd1;
            end
          end

          default: begin
            state <= BIST_IDLE;
          end
        endcase
      end
    end
  end

  // ===========================================================================
  // Registered outputs
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_requests <= 1'b0;
      running        <= 1'b0;
      bist_active    <= 1'b0;
      bist_clear     <= 1'b0;
      bank_clear     <= 1'b0;
      bist_op        <= BIST_NONE;
      bist_addr      <= 8'd0;
      bist_data      <= 1'b0;
    end else begin
      block_requests <= (state != BIST_IDLE);
      running        <= (state != BIST_IDLE) && (state != BIST_RECOVER);
      bist_active    <= !abort
                     && ((state == BIST_HANDOVER) || (state == BIST_MARCH) || (state == BIST_FLUSH));
      bist_clear     <= !abort && (state == BIST_HANDOVER) && (wait_count == 4'd0);
      bank_clear     <= (state == BIST_RECOVER) && (wait_count == 4'd0);
      if (!abort && (state == BIST_MARCH)) begin
        bist_op   <= march_write ? BIST_WRITE : BIST_READ;
        bist_addr <= descending ? ~count : count;
        bist_data <= march_data;
      end else begin
        bist_op   <= BIST_NONE;
        bist_addr <= 8'd0;
        bist_data <= 1'b0;
      end
    end
  end

endmodule
