// ---------------------------------------------------------------------------
// whelk_tb_tap.sv  IEEE 1149.1 TAP driver tasks
// ---------------------------------------------------------------------------
module whelk_tb_tap (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam int DR_MAX = 600;

  int steps       = 0;
  bit interrupted = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // A scan cut short by trst_n leaves TMS high, so the TAP stays in
  // Test-Logic-Reset until the next task moves it
  always @(negedge trst_n) begin
    interrupted = 1;
    tms         = 1'b1;
  end

  // Inputs change on the falling edge, tdo is taken on the rising edge
  task automatic step(logic mode, logic data, output logic out);
    @(negedge tck);
    if (!interrupted) begin
      tms = mode;
      tdi = data;
    end
    @(posedge tck);
    out = tdo;
    steps++;
  endtask

  task automatic clock(logic mode);
    logic unused;
    step(mode, 1'b0, unused);
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic reset_tms();
    repeat (5) clock(1'b1);
    clock(1'b0);
  endtask

  // From Run-Test/Idle through Shift-xR and back to Run-Test/Idle. With
  // pause_at above 0 the scan stays in Pause-xR after bit pause_at - 1 and
  // again after the last bit, so both ways out of Exit2-xR are taken.
  task automatic shift(bit instruction, int length, int pause_at, logic [DR_MAX-1:0] data_in,
                       output logic [DR_MAX-1:0] data_out);
    bit   paused;
    logic bit_out;
    paused   = pause_at > 0;
    data_out = '0;
    clock(1'b1);
    if (instruction) clock(1'b1);
    clock(1'b0);
    clock(1'b0);
    for (int i = 0; i < length; i++) begin
      if (interrupted) return;
      step(i == pause_at - 1 || i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (paused && (i == pause_at - 1 || i == length - 1)) begin
        clock(1'b0);
        clock(1'b0);
        clock(1'b1);
        clock(i == length - 1);
      end
    end
    if (interrupted) return;
    if (!paused) clock(1'b1);
    clock(1'b0);
  endtask

  // Capture-xR straight to Exit1-xR and Update-xR, with no shift
  task automatic capture_update(bit instruction);
    clock(1'b1);
    if (instruction) clock(1'b1);
    clock(1'b0);
    clock(1'b1);
    clock(1'b1);
    clock(1'b0);
  endtask

  task automatic instruction(logic [3:0] code, output logic [3:0] captured);
    logic [DR_MAX-1:0] data_out;
    shift(1'b1, 4, 0, DR_MAX'(code), data_out);
    captured = data_out[3:0];
  endtask

  task automatic data(int length, logic [DR_MAX-1:0] data_in, output logic [DR_MAX-1:0] data_out);
    shift(1'b0, length, 0, data_in, data_out);
  endtask

endmodule
