// ---------------------------------------------------------------------------
// tap_driver.sv  IEEE 1149.1 TAP tasks for the netlist benches
// ---------------------------------------------------------------------------
module tap_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam int DR_MAX = 640;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // Inputs change on the falling edge, tdo is taken on the rising edge
  task automatic step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic clock(input logic mode);
    logic unused;
    step(mode, 1'b0, unused);
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic reset();
    repeat (6) clock(1'b1);
    clock(1'b0);
  endtask

  // Run-Test/Idle, through Capture, Shift and Update, back to Run-Test/Idle
  task automatic scan(input bit instruction, input int length, input logic [DR_MAX-1:0] data_in,
                      output logic [DR_MAX-1:0] data_out);
    logic out;
    data_out = '0;
    clock(1'b1);
    if (instruction) clock(1'b1);
    clock(1'b0);
    clock(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    clock(1'b1);
    clock(1'b0);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [DR_MAX-1:0] unused;
    scan(1'b1, 4, DR_MAX'(code), unused);
  endtask

  task automatic data(input int length, input logic [DR_MAX-1:0] data_in, output logic [DR_MAX-1:0] data_out);
    scan(1'b0, length, data_in, data_out);
  endtask

endmodule
