// ---------------------------------------------------------------------------
// whelk_ref.sv  Reference model and scoreboard of Whelk-L1D
// ---------------------------------------------------------------------------
package whelk_ref_pkg;

  import whelk_pkg::*;

  typedef logic [DATA_W-1:0]    sector_t;
  typedef logic [BE_W-1:0]      be_t;
  typedef logic [ADDR_W-6:0]    saddr_t;
  typedef logic [L2_ADDR_W-1:0] line_t;

  typedef struct packed {
    int      n0;
    int      n1;
    sector_t value;
  } lin_state_t;

  localparam int STATE_LIMIT = 4096;

  // =========================================================================
  // Pseudo-random numbers
  // =========================================================================
  class whelk_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 64'd0) state = 64'd1;
      void'(word());
    endfunction

    function logic [31:0] word();
      logic [63:0] product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(word() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function sector_t sector();
      sector_t value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = word();
      return value;
    endfunction

    function be_t enables();
      case (below(6))
        0:       return '1;
        1:       return '1;
        2:       return {word()};
        3:       return be_t'(32'hFFFF) << (16 * below(2));
        4:       return be_t'(1) << below(32);
        default: return {word()} & {word()};
      endcase
    endfunction
  endclass

  // =========================================================================
  // Sector arithmetic
  // =========================================================================
  function automatic logic [31:0] mix32(logic [63:0] x);
    x = (x ^ (x >> 33)) * 64'hFF51_AFD7_ED55_8CCD;
    x = (x ^ (x >> 33)) * 64'hC4CE_B9FE_1A85_EC53;
    x = x ^ (x >> 33);
    return x[31:0];
  endfunction

  // Contents of a sector the L2 has never been written
  function automatic sector_t initial_sector(saddr_t addr);
    sector_t value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = mix32({addr, 29'(i)});
    return value;
  endfunction

  function automatic sector_t merge(sector_t old_value, sector_t data, be_t be);
    sector_t value = old_value;
    for (int i = 0; i < BE_W; i++)
      if (be[i]) value[8*i +: 8] = data[8*i +: 8];
    return value;
  endfunction

  function automatic int popcount4(logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  function automatic string short(sector_t value);
    return $sformatf("%08h..%08h", value[255:224], value[31:0]);
  endfunction

  // =========================================================================
  // One sector: possible histories of its stores
  // =========================================================================
  // A state counts the stores of each port applied so far (in that port's
  // order) and holds the sector value they give. Stores of the two ports
  // interleave in every way the responses seen so far allow.
  class ref_sector;
    sector_t    data0[$];
    sector_t    data1[$];
    be_t        be0[$];
    be_t        be1[$];
    int         base[2];
    int         count[2];
    int         done[2];
    lin_state_t states[$];

    // Outstanding loads
    int         load_serial[$];
    int         load_port[$];
    int         load_prefix[$];
    int         load_lower[$];

    // Write messages still expected at the L2
    sector_t    write_data0[$];
    sector_t    write_data1[$];
    be_t        write_be0[$];
    be_t        write_be1[$];

    function new(sector_t value);
      lin_state_t first;
      base     = '{0, 0};
      count    = '{0, 0};
      done     = '{0, 0};
      first.n0    = 0;
      first.n1    = 0;
      first.value = value;
      states.push_back(first);
    endfunction

    function lin_state_t child(lin_state_t parent, int port);
      lin_state_t next = parent;
      if (port == 0) begin
        next.value = merge(parent.value, data0[parent.n0 - base[0]], be0[parent.n0 - base[0]]);
        next.n0    = parent.n0 + 1;
      end else begin
        next.value = merge(parent.value, data1[parent.n1 - base[1]], be1[parent.n1 - base[1]]);
        next.n1    = parent.n1 + 1;
      end
      return next;
    endfunction

    function bit listed(ref lin_state_t list[$], lin_state_t item);
      foreach (list[i])
        if (list[i] == item) return 1;
      return 0;
    endfunction

    function int applied(lin_state_t item, int port);
      return (port == 0) ? item.n0 : item.n1;
    endfunction

    // Every state reachable from the current ones
    function void close();
      int i = 0;
      while (i < states.size()) begin
        for (int p = 0; p < 2; p++)
          if (applied(states[i], p) < count[p]) begin
            lin_state_t next = child(states[i], p);
            if (!listed(states, next)) states.push_back(next);
          end
        i++;
      end
    endfunction

    // Drop histories no outstanding request can still observe
    function void collect();
      int low[2];
      int least[2];
      low = done;
      foreach (load_serial[i]) begin
        int p = load_port[i];
        if (load_prefix[i] < low[p]) low[p] = load_prefix[i];
        if (load_lower[i] < low[1-p]) low[1-p] = load_lower[i];
      end
      for (int i = states.size() - 1; i >= 0; i--)
        if (states[i].n0 < low[0] || states[i].n1 < low[1]) states.delete(i);

      least = count;
      foreach (states[i]) begin
        if (states[i].n0 < least[0]) least[0] = states[i].n0;
        if (states[i].n1 < least[1]) least[1] = states[i].n1;
      end
      while (base[0] < least[0]) begin
        void'(data0.pop_front());
        void'(be0.pop_front());
        base[0]++;
      end
      while (base[1] < least[1]) begin
        void'(data1.pop_front());
        void'(be1.pop_front());
        base[1]++;
      end
    endfunction

    function int add_store(int port, sector_t data, be_t be);
      if (port == 0) begin
        data0.push_back(data);
        be0.push_back(be);
        write_data0.push_back(data);
        write_be0.push_back(be);
      end else begin
        data1.push_back(data);
        be1.push_back(be);
        write_data1.push_back(data);
        write_be1.push_back(be);
      end
      count[port]++;
      close();
      return count[port] - 1;
    endfunction

    function void store_done(int port, int index);
      if (index + 1 > done[port]) done[port] = index + 1;
      collect();
    endfunction

    function void add_load(int serial, int port, output int prefix, output int lower);
      prefix = count[port];
      lower  = done[1-port];
      load_serial.push_back(serial);
      load_port.push_back(port);
      load_prefix.push_back(prefix);
      load_lower.push_back(lower);
    endfunction

    function void forget_load(int serial);
      foreach (load_serial[i])
        if (load_serial[i] == serial) begin
          load_serial.delete(i);
          load_port.delete(i);
          load_prefix.delete(i);
          load_lower.delete(i);
          return;
        end
    endfunction

    // A load must have seen the value of a matching state
    function bit check_load(int serial, int port, int prefix, int lower, sector_t value,
                            output string expected);
      lin_state_t match[$];
      int         shown = 0;
      expected = "";
      foreach (states[i])
        if (applied(states[i], port) == prefix && applied(states[i], 1 - port) >= lower) begin
          if (states[i].value == value) match.push_back(states[i]);
          else if (shown < 4) begin
            expected = {expected, " ", short(states[i].value)};
            if (shown == 0) expected = {expected, $sformatf(" (differs in %h)", states[i].value ^ value)};
            shown++;
          end
        end
      forget_load(serial);
      if (match.size() == 0) begin
        collect();
        return 0;
      end

      // Overlapping loads leave the histories open, a lone load pins them
      if (load_serial.size() == 0) begin
        int i = 0;
        while (i < match.size()) begin
          for (int p = 0; p < 2; p++)
            if (applied(match[i], p) < count[p]) begin
              lin_state_t next = child(match[i], p);
              if (!listed(match, next)) match.push_back(next);
            end
          i++;
        end
        states = match;
      end
      collect();
      return 1;
    endfunction

    // Write message at the L2: the oldest expected write of either port
    function bit write_seen(sector_t data, be_t be);
      if (write_data0.size() != 0 && write_data0[0] == data && write_be0[0] == be) begin
        void'(write_data0.pop_front());
        void'(write_be0.pop_front());
        return 1;
      end
      if (write_data1.size() != 0 && write_data1[0] == data && write_be1[0] == be) begin
        void'(write_data1.pop_front());
        void'(write_be1.pop_front());
        return 1;
      end
      return 0;
    endfunction

    function int writes_expected();
      return write_data0.size() + write_data1.size();
    endfunction

    function bit quiet();
      return load_serial.size() == 0 && done[0] == count[0] && done[1] == count[1] &&
             writes_expected() == 0;
    endfunction

    // The L2 image must be one of the complete histories
    function bit holds(sector_t value);
      foreach (states[i])
        if (states[i].n0 == count[0] && states[i].n1 == count[1] && states[i].value == value)
          return 1;
      return 0;
    endfunction

    // Restart from the L2 image after the core domain lost its requests
    function void restart(sector_t value);
      lin_state_t first;
      data0.delete();
      data1.delete();
      be0.delete();
      be1.delete();
      write_data0.delete();
      write_data1.delete();
      write_be0.delete();
      write_be1.delete();
      load_serial.delete();
      load_port.delete();
      load_prefix.delete();
      load_lower.delete();
      base  = count;
      done  = count;
      first.n0    = count[0];
      first.n1    = count[1];
      first.value = value;
      states.delete();
      states.push_back(first);
    endfunction
  endclass

  // =========================================================================
  // One request in flight
  // =========================================================================
  class ref_request;
    int          port;
    logic [11:0] id;
    logic [1:0]  op;
    logic [39:0] addr;
    bit          err;
    longint      accepted;
    int          serial;
    int          index;
    int          lower;
    ref_sector   sector;
  endclass

  // =========================================================================
  // Tags, PLRU, accessed masks and predictor, one access at a time
  // =========================================================================
  // Valid only while the bench lets every access finish before the next one
  // in the same set, and keeps lookups off predictor entries being updated.
  class ref_cache;
    bit          valid    [BANKS][SETS][WAYS];
    logic [24:0] tag      [BANKS][SETS][WAYS];
    logic [3:0]  present  [BANKS][SETS][WAYS];
    logic [7:0]  owner    [BANKS][SETS][WAYS];
    logic [3:0]  accessed [BANKS][SETS][WAYS];
    logic [2:0]  plru     [BANKS][SETS];
    bit          enabled  [BANKS];
    logic [2:0]  counter  [PRED_ENTRIES];
    bit          known    [PRED_ENTRIES];
    int          dense;
    int          sparse;
    int          line;
    int          records;

    function new();
      dense  = int'(DENSE_RESET);
      sparse = int'(SPARSE_RESET);
      line   = int'(LINE_RESET);
      reset();
    endfunction

    function void clear();
      for (int b = 0; b < BANKS; b++) clear_bank(b);
    endfunction

    function void clear_bank(int b);
        for (int s = 0; s < SETS; s++) begin
          plru[b][s] = '0;
          for (int w = 0; w < WAYS; w++) begin
            valid[b][s][w]    = 0;
            tag[b][s][w]      = '0;
            present[b][s][w]  = '0;
            owner[b][s][w]    = '0;
            accessed[b][s][w] = '0;
          end
        end
    endfunction

    // A bank switched off or on clears its lines and sends no records
    function void set_enables(logic [7:0] mask);
      for (int b = 0; b < BANKS; b++)
        if (enabled[b] != mask[b]) begin
          clear_bank(b);
          enabled[b] = mask[b];
        end
    endfunction

    function void reset();
      clear();
      records = 0;
      for (int b = 0; b < BANKS; b++) enabled[b] = 1;
      for (int i = 0; i < PRED_ENTRIES; i++) begin
        counter[i] = PRED_RESET;
        known[i]   = 1;
      end
    endfunction

    function void forget(int first, int last);
      for (int i = first; i <= last; i++) known[i] = 0;
    endfunction

    // Tree PLRU: root picks a pair, each leaf bit picks a way in its pair
    function void touch(int b, int s, int w);
      if (w < 2) begin
        plru[b][s][0] = 1'b1;
        plru[b][s][1] = (w == 0);
      end else begin
        plru[b][s][0] = 1'b0;
        plru[b][s][2] = (w == 2);
      end
    endfunction

    function int victim(int b, int s);
      for (int w = 0; w < WAYS; w++)
        if (!valid[b][s][w]) return w;
      if (plru[b][s][0] == 1'b0) return plru[b][s][1] ? 1 : 0;
      return plru[b][s][2] ? 3 : 2;
    endfunction

    function int lookup(int b, int s, logic [24:0] t);
      for (int w = 0; w < WAYS; w++)
        if (valid[b][s][w] && tag[b][s][w] == t) return w;
      return -1;
    endfunction

    function void record(logic [7:0] pc, logic [3:0] mask);
      int n = popcount4(mask);
      records++;
      if (n >= dense) begin
        if (counter[pc] != 3'd7) counter[pc] = counter[pc] + 3'd1;
      end else if (n <= sparse) begin
        if (counter[pc] != 3'd0) counter[pc] = counter[pc] - 3'd1;
      end
    endfunction

    function bit whole(logic [7:0] pc);
      return int'(counter[pc]) >= line;
    endfunction

    // Returns the sector mask of the read it sends, zero on a hit
    function logic [3:0] load(logic [39:0] addr, logic [7:0] pc);
      int          b   = int'(addr[9:7]);
      int          s   = int'(addr[14:10]);
      logic [24:0] t   = addr[39:15];
      logic [3:0]  one = 4'b0001 << addr[6:5];
      logic [3:0]  mask;
      int          w   = lookup(b, s, t);
      if (!enabled[b]) return whole(pc) ? 4'b1111 : one;
      if (w >= 0) begin
        accessed[b][s][w] |= one;
        touch(b, s, w);
        if ((present[b][s][w] & one) != 0) return 4'b0000;
        mask = whole(pc) ? ~present[b][s][w] : one;
        present[b][s][w] |= mask;
        return mask;
      end
      w = victim(b, s);
      if (valid[b][s][w]) record(owner[b][s][w], accessed[b][s][w]);
      mask               = whole(pc) ? 4'b1111 : one;
      valid[b][s][w]     = 1;
      tag[b][s][w]       = t;
      present[b][s][w]   = mask;
      owner[b][s][w]     = pc;
      accessed[b][s][w]  = one;
      touch(b, s, w);
      return mask;
    endfunction

    function int way_of(logic [39:0] addr);
      return lookup(int'(addr[9:7]), int'(addr[14:10]), addr[39:15]);
    endfunction
  endclass

  // =========================================================================
  // Scoreboard
  // =========================================================================
  class whelk_ref;
    ref_sector  sectors [saddr_t];
    sector_t    memory  [saddr_t];
    ref_request pending [logic [12:0]];
    ref_cache   cache;
    longint     cycle;
    int         errors;
    int         serial;
    int         outstanding [2];
    int         state_peak;

    // Expected L2 reads while the cache model is exact
    bit         check_reads;
    bit         sector_only;
    line_t      expect_line [$];
    logic [3:0] expect_mask [$];

    // Counts
    int         loads;
    int         stores;
    int         err_responses;
    int         l2_reads;
    int         l2_writes;

    function new();
      cache       = new();
      cycle       = 0;
      errors      = 0;
      serial      = 0;
      outstanding = '{0, 0};
      state_peak  = 1;
      check_reads = 0;
      sector_only = 0;
      loads = 0; stores = 0; err_responses = 0; l2_reads = 0; l2_writes = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40) $display("BENCH ERROR cycle %0d: %s", cycle, message);
    endfunction

    function sector_t read_memory(saddr_t addr);
      if (memory.exists(addr)) return memory[addr];
      return initial_sector(addr);
    endfunction

    function ref_sector sector_at(saddr_t addr);
      if (!sectors.exists(addr)) begin
        ref_sector item = new(read_memory(addr));
        sectors[addr] = item;
      end
      return sectors[addr];
    endfunction

    function bit busy(int port, logic [11:0] id);
      return pending.exists({port[0], id});
    endfunction

    // ----------------------------------------------------------------------
    // Port events
    // ----------------------------------------------------------------------
    function void accept(int port, logic [11:0] id, logic [1:0] op, logic [39:0] addr,
                         sector_t data, be_t be, longint now);
      ref_request request;
      logic [12:0] key = {port[0], id};
      if (pending.exists(key)) begin
        fail($sformatf("port %0d id %03h issued while outstanding", port, id));
        return;
      end
      request          = new();
      request.port     = port;
      request.id       = id;
      request.op       = op;
      request.addr     = addr;
      request.err      = (addr[4:0] != 5'd0) || op[1];
      request.accepted = now;
      request.serial   = serial++;
      if (!request.err) begin
        request.sector = sector_at(addr[39:5]);
        if (op == OP_STORE) begin
          request.index = request.sector.add_store(port, data, be);
          if (request.sector.states.size() > state_peak)
            state_peak = request.sector.states.size();
          if (request.sector.states.size() > STATE_LIMIT)
            fail($sformatf("model limit: %0d histories on sector %h", request.sector.states.size(), addr[39:5]));
        end else begin
          request.sector.add_load(request.serial, port, request.index, request.lower);
        end
      end
      pending[key] = request;
      outstanding[port]++;
    endfunction

    function void respond(int port, logic [11:0] id, logic [1:0] op, sector_t data, bit err,
                          longint now);
      ref_request request;
      logic [12:0] key = {port[0], id};
      string expected;
      if (!pending.exists(key)) begin
        fail($sformatf("port %0d response for id %03h with none outstanding", port, id));
        return;
      end
      request = pending[key];
      pending.delete(key);
      outstanding[port]--;
      if (op !== request.op)
        fail($sformatf("port %0d id %03h op %0d echoed as %0d", port, id, request.op, op));
      if (err !== request.err)
        fail($sformatf("port %0d id %03h addr %h op %0d err %0d, expected %0d",
                       port, id, request.addr, request.op, err, request.err));
      if (request.err) begin
        err_responses++;
        if (data !== '0) fail($sformatf("port %0d id %03h error response with data", port, id));
        return;
      end
      if (request.op == OP_STORE) begin
        stores++;
        if (data !== '0) fail($sformatf("port %0d id %03h store response with data", port, id));
        request.sector.store_done(port, request.index);
        return;
      end
      loads++;
      if (!request.sector.check_load(request.serial, port, request.index, request.lower, data, expected))
        fail($sformatf("port %0d id %03h load %h returned %s, expected one of%s (accepted cycle %0d)",
                       port, id, request.addr, short(data), expected, request.accepted));
    endfunction

    // ----------------------------------------------------------------------
    // L2 events
    // ----------------------------------------------------------------------
    function void l2_write(line_t line, logic [1:0] sector, sector_t data, be_t be);
      saddr_t addr = {line, sector};
      l2_writes++;
      if (!sectors.exists(addr) || !sectors[addr].write_seen(data, be))
        fail($sformatf("L2 write to sector %h matches no store in flight", addr));
      memory[addr] = merge(read_memory(addr), data, be);
    endfunction

    function void l2_read(line_t line, logic [3:0] mask);
      l2_reads++;
      if (sector_only && popcount4(mask) != 1)
        fail($sformatf("L2 read of line %h mask %b while sector-only fetch is forced", line, mask));
      if (!check_reads) return;
      foreach (expect_line[i])
        if (expect_line[i] == line) begin
          if (expect_mask[i] != mask)
            fail($sformatf("L2 read of line %h mask %b, expected mask %b", line, mask, expect_mask[i]));
          expect_line.delete(i);
          expect_mask.delete(i);
          return;
        end
      fail($sformatf("unexpected L2 read of line %h mask %b", line, mask));
    endfunction

    // ----------------------------------------------------------------------
    // Cache model front end for the exact phases
    // ----------------------------------------------------------------------
    function void model_load(logic [39:0] addr, logic [7:0] pc);
      logic [3:0] mask = cache.load(addr, pc);
      if (mask != 4'b0000) begin
        expect_line.push_back(addr[39:7]);
        expect_mask.push_back(mask);
      end
    endfunction

    function void reads_done();
      foreach (expect_line[i])
        fail($sformatf("expected L2 read of line %h mask %b never came", expect_line[i], expect_mask[i]));
      expect_line.delete();
      expect_mask.delete();
    endfunction

    // ----------------------------------------------------------------------
    // Core reset: requests in flight are lost, the L2 image is the truth
    // ----------------------------------------------------------------------
    function void core_reset();
      foreach (sectors[addr]) begin
        if (sectors[addr].quiet() && !sectors[addr].holds(read_memory(addr)))
          fail($sformatf("L2 image of sector %h before reset is no store order", addr));
        sectors[addr].restart(read_memory(addr));
      end
      pending.delete();
      outstanding = '{0, 0};
      expect_line.delete();
      expect_mask.delete();
      cache.reset();
    endfunction

    function void show_pending(int limit);
      int shown = 0;
      foreach (pending[key])
        if (shown < limit) begin
          $display("  outstanding: port %0d id %03h addr %h op %0d accepted cycle %0d",
                   pending[key].port, pending[key].id, pending[key].addr, pending[key].op,
                   pending[key].accepted);
          shown++;
        end
    endfunction

    // ----------------------------------------------------------------------
    // End of run
    // ----------------------------------------------------------------------
    function void final_check();
      int lost = 0;
      foreach (pending[key]) begin
        lost++;
        if (lost <= 8)
          fail($sformatf("port %0d id %03h addr %h op %0d never answered (accepted cycle %0d)",
                         pending[key].port, pending[key].id, pending[key].addr, pending[key].op,
                         pending[key].accepted));
      end
      if (lost > 8) fail($sformatf("%0d requests never answered", lost));
      foreach (sectors[addr]) begin
        if (sectors[addr].writes_expected() != 0)
          fail($sformatf("sector %h: %0d store writes never reached the L2", addr,
                         sectors[addr].writes_expected()));
        else if (sectors[addr].quiet() && !sectors[addr].holds(read_memory(addr)))
          fail($sformatf("L2 image of sector %h %s is no order of its stores", addr,
                         short(read_memory(addr))));
      end
      reads_done();
    endfunction
  endclass

  // Shared by the bench modules
  whelk_ref scoreboard;

endpackage
