// ---------------------------------------------------------------------------
// scan_shift_check.sv  Shift a pattern through every chain
// ---------------------------------------------------------------------------
module scan_shift_check #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit invert [CHAINS];
  int source [CHAINS];

  initial scan_in = '0;

  // Chain view
  // One line a chain: index, scan input bit, length, inversions, latches.
  task automatic read_chains(input string path, output int errors);
    int    file;
    string line;
    int    chain;
    int    input_bit;
    int    chain_length;
    int    inversions;
    int    latches;
    bit    seen [CHAINS];

    errors = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("SCAN FAIL: chain view %s cannot be read", path);
      errors = 1;
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d scan_in[%d] %d %d %d", chain, input_bit, chain_length, inversions, latches) != 5) begin
        if (line != "\n") begin
          $error("SCAN FAIL: unreadable chain view line: %s", line);
          errors++;
        end
        continue;
      end
      if (chain < 0 || chain >= CHAINS || input_bit != chain || chain_length < 1) begin
        $error("SCAN FAIL: chain %0d from scan_in[%0d] of length %0d does not fit %0d chains in order",
               chain, input_bit, chain_length, CHAINS);
        errors++;
        continue;
      end
      length[chain] = chain_length;
      invert[chain] = inversions[0];
      source[chain] = input_bit;
      seen[chain]   = 1'b1;
    end
    $fclose(file);
    foreach (seen[chain_index]) begin
      if (!seen[chain_index]) begin
        $error("SCAN FAIL: chain %0d missing from %s", chain_index, path);
        errors++;
      end
    end
  endtask

  // Chain view named by +chains=FILE
  task automatic read_view(input string check, output int errors);
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("%s FAIL: no chain view given (+chains=FILE)", check);
      $finish;
    end
    read_chains(path, errors);
  endtask

  function automatic int longest_chain();
    int longest = 0;
    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
    return longest;
  endfunction

  // Shift and compare
  // A pseudo-random pattern of twice the longest chain and 128 bits more is
  // shifted in, one bit a cycle on every chain at once. Bit i, applied before
  // clock edge i, must be seen at the chain's output after edge
  // i + length - 1, inverted if the chain inverts. A different length or
  // polarity fails almost every compare.
  task automatic shift(output int errors);
    int           longest;
    int           cycles;
    logic [31:0]  lfsr [CHAINS];
    logic         applied [CHAINS][$];
    logic         observed [CHAINS][$];
    int           chain_errors;
    int           unknown_until;

    errors  = 0;
    longest = longest_chain();
    cycles  = 2 * longest + 128;

    foreach (lfsr[chain]) lfsr[chain] = 32'h1D0C_E5A7 ^ (32'(chain) * 32'h9E37_79B9);

    @(negedge clk);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain]    = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        applied[chain].push_back(lfsr[chain][0]);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) observed[chain].push_back(scan_out[chain]);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors  = 0;
      unknown_until = 0;
      for (int cycle = 1; cycle <= cycles; cycle++) begin
        if ($isunknown(observed[chain][cycle-1])) unknown_until = cycle;
      end
      for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
        if (observed[chain][cycle-1] !== (applied[chain][cycle-length[chain]] ^ invert[chain])) begin
          if (chain_errors < 4) begin
            $display("  chain %0d: after edge %0d scan_out is %b, expected %b (bit %0d in)", chain, cycle,
                     observed[chain][cycle-1], applied[chain][cycle-length[chain]] ^ invert[chain],
                     cycle - length[chain] + 1);
          end
          chain_errors++;
        end
      end
      $display("chain %2d  length %5d  %s  compared %5d  mismatches %5d  unknown through edge %0d",
               chain, length[chain], invert[chain] ? "inverting" : "true     ",
               cycles - length[chain] + 1, chain_errors, unknown_until);
      if (chain_errors != 0) begin
        $error("SCAN FAIL: chain %0d does not shift as %0d flip-flops, %s", chain, length[chain],
               invert[chain] ? "inverting" : "true");
        errors++;
      end
    end
  endtask

  // Shift unless the set-up has failed, then the verdict
  task automatic shift_and_report(input string top_name, input int errors);
    int shift_errors;
    if (errors == 0) begin
      shift(shift_errors);
      errors += shift_errors;
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains of %s", CHAINS, top_name);
    end else begin
      $error("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Time limit, started by the bench at time zero
  task automatic watchdog();
    #5ms;
    $error("SCAN FAIL: time-out");
    $finish;
  endtask

endmodule
