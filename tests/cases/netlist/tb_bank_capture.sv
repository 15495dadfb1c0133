// ---------------------------------------------------------------------------
// tb_bank_capture.sv  Macro word kept through shift, bank netlist
// ---------------------------------------------------------------------------
// The scan states come from a functional run of the same netlist, unloaded
// and restored in place, so no pattern generator is needed. The reference
// response is the state that run reaches two edges after its tag read.
`timescale 1ns/1ps

module tb_bank_capture;

  localparam int          CHAINS = 8;
  localparam logic [24:0] TAG    = 25'h0A5_C3E1;
  localparam logic [4:0]  SET    = 5'd19;
  localparam logic [7:0]  PC     = 8'h5C;
  localparam logic [45:0] WORD   = {1'b1, TAG, 4'b0000, PC, 8'h00};

  `include "bank_harness.svh"

  // Idle until the reset and the first request
  initial begin
    rst_n      = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    req_valid  = 1'b0;
    req_line   = '0;
    req_sector = '0;
    req_id     = '0;
  end

  assign req_pc     = PC;
  assign req_be     = 32'hFFFF_FFFF;
  assign rsp_ready  = 1'b1;
  assign miss_ready = 1'b1;

  // Chain view only; its shift port is left open
  scan_shift_check #(.CHAINS(CHAINS)) u_chains (
    .clk      (1'b0),
    .scan_in  (),
    .scan_out ('0)
  );

  // ===========================================================================
  // Macro pins and words
  // ===========================================================================

  logic [7:0] macro_ce;
  logic [3:0] tag_we;
  logic [4:0] tag_addr [4];

  assign macro_ce = {u_dut.\u_data.g_macro[3].u_sram.u_macro .ce_in,
                     u_dut.\u_data.g_macro[2].u_sram.u_macro .ce_in,
                     u_dut.\u_data.g_macro[1].u_sram.u_macro .ce_in,
                     u_dut.\u_data.g_macro[0].u_sram.u_macro .ce_in,
                     u_dut.\u_tag.g_way[3].u_sram.u_macro .ce_in,
                     u_dut.\u_tag.g_way[2].u_sram.u_macro .ce_in,
                     u_dut.\u_tag.g_way[1].u_sram.u_macro .ce_in,
                     u_dut.\u_tag.g_way[0].u_sram.u_macro .ce_in};
  assign tag_we   = {u_dut.\u_tag.g_way[3].u_sram.u_macro .we_in,
                     u_dut.\u_tag.g_way[2].u_sram.u_macro .we_in,
                     u_dut.\u_tag.g_way[1].u_sram.u_macro .we_in,
                     u_dut.\u_tag.g_way[0].u_sram.u_macro .we_in};
  assign tag_addr[0] = u_dut.\u_tag.g_way[0].u_sram.u_macro .addr_in;
  assign tag_addr[1] = u_dut.\u_tag.g_way[1].u_sram.u_macro .addr_in;
  assign tag_addr[2] = u_dut.\u_tag.g_way[2].u_sram.u_macro .addr_in;
  assign tag_addr[3] = u_dut.\u_tag.g_way[3].u_sram.u_macro .addr_in;

  function automatic logic [45:0] tag_write_data(input int way);
    case (way)
      0:       return u_dut.\u_tag.g_way[0].u_sram.u_macro .wd_in;
      1:       return u_dut.\u_tag.g_way[1].u_sram.u_macro .wd_in;
      2:       return u_dut.\u_tag.g_way[2].u_sram.u_macro .wd_in;
      default: return u_dut.\u_tag.g_way[3].u_sram.u_macro .wd_in;
    endcase
  endfunction

  function automatic logic [127:0] word(input int macro, input int address);
    case (macro)
      0:       return 128'(u_dut.\u_tag.g_way[0].u_sram.u_macro .mem[address[4:0]]);
      1:       return 128'(u_dut.\u_tag.g_way[1].u_sram.u_macro .mem[address[4:0]]);
      2:       return 128'(u_dut.\u_tag.g_way[2].u_sram.u_macro .mem[address[4:0]]);
      3:       return 128'(u_dut.\u_tag.g_way[3].u_sram.u_macro .mem[address[4:0]]);
      4:       return u_dut.\u_data.g_macro[0].u_sram.u_macro .mem[address[7:0]];
      5:       return u_dut.\u_data.g_macro[1].u_sram.u_macro .mem[address[7:0]];
      6:       return u_dut.\u_data.g_macro[2].u_sram.u_macro .mem[address[7:0]];
      default: return u_dut.\u_data.g_macro[3].u_sram.u_macro .mem[address[7:0]];
    endcase
  endfunction

  function automatic int words(input int macro);
    return macro < 4 ? 32 : 256;
  endfunction

  // Contents of all eight macros
  typedef logic [127:0] contents_t [8][256];

  function automatic void save(ref contents_t contents);
    for (int macro = 0; macro < 8; macro++) begin
      for (int address = 0; address < words(macro); address++) contents[macro][address] = word(macro, address);
    end
  endfunction

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("C3 FAIL: %s", message);
    end
  endtask

  function automatic int changed(ref contents_t earlier);
    int count = 0;
    for (int macro = 0; macro < 8; macro++) begin
      for (int address = 0; address < words(macro); address++) begin
        if (word(macro, address) !== earlier[macro][address]) count++;
      end
    end
    return count;
  endfunction

  // ===========================================================================
  // Scan operations
  // ===========================================================================
  // Every operation clocks all chains for the longest chain's length M.
  // Chain k of length L is unloaded in its first L cycles; a bit applied in
  // cycle c lands at the position that held the bit unloaded in cycle
  // c - (M - L), and its value there is the unloaded bit exactly when the
  // applied bit is that bit inverted as often as the chain inverts. So a
  // state is stored as its unload and loaded back the same way.
  typedef enum { LOAD, RESTORE, RANDOM } operation_t;
  typedef logic stream_t [CHAINS][$];

  int longest;
  int shift_edges;
  int enabled_edges;

  task automatic scan_operation(input operation_t operation, input stream_t pattern, output stream_t unload);
    int delay;
    logic bit_in;

    // Called with the clock low, so no functional edge comes first
    foreach (unload[chain]) unload[chain].delete();
    scan_en = 1'b1;
    for (int cycle = 1; cycle <= longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        delay = longest - u_chains.length[chain];
        if (cycle <= u_chains.length[chain]) unload[chain].push_back(scan_out[chain]);
        case (operation)
          LOAD:    bit_in = cycle > delay ? pattern[chain][cycle - delay - 1] ^ u_chains.invert[chain] : 1'b0;
          RESTORE: bit_in = cycle > delay ? unload[chain][cycle - delay - 1] ^ u_chains.invert[chain] : 1'b0;
          default: bit_in = 1'($urandom);
        endcase
        scan_in[chain] = bit_in;
      end
      #1;
      shift_edges++;
      if (macro_ce !== 8'h00) begin
        enabled_edges++;
        if (enabled_edges <= 4) $display("  shift edge %0d: macro ce_in %b", cycle, macro_ce);
      end
      @(negedge clk);
    end
    scan_en = 1'b0;
  endtask

  // Shift with the macro contents watched
  task automatic shift(input operation_t operation, input stream_t pattern, output stream_t unload, input string what);
    contents_t earlier;
    int        enabled_before;
    save(earlier);
    enabled_before = enabled_edges;
    scan_operation(operation, pattern, unload);
    check(enabled_edges == enabled_before, $sformatf("%s: a macro enabled at %0d shift edges", what,
                                                     enabled_edges - enabled_before));
    check(changed(earlier) == 0, $sformatf("%s: %0d macro words changed", what, changed(earlier)));
  endtask

  // Functional cycles until the tag macros are set up for the access named
  task automatic run_until(input bit write, input string what);
    int cycles = 0;
    while (!(macro_ce[3:0] != 4'h0 && (write ? tag_we != 4'h0 : tag_we == 4'h0) &&
             tag_addr[0] == SET && macro_ce[0])) begin
      @(negedge clk);
      #1;
      cycles++;
      if (cycles > 200) begin
        check(0, $sformatf("no %s of set %0d within 200 cycles", what, SET));
        return;
      end
    end
  endtask

  task automatic request(input logic [1:0] sector, input logic [11:0] id);
    @(negedge clk);
    req_valid  = 1'b1;
    req_line   = {TAG, SET};
    req_sector = sector;
    req_id     = id;
    @(negedge clk);
    req_valid  = 1'b0;
  endtask

  task automatic reset_and_clear();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    check(clearing === 1'b0 && idle === 1'b1, "bank not idle after its tag clear");
  endtask

  // ===========================================================================
  // Test
  // ===========================================================================

  initial begin
    int        chain_errors;
    stream_t   none;
    stream_t   write_state;
    stream_t   read_state;
    stream_t   response;
    stream_t   captured;
    stream_t   scratch;
    int        written_way;
    int        compared;
    int        unknown_reference;
    int        mismatches;

    u_chains.read_view("C3", chain_errors);
    if (chain_errors != 0) begin
      $error("C3 FAIL: chain view unreadable");
      $finish;
    end
    longest = u_chains.longest_chain();

    // Reference run: a load miss writes the tag word, a second load to
    // another sector of the line reads it
    reset_and_clear();
    request(2'd1, 12'h101);
    run_until(1'b1, "tag write");
    written_way = -1;
    for (int way = 0; way < 4; way++) if (macro_ce[way] && tag_we[way]) written_way = way;
    check(written_way == 0, $sformatf("miss allocates way %0d, expected way 0", written_way));
    check(tag_write_data(0) === WORD, $sformatf("tag word written %h, expected %h", tag_write_data(0), WORD));
    scan_operation(RESTORE, none, write_state);

    @(negedge clk);
    request(2'd2, 12'h102);
    run_until(1'b0, "tag read");
    scan_operation(RESTORE, none, read_state);
    @(negedge clk);
    @(negedge clk);
    scan_operation(RESTORE, none, response);
    check(word(0, SET) === 128'(WORD), "reference run lost its tag word");

    // Test: contents cleared, random flop states shifted through
    reset_and_clear();
    check(word(0, SET) === 128'd0, "tag word not cleared by the reset");
    shift(RANDOM, none, scratch, "random shift");
    shift(RANDOM, none, scratch, "second random shift");

    // Capture 1 writes the word
    shift(LOAD, write_state, scratch, "load of the write state");
    #1;
    check(macro_ce[0] === 1'b1 && tag_we[0] === 1'b1 && tag_addr[0] === SET && tag_write_data(0) === WORD,
          $sformatf("write state sets up ce %b we %b set %0d word %h", macro_ce[0], tag_we[0], tag_addr[0],
                    tag_write_data(0)));
    @(negedge clk);
    check(word(0, SET) === 128'(WORD), $sformatf("capture wrote %h, expected %h", word(0, SET), WORD));
    $display("C3 capture: tag way 0 set %0d written with %h", SET, 46'(word(0, SET)));

    // Shift keeps it
    shift(LOAD, read_state, captured, "load of the read state");
    check(word(0, SET) === 128'(WORD), "tag word lost in shift");
    $display("C3 shift: tag way 0 set %0d holds %h after the load of the read state", SET, 46'(word(0, SET)));
    if ($test$plusargs("corrupt_word")) begin
      u_dut.\u_tag.g_way[0].u_sram.u_macro .mem[SET] = WORD ^ (46'd1 << 30);
    end

    // Capture 2 reads it, capture 3 registers the compare
    #1;
    check(macro_ce[3:0] === 4'hF && tag_we === 4'h0 && tag_addr[0] === SET,
          $sformatf("read state sets up ce %b we %b set %0d", macro_ce[3:0], tag_we, tag_addr[0]));
    @(negedge clk);
    @(negedge clk);
    shift(LOAD, read_state, captured, "unload of the response");

    // Response against the reference run
    compared          = 0;
    unknown_reference = 0;
    mismatches        = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < u_chains.length[chain]; position++) begin
        if ($isunknown(response[chain][position])) begin
          unknown_reference++;
        end else begin
          compared++;
          if (captured[chain][position] !== response[chain][position]) begin
            mismatches++;
            if (mismatches <= 8) begin
              $display("  chain %0d bit %0d: captured %b, reference %b", chain, position,
                       captured[chain][position], response[chain][position]);
            end
          end
        end
      end
    end
    $display("C3 response: %0d flip-flops compared, %0d unknown in the reference, %0d mismatches",
             compared, unknown_reference, mismatches);
    $display("C3 shift: %0d shift edges, %0d with a macro enabled", shift_edges, enabled_edges);
    check(mismatches == 0, $sformatf("%0d captured flip-flops differ from the reference", mismatches));
    check(compared > 0, "nothing compared");

    if (errors == 0) begin
      $display("C3 PASS: word kept through shift with every macro disabled, read back at capture");
    end else begin
      $error("C3 FAIL: %0d errors", errors);
    end
    $finish;
  end

  // A macro enabled by force during the read-state load, for the check's own test
  initial begin
    if ($test$plusargs("force_ce")) begin
      wait (longest > 0 && shift_edges > 6 * longest + 10);
      force u_dut.\u_data.g_macro[1].u_sram.u_macro .ce_in = 1'b1;
      repeat (3) @(negedge clk);
      release u_dut.\u_data.g_macro[1].u_sram.u_macro .ce_in;
    end
  end

  // Watchdog
  initial begin
    #10ms;
    $error("C3 FAIL: time-out");
    $finish;
  end

endmodule
