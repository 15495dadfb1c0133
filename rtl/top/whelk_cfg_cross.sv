// ---------------------------------------------------------------------------
// whelk_cfg_cross.sv  Four-phase held-data clock crossing
// ---------------------------------------------------------------------------
module whelk_cfg_cross #(
  parameter int               WIDTH        = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE  = '0,
  parameter int               QUIET_CYCLES = 16
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_load,
  output logic             src_done,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid
);

  localparam int QUIET_W = $clog2(QUIET_CYCLES);

  typedef enum logic [1:0] {
    SEND_QUIET,
    SEND_LOAD,
    SEND_REQUEST,
    SEND_RELEASE
  } send_state_t;

  send_state_t      send_state;
  logic [QUIET_W-1:0] quiet_count;
  logic             request;
  logic [WIDTH-1:0] held_data;
  logic             acknowledge_sync;
  logic             quiet_over;
  logic             take;

  logic             request_sync;
  logic             acknowledge;
  logic             capture;

  // ===========================================================================
  // Source side
  // ===========================================================================

  // A source reset drops the request while the destination may still see the
  // old one through its synchronizer. The source therefore waits for a run of
  // QUIET_CYCLES cycles without acknowledge before it changes the held data.
  assign quiet_over = (quiet_count == QUIET_W'(QUIET_CYCLES - 1)) && !acknowledge_sync;

  assign take = src_rst_n
             && (((send_state == SEND_QUIET) && quiet_over)
              || ((send_state == SEND_RELEASE) && !acknowledge_sync));

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      send_state  <= SEND_QUIET;
      quiet_count <= '0;
      request     <= 1'b0;
    end else begin
      case (send_state)
        SEND_QUIET: begin
          if (acknowledge_sync) begin
            quiet_count <= '0;
          end else if (!quiet_over) begin
            quiet_count <= quiet_count + 1'b1;
          end
          if (take) begin
            send_state <= SEND_LOAD;
          end
        end
        SEND_LOAD: begin
          request    <= 1'b1;
          send_state <= SEND_REQUEST;
        end
        SEND_REQUEST: begin
          if (acknowledge_sync) begin
            request    <= 1'b0;
            send_state <= SEND_RELEASE;
          end
        end
        default: begin
          if (take) begin
            send_state <= SEND_LOAD;
          end
        end
      endcase
    end
  end

  // Held data has no reset, so a reset of either side never moves it while
  // the destination may capture. It changes one cycle ahead of the request.
  always_ff @(posedge src_clk) begin
    if (take) begin
      held_data <= src_data;
    end
  end

  assign src_load = take;
  assign src_done = src_rst_n && (send_state == SEND_REQUEST) && acknowledge_sync;

  whelk_sync u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ===========================================================================
  // Destination side
  // ===========================================================================

  whelk_sync u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_sync)
  );

  // The acknowledge follows the synchronized request and is not reset, so a
  // destination reset cannot end a handshake early and let the source change
  // the held data while a request is still in flight.
  always_ff @(posedge dst_clk) begin
    acknowledge <= request_sync;
  end

  assign capture = request_sync && !acknowledge;

  // Held data is stable from before the request until the acknowledge returns
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_data  <= RESET_VALUE;
      dst_valid <= 1'b0;
    end else if (capture) begin
      dst_data  <= held_data;
      dst_valid <= 1'b1;
    end
  end

endmodule
