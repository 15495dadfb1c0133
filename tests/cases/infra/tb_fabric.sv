// ---------------------------------------------------------------------------
// tb_fabric.sv  Unit testbench of the fabric slave and crossings
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_fabric;

  import whelk_pkg::*;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_THRESH   = 12'h004;
  localparam logic [11:0] ADDR_BANK_EN  = 12'h008;
  localparam logic [11:0] ADDR_STATUS   = 12'h00C;
  localparam logic [11:0] ADDR_PRED_IDX = 12'h010;
  localparam logic [11:0] ADDR_PRED_VAL = 12'h014;

  logic        hclk;
  logic        hresetn;
  logic        clk;
  logic        core_rst_n;
  logic        test_mode;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        cfg_valid;
  logic [2:0]  cfg_dense;
  logic [2:0]  cfg_sparse;
  logic [2:0]  cfg_line;
  logic [7:0]  cfg_bank_enable;
  logic [7:0]  cfg_pred_index;

  logic [7:0]  status_bank_idle;
  logic [7:0]  status_bank_enabled;
  logic        status_link_up;
  logic [2:0]  status_pred_value;
  logic [7:0]  status_pred_index;

  int          errors;
  logic [24:0] legal_config [$];
  logic [24:0] core_word;

  whelk_fabric u_dut (.*);

  assign ahb_hready = ahb_hreadyout;
  assign core_word  = {cfg_pred_index, cfg_bank_enable, cfg_line, cfg_sparse, cfg_dense};

  initial begin
    hclk = 1'b0;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    clk = 1'b0;
    forever #0.4545 clk = ~clk;
  end

  // ===========================================================================
  // Crossing monitors
  // ===========================================================================

  // Held data may change only while no request is in flight to the receiver
  always @(u_dut.u_config_cross.held_data) begin
    if ($time > 0 && (u_dut.u_config_cross.request
                   || u_dut.u_config_cross.u_request_sync.meta
                   || u_dut.u_config_cross.request_sync)) begin
      errors++;
      $error("configuration held data changed with a request in flight");
    end
  end

  always @(u_dut.u_status_cross.held_data) begin
    if ($time > 0 && (u_dut.u_status_cross.request
                   || u_dut.u_status_cross.u_request_sync.meta
                   || u_dut.u_status_cross.request_sync)) begin
      errors++;
      $error("status held data changed with a request in flight");
    end
  end

  // Every configuration the core sees was programmed at some time
  always @(posedge clk) begin
    if (cfg_valid) begin
      automatic bit found = 1'b0;
      foreach (legal_config[i]) begin
        if (legal_config[i] == core_word) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        errors++;
        $error("core configuration %h was never programmed", core_word);
      end
    end
  end

  // ===========================================================================
  // Bus tasks
  // ===========================================================================

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr  = 12'h000;
    ahb_hsize  = 3'b010;
  endtask

  task automatic address_phase(input logic [11:0] address, input logic write, input logic [2:0] size);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(posedge hclk);
    while (!ahb_hready) begin
      @(posedge hclk);
    end
    #0.1;
  endtask

  // Data phase with a count of wait states and the error response checked
  task automatic data_phase(output logic [31:0] data, output logic error, output int waits);
    logic error_seen;
    waits      = 0;
    error_seen = 1'b0;
    @(posedge hclk);
    while (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        error_seen = 1'b1;
      end
      waits++;
      @(posedge hclk);
    end
    data  = ahb_hrdata;
    error = ahb_hresp;
    if (error && !error_seen) begin
      errors++;
      $error("error response without a first low-ready cycle");
    end
    #0.1;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] value,
                           input logic [2:0] size, output logic error, output int waits);
    logic [31:0] unused;
    #0.1;
    address_phase(address, 1'b1, size);
    bus_idle();
    ahb_hwdata = value;
    data_phase(unused, error, waits);
  endtask

  task automatic bus_read(input logic [11:0] address, input logic [2:0] size,
                          output logic [31:0] value, output logic error);
    int waits;
    #0.1;
    address_phase(address, 1'b0, size);
    bus_idle();
    data_phase(value, error, waits);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] value);
    logic error;
    int   waits;
    bus_write(address, value, 3'b010, error, waits);
    check(!error, $sformatf("write to %h gave an error", address));
    check(waits == 0, $sformatf("write to %h took %0d wait states", address, waits));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic        error;
    bus_read(address, 3'b010, value, error);
    check(!error, $sformatf("read of %h gave an error", address));
    check(value == expected, $sformatf("read of %h gave %h, expected %h", address, value, expected));
  endtask

  task automatic expect_error_write(input logic [11:0] address, input logic [2:0] size);
    logic error;
    int   waits;
    bus_write(address, 32'hFFFF_FFFF, size, error, waits);
    check(error, $sformatf("write to %h size %0d not answered with an error", address, size));
    check(waits == 1, $sformatf("error response to %h took %0d low-ready cycles", address, waits));
  endtask

  task automatic expect_error_read(input logic [11:0] address, input logic [2:0] size);
    logic [31:0] value;
    logic        error;
    bus_read(address, size, value, error);
    check(error, $sformatf("read of %h size %0d not answered with an error", address, size));
  endtask

  task automatic program_config(input logic [2:0] dense, input logic [2:0] sparse, input logic [2:0] line,
                                input logic [7:0] bank_enable, input logic [7:0] pred_index);
    logic [31:0] thresh;
    thresh        = '0;
    thresh[2:0]   = dense;
    thresh[10:8]  = sparse;
    thresh[18:16] = line;
    legal_config.push_back({u_dut.u_ahb_slave.pred_index, u_dut.u_ahb_slave.bank_enable, line, sparse, dense});
    write_ok(ADDR_THRESH, thresh);
    legal_config.push_back({u_dut.u_ahb_slave.pred_index, bank_enable, line, sparse, dense});
    write_ok(ADDR_BANK_EN, {24'd0, bank_enable});
    legal_config.push_back({pred_index, bank_enable, line, sparse, dense});
    write_ok(ADDR_PRED_IDX, {24'd0, pred_index});
  endtask

  task automatic wait_core_config(input logic [24:0] expected);
    int cycles;
    cycles = 0;
    while (!(cfg_valid && core_word == expected) && cycles < 400) begin
      @(posedge clk);
      cycles++;
    end
    check(cfg_valid && core_word == expected,
          $sformatf("core configuration %h valid %b, expected %h", core_word, cfg_valid, expected));
  endtask

  task automatic wait_status_current();
    logic [31:0] value;
    logic        error;
    int          tries;
    tries = 0;
    value = '0;
    while (!value[17] && tries < 100) begin
      bus_read(ADDR_STATUS, 3'b010, value, error);
      tries++;
    end
    check(value[17], "configuration never reported current");
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  localparam logic [24:0] CONFIG_RESET = {8'h00, 8'hFF, LINE_RESET, SPARSE_RESET, DENSE_RESET};

  initial begin
    logic        error;
    int          waits;
    logic [31:0] value;
    logic [24:0] programmed;

    errors              = 0;
    legal_config.push_back(CONFIG_RESET);
    test_mode           = 1'b0;
    hresetn             = 1'b0;
    core_rst_n          = 1'b0;
    ahb_hwdata          = '0;
    status_bank_idle    = 8'h00;
    status_bank_enabled = 8'h00;
    status_link_up      = 1'b0;
    status_pred_value   = 3'd0;
    status_pred_index   = 8'd0;
    bus_idle();

    check(ahb_hreadyout === 1'b1 || $time == 0, "hreadyout low in reset");
    repeat (10) @(posedge clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    check(ahb_hreadyout === 1'b1, "hreadyout low with no transfer in reset");

    // C4: a write issued in the first cycle after hresetn is held, then done
    #0.1;
    hresetn = 1'b1;
    legal_config.push_back({8'h00, 8'h5A, LINE_RESET, SPARSE_RESET, DENSE_RESET});
    address_phase(ADDR_BANK_EN, 1'b1, 3'b010);
    bus_idle();
    ahb_hwdata = 32'h0000_005A;
    data_phase(value, error, waits);
    check(!error, "write after reset gave an error");
    check(waits >= 1, "write after reset was not held while the fabric reset ran");
    read_expect(ADDR_BANK_EN, 32'h0000_005A);
    wait_core_config({8'h00, 8'h5A, LINE_RESET, SPARSE_RESET, DENSE_RESET});

    // Register map
    read_expect(ADDR_ID, AHB_ID);
    read_expect(ADDR_THRESH, 32'h0004_0103);
    read_expect(ADDR_PRED_IDX, 32'h0000_0000);
    program_config(3'd5, 3'd2, 3'd6, 8'hC3, 8'h27);
    read_expect(ADDR_THRESH, 32'h0006_0205);
    read_expect(ADDR_BANK_EN, 32'h0000_00C3);
    read_expect(ADDR_PRED_IDX, 32'h0000_0027);
    programmed = {8'h27, 8'hC3, 3'd6, 3'd2, 3'd5};
    wait_core_config(programmed);
    wait_status_current();

    // Errors: unmapped, sizes, read-only writes, misaligned
    expect_error_write(12'h018, 3'b010);
    expect_error_write(12'h800, 3'b010);
    expect_error_write(ADDR_BANK_EN, 3'b000);
    expect_error_write(ADDR_BANK_EN, 3'b001);
    expect_error_write(ADDR_ID, 3'b010);
    expect_error_write(ADDR_STATUS, 3'b010);
    expect_error_write(ADDR_PRED_VAL, 3'b010);
    expect_error_write(12'h00A, 3'b010);
    expect_error_read(12'h01C, 3'b010);
    expect_error_read(ADDR_ID, 3'b011);
    read_expect(ADDR_BANK_EN, 32'h0000_00C3);

    // Pipelined write then read of one register
    #0.1;
    legal_config.push_back({8'h27, 8'h96, 3'd6, 3'd2, 3'd5});
    address_phase(ADDR_BANK_EN, 1'b1, 3'b010);
    ahb_hwdata = 32'h0000_0096;
    address_phase(ADDR_BANK_EN, 1'b0, 3'b010);
    bus_idle();
    data_phase(value, error, waits);
    check(!error && waits == 0 && value == 32'h0000_0096, $sformatf("pipelined read gave %h", value));
    programmed = {8'h27, 8'h96, 3'd6, 3'd2, 3'd5};

    // Status from the core
    status_bank_idle    = 8'hA5;
    status_bank_enabled = 8'h96;
    status_link_up      = 1'b1;
    status_pred_value   = 3'd6;
    status_pred_index   = 8'h27;
    repeat (60) @(posedge hclk);
    read_expect(ADDR_STATUS, 32'h0003_96A5);
    read_expect(ADDR_PRED_VAL, 32'h0000_2706);

    // Core reset alone: defaults, then the programmed set again
    @(posedge clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.1;
    check(!cfg_valid && core_word == CONFIG_RESET, "core reset did not restore defaults");
    core_rst_n = 1'b1;
    wait_core_config(programmed);

    // Fabric reset alone: defaults reach the core
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    wait_core_config(CONFIG_RESET);
    read_expect(ADDR_BANK_EN, 32'h0000_00FF);

    // Resets of either side at every phase of transfers in flight
    for (int trial = 0; trial < 60; trial++) begin
      program_config(3'(trial), 3'(trial + 1), 3'(trial + 2), 8'(trial * 7), 8'(trial * 13));
      repeat (trial % 11) @(posedge clk);
      #0.05;
      if (trial % 2 == 0) begin
        core_rst_n = 1'b0;
        repeat (8 + trial % 3) @(posedge clk);
        #0.05;
        core_rst_n = 1'b1;
        wait_core_config({8'(trial * 13), 8'(trial * 7), 3'(trial + 2), 3'(trial + 1), 3'(trial)});
      end else begin
        @(posedge hclk);
        #0.1;
        hresetn = 1'b0;
        repeat (4 + trial % 3) @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
        wait_core_config(CONFIG_RESET);
        repeat (3) @(posedge hclk);
      end
    end

    // Minimum-length resets aimed at each phase of both handshakes
    for (int trial = 0; trial < 400; trial++) begin
      automatic int event_kind = trial % 4;
      automatic int offset_ps  = $urandom_range(0, 8000);
      program_config(3'(trial + 3), 3'(trial), 3'(trial + 5), 8'(trial * 5), 8'(trial * 3));
      case (event_kind)
        0: @(posedge clk iff u_dut.u_config_cross.capture);
        1: @(posedge clk iff u_dut.u_status_cross.request);
        2: @(posedge hclk iff u_dut.u_status_cross.capture);
        default: @(posedge hclk iff u_dut.u_config_cross.request);
      endcase
      #(offset_ps * 1ps);
      if (trial % 8 < 4) begin
        @(posedge clk);
        #0.05;
        core_rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #0.05;
        core_rst_n = 1'b1;
        wait_core_config({8'(trial * 3), 8'(trial * 5), 3'(trial + 5), 3'(trial), 3'(trial + 3)});
      end else begin
        @(posedge hclk);
        #0.1;
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
        wait_core_config(CONFIG_RESET);
        repeat (3) @(posedge hclk);
      end
    end

    if (errors == 0) begin
      $display("tb_fabric: PASS");
    end else begin
      $error("tb_fabric: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
