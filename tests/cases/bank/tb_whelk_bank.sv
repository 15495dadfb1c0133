// ---------------------------------------------------------------------------
// tb_whelk_bank.sv  Unit testbench of the cache bank
// ---------------------------------------------------------------------------
module tb_whelk_bank
  import whelk_pkg::*;
#(
  parameter int ENTRIES = 24
);

  localparam int LINES    = 128;
  localparam int RANDOM   = 16;
  localparam int REQUESTS = 6000;
  localparam int AFTER    = 600;

  logic                clk = 1'b0;
  logic                rst_n;

  logic                req_valid;
  logic                req_port;
  logic [LINE_W-1:0]   req_line;
  logic [SECTOR_W-1:0] req_sector;
  logic [PC_W-1:0]     req_pc;
  logic [ID_W-1:0]     req_id;
  logic [OP_W-1:0]     req_op;
  logic [DATA_W-1:0]   req_data;
  logic [BE_W-1:0]     req_be;
  logic                req_whole;
  logic                req_err;
  logic                req_credit;
  logic                rsp_valid;
  logic                rsp_port;
  logic [ID_W-1:0]     rsp_id;
  logic [OP_W-1:0]     rsp_op;
  logic                rsp_err;
  logic [DATA_W-1:0]   rsp_data;
  logic                rsp_ready;
  logic                miss_valid;
  logic                miss_write;
  logic [LINE_W-1:0]   miss_line;
  logic [SECTORS-1:0]  miss_sectors;
  logic [DATA_W-1:0]   miss_data;
  logic [BE_W-1:0]     miss_be;
  logic [SLOT_W-1:0]   miss_slot;
  logic                miss_ready;
  logic                fill_valid;
  logic [SLOT_W-1:0]   fill_slot;
  logic [SECTOR_W-1:0] fill_sector;
  logic [DATA_W-1:0]   fill_data;
  logic                fill_credit;
  logic                evict_valid;
  logic [PC_W-1:0]     evict_pc;
  logic [SECTORS-1:0]  evict_mask;
  logic                evict_credit;
  logic                cfg_enable;
  logic                idle;
  logic                clearing;
  logic                bist_active;
  logic [1:0]          bist_op;
  logic [7:0]          bist_addr;
  logic                bist_data;
  logic                bist_clear;
  logic [7:0]          bist_fail;
  logic [63:0]         bist_fail_addr;
  logic [7:0]          scan_out;

  whelk_bank #(
    .MSHR_ENTRIES (ENTRIES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_port       (req_port),
    .req_line       (req_line),
    .req_sector     (req_sector),
    .req_pc         (req_pc),
    .req_id         (req_id),
    .req_op         (req_op),
    .req_data       (req_data),
    .req_be         (req_be),
    .req_whole      (req_whole),
    .req_err        (req_err),
    .req_credit     (req_credit),
    .rsp_valid      (rsp_valid),
    .rsp_port       (rsp_port),
    .rsp_id         (rsp_id),
    .rsp_op         (rsp_op),
    .rsp_err        (rsp_err),
    .rsp_data       (rsp_data),
    .rsp_ready      (rsp_ready),
    .miss_valid     (miss_valid),
    .miss_write     (miss_write),
    .miss_line      (miss_line),
    .miss_sectors   (miss_sectors),
    .miss_data      (miss_data),
    .miss_be        (miss_be),
    .miss_slot      (miss_slot),
    .miss_ready     (miss_ready),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_sector    (fill_sector),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit),
    .evict_valid    (evict_valid),
    .evict_pc       (evict_pc),
    .evict_mask     (evict_mask),
    .evict_credit   (evict_credit),
    .cfg_enable     (cfg_enable),
    .idle           (idle),
    .clearing       (clearing),
    .bist_active    (bist_active),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #5 clk = ~clk;

  // Reference and L2 memories
  logic [DATA_W-1:0] ref_mem [LINES*SECTORS];
  logic [DATA_W-1:0] l2_mem  [LINES*SECTORS];

  // Even lines in set 3, odd lines in set 7
  function automatic logic [LINE_W-1:0] line_of(int index);
    logic [TAG_W-1:0] tag;
    logic [SET_W-1:0] set;
    tag = TAG_W'(index / 2);
    set = (index % 2 == 0) ? 5'd3 : 5'd7;
    return {tag, set};
  endfunction

  function automatic int index_of(logic [LINE_W-1:0] line);
    return 2 * int'(line[SET_W+5:SET_W]) + ((line[SET_W-1:0] == 5'd7) ? 1 : 0);
  endfunction

  function automatic logic [DATA_W-1:0] initial_word(int index, int sector);
    logic [DATA_W-1:0] word;
    for (int part = 0; part < 8; part++) begin
      word[32*part +: 32] = 32'(index * 4 + sector) * 32'h9E37_79B1 + 32'(part) * 32'h0100_0193;
    end
    return word;
  endfunction

  function automatic logic [DATA_W-1:0] merge_bytes(logic [DATA_W-1:0] old, logic [DATA_W-1:0] data, logic [BE_W-1:0] be);
    logic [DATA_W-1:0] word;
    for (int b = 0; b < BE_W; b++) begin
      word[8*b +: 8] = be[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return word;
  endfunction

  // Expected responses by id
  logic              expect_pending [1 << ID_W];
  logic [DATA_W-1:0] expect_data    [1 << ID_W];
  logic [OP_W-1:0]   expect_op      [1 << ID_W];
  logic              expect_err     [1 << ID_W];
  logic              expect_port    [1 << ID_W];
  int                sent_cycle     [1 << ID_W];
  int                least_latency;

  // L2 model: messages in order, fills later in any order
  typedef struct packed {
    logic [SLOT_W-1:0]   slot;
    logic [SECTOR_W-1:0] sector;
    logic [DATA_W-1:0]   data;
    int                  due;
    int                  index;
  } fill_t;

  // Directed requests, sent ahead of random ones
  typedef struct packed {
    int                index;
    int                sector;
    logic [OP_W-1:0]   op;
    logic [BE_W-1:0]   be;
    logic              whole;
  } order_t;

  order_t orders [$];
  logic   fill_hold;
  int     fill_want_index;
  int     fill_want_sector;
  logic   rsp_stall;
  logic   directed;
  logic   evict_hold;

  fill_t fills [$];
  int    cycle;
  int    sent;
  int    received;
  int    errors;
  int    credits;
  int    fill_credits;
  int    evict_out;
  int    evict_delay [$];
  int    records;
  int    disable_at;
  int    limit;

  // One pass of a March element over every address
  task automatic march(logic [1:0] op, logic data);
    for (int address = 0; address < 256; address++) begin
      @(posedge clk);
      bist_op   <= op;
      bist_addr <= 8'(address);
      bist_data <= data;
    end
    @(posedge clk);
    bist_op <= BIST_NONE;
    repeat (4) @(posedge clk);
  endtask

  task automatic fail(string what);
    errors++;
    if (errors < 10) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Directed steps
  task automatic order(int index, int sector, logic [OP_W-1:0] op, logic [BE_W-1:0] be, logic whole);
    order_t item;
    item.index  = index;
    item.sector = sector;
    item.op     = op;
    item.be     = be;
    item.whole  = whole;
    orders.push_back(item);
  endtask

  function automatic logic fill_owed(int index, int sector);
    for (int f = 0; f < fills.size(); f++) begin
      if (fills[f].index == index && fills[f].sector == SECTOR_W'(sector)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic await_read(string name, int index, int sector);
    int waited;
    waited = 0;
    while (!fill_owed(index, sector) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 500) begin
      fail($sformatf("%s: no read for line %0d sector %0d", name, index, sector));
    end
  endtask

  task automatic release_fill(int index, int sector);
    fill_want_sector = sector;
    fill_want_index  = index;
  endtask

  task automatic settle(string name);
    int waited;
    waited = 0;
    rsp_stall = 1'b0;
    fill_hold = 1'b0;
    @(posedge clk);
    while (!(received == sent && orders.size() == 0 && fills.size() == 0 && fill_want_index < 0 && idle) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 3000) begin
      fail($sformatf("%s: %0d of %0d responses", name, received, sent));
      fill_want_index = -1;
    end
  endtask

  // Requests
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      int  index;
      int  sector;
      int  pick;
      logic [OP_W-1:0]   op;
      logic              err;
      logic [BE_W-1:0]   be;
      logic [DATA_W-1:0] data;
      logic [ID_W-1:0]   id;
      logic              whole;
      logic              go;
      go = 1'b0;
      req_valid <= 1'b0;
      if (req_credit) begin
        credits = credits + 1;
      end
      if (orders.size() > 0 && credits > 0 && !clearing) begin
        order_t order;
        order  = orders.pop_front();
        index  = order.index;
        sector = order.sector;
        op     = order.op;
        be     = order.be;
        err    = 1'b0;
        whole  = order.whole;
        go     = 1'b1;
      end else if (sent < limit && credits > 0 && !clearing && ($urandom_range(0, 3) != 0)) begin
        index  = $urandom_range(0, RANDOM - 1);
        sector = $urandom_range(0, 3);
        pick   = $urandom_range(0, 99);
        err    = 1'b0;
        op     = (pick < 50) ? OP_LOAD : OP_STORE;
        if (pick >= 96) begin
          op = 2'(pick % 4);
          err = (pick == 99);
        end
        be = '1;
        if ($urandom_range(0, 1) == 1) begin
          for (int b = 0; b < BE_W; b++) begin
            be[b] = $urandom_range(0, 1) == 1;
          end
        end
        whole = $urandom_range(0, 2) == 0;
        go    = 1'b1;
      end
      if (go) begin
        for (int part = 0; part < 8; part++) begin
          data[32*part +: 32] = $urandom();
        end
        id = ID_W'(sent);
        if (expect_pending[id]) begin
          fail("id reused while pending");
        end
        expect_pending[id] = 1'b1;
        expect_op[id]      = op;
        expect_err[id]     = err || op[1];
        expect_port[id]    = id[0];
        expect_data[id]    = '0;
        sent_cycle[id]     = cycle;
        if (!err && op == OP_LOAD) begin
          expect_data[id] = ref_mem[index * 4 + sector];
        end
        if (!err && op == OP_STORE) begin
          ref_mem[index * 4 + sector] = merge_bytes(ref_mem[index * 4 + sector], data, be);
        end
        req_valid  <= 1'b1;
        req_port   <= id[0];
        req_line   <= line_of(index);
        req_sector <= SECTOR_W'(sector);
        req_pc     <= PC_W'($urandom_range(0, 15));
        req_id     <= id;
        req_op     <= op;
        req_data   <= data;
        req_be     <= be;
        req_whole  <= whole;
        req_err    <= err;
        credits = credits - 1;
        sent    = sent + 1;
      end
    end
  end

  // Responses
  always @(posedge clk) begin
    if (rst_n) begin
      rsp_ready <= directed ? !rsp_stall : ($urandom_range(0, 4) != 0);
      if (rsp_valid && rsp_ready) begin
        received++;
        if (!expect_pending[rsp_id]) begin
          fail($sformatf("unexpected response id %0d", rsp_id));
        end else begin
          expect_pending[rsp_id] = 1'b0;
          if (cycle - sent_cycle[rsp_id] < least_latency) begin
            least_latency = cycle - sent_cycle[rsp_id];
          end
          if (rsp_op !== expect_op[rsp_id] || rsp_err !== expect_err[rsp_id] || rsp_port !== expect_port[rsp_id]) begin
            fail($sformatf("id %0d: op %0d err %0d port %0d", rsp_id, rsp_op, rsp_err, rsp_port));
          end
          if (rsp_data !== expect_data[rsp_id]) begin
            fail($sformatf("id %0d: data %h expected %h", rsp_id, rsp_data[31:0], expect_data[rsp_id][31:0]));
          end
        end
      end
    end else begin
      rsp_ready <= 1'b0;
    end
  end

  // L2 side
  always @(posedge clk) begin
    if (!rst_n) begin
      miss_ready   <= 1'b0;
      fill_valid   <= 1'b0;
      evict_credit <= 1'b0;
    end else begin
      miss_ready <= directed || ($urandom_range(0, 2) != 0);
      if (miss_valid && miss_ready) begin
        int index;
        index = index_of(miss_line);
        if (miss_write) begin
          if ($countones(miss_sectors) != 1 || miss_slot != 0) begin
            fail("bad write message");
          end
          for (int s = 0; s < SECTORS; s++) begin
            if (miss_sectors[s]) begin
              l2_mem[index * 4 + s] = merge_bytes(l2_mem[index * 4 + s], miss_data, miss_be);
            end
          end
        end else begin
          if (miss_sectors == 0) begin
            fail("read message without sectors");
          end
          for (int s = 0; s < SECTORS; s++) begin
            if (miss_sectors[s]) begin
              fill_t fill;
              fill.slot   = miss_slot;
              fill.sector = SECTOR_W'(s);
              fill.data   = l2_mem[index * 4 + s];
              fill.due    = cycle + $urandom_range(4, 60);
              fill.index  = index;
              fills.push_back(fill);
            end
          end
        end
      end

      if (fill_credit) begin
        fill_credits = fill_credits + 1;
      end
      fill_valid <= 1'b0;
      if (fill_want_index >= 0) begin
        for (int f = 0; f < fills.size(); f++) begin
          if (fill_credits > 0 && fill_want_index >= 0 && fills[f].index == fill_want_index && fills[f].sector == SECTOR_W'(fill_want_sector)) begin
            fill_valid  <= 1'b1;
            fill_slot   <= fills[f].slot;
            fill_sector <= fills[f].sector;
            fill_data   <= fills[f].data;
            fills.delete(f);
            fill_credits    = fill_credits - 1;
            fill_want_index = -1;
          end
        end
      end else if (fill_credits > 0 && fills.size() > 0 && !fill_hold) begin
        int pick;
        pick = $urandom_range(0, fills.size() - 1);
        if (fills[pick].due <= cycle) begin
          fill_valid  <= 1'b1;
          fill_slot   <= fills[pick].slot;
          fill_sector <= fills[pick].sector;
          fill_data   <= fills[pick].data;
          fills.delete(pick);
          fill_credits = fill_credits - 1;
        end
      end

      evict_credit <= 1'b0;
      if (evict_valid) begin
        records++;
        evict_out++;
        if (evict_out > EVICT_Q_DEPTH) begin
          fail("eviction record without credit");
        end
        if (evict_mask == 0) begin
          fail("eviction record with empty mask");
        end
        evict_delay.push_back(cycle + $urandom_range(1, 8));
      end
      if (!evict_hold && evict_delay.size() > 0 && evict_delay[0] <= cycle) begin
        void'(evict_delay.pop_front());
        evict_credit <= 1'b1;
        evict_out--;
      end
    end
  end

  // Coverage of the bank's cases
  int replays;
  int merges;
  int allocations;
  int whole_lines;
  int no_installs;
  int closes;
  int partial_merges;
  int forwards;
  int multi_targets;

  always @(posedge clk) begin
    if (rst_n) begin
      replays        += int'(dut.replay);
      merges         += int'(dut.s2_load && dut.mshr_merge_found && !dut.mshr_merge_full);
      allocations    += int'(dut.allocate);
      whole_lines    += int'(dut.allocate && ($countones(dut.allocate_sectors) > 1));
      no_installs    += int'(dut.allocate && dut.no_install);
      closes         += int'(dut.s2_store && dut.u_mshr.closing != 0);
      partial_merges += int'(dut.s4_partial_write_q);
      forwards       += int'(dut.s2_valid_q && dut.s3_tag_write_q && dut.s2_set_match_q);
      multi_targets  += int'(dut.release_entry && dut.mshr_release_count > 1);
    end
  end

  // Mode changes
  always @(posedge clk) begin
    if (sent == disable_at) begin
      cfg_enable <= 1'b0;
    end
    if (sent == disable_at + 800) begin
      cfg_enable <= 1'b1;
    end
  end

  // Control outputs known after reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({req_credit, rsp_valid, miss_valid, fill_credit, evict_valid, idle, clearing, bist_fail})) begin
      fail("unknown control output");
    end
    if (rst_n && rsp_valid && $isunknown({rsp_port, rsp_id, rsp_op, rsp_err, rsp_data})) begin
      fail("unknown response field");
    end
    if (rst_n && miss_valid && $isunknown({miss_write, miss_line, miss_sectors, miss_slot, miss_data, miss_be})) begin
      fail("unknown miss message field");
    end
  end

  // Pipeline and queue rules
  int   gap_held;
  logic measure;
  int   issues;
  int   issue_first;
  int   issue_last;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.s4_partial_write_q && (dut.s3_data_read_q || dut.s3_data_write_q)) begin
        fail("data pair access meets a partial-store write");
      end
      if (dut.u_response_queue.u_queue.push && !dut.u_response_queue.u_queue.pop && (&dut.u_response_queue.u_queue.fill_q)) begin
        fail("response queue overflow");
      end
      if (dut.u_miss_queue.u_queue.push && !dut.u_miss_queue.u_queue.pop && (&dut.u_miss_queue.u_queue.fill_q)) begin
        fail("miss queue overflow");
      end
      if (dut.s2_load && dut.mshr_merge_found && dut.s2_present_hit) begin
        fail("load hit with an open entry for its sector");
      end
      gap_held += int'(dut.s1_valid_q && dut.s1_partial_q && dut.s1_stall && dut.fill_issue_valid);
      if (measure && dut.request_go) begin
        if (issues == 0) begin
          issue_first = cycle;
        end
        issues++;
        issue_last = cycle;
      end
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > 40 * (REQUESTS + AFTER)) begin
      $display("requests %0d responses %0d: time-out", sent, received);
      $error("FAIL");
      $finish;
    end
  end

  initial begin
    for (int i = 0; i < LINES * SECTORS; i++) begin
      ref_mem[i] = initial_word(i / 4, i % 4);
      l2_mem[i]  = ref_mem[i];
    end
    for (int i = 0; i < (1 << ID_W); i++) begin
      expect_pending[i] = 1'b0;
    end
    cycle        = 0;
    least_latency  = 1000;
    replays        = 0;
    merges         = 0;
    allocations    = 0;
    whole_lines    = 0;
    no_installs    = 0;
    closes         = 0;
    partial_merges = 0;
    forwards       = 0;
    multi_targets  = 0;
    sent         = 0;
    received     = 0;
    errors       = 0;
    credits      = BANK_INQ_DEPTH;
    fill_credits = BANK_FILLQ_DEPTH;
    evict_out    = 0;
    records      = 0;
    disable_at   = 1 << 30;
    limit        = 0;
    gap_held     = 0;
    measure      = 1'b0;
    issues       = 0;
    issue_first  = 0;
    issue_last   = 0;
    orders.delete();
    fill_hold        = 1'b0;
    fill_want_index  = -1;
    fill_want_sector = 0;
    rsp_stall        = 1'b0;
    directed         = 1'b1;
    evict_hold       = 1'b0;
    bist_active  = 1'b0;
    bist_op      = BIST_NONE;
    bist_addr    = 8'd0;
    bist_data    = 1'b0;
    bist_clear   = 1'b0;
    cfg_enable   = 1'b1;
    rst_n        = 1'b0;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    wait (!clearing);
    repeat (2) @(posedge clk);

    // F3: a load reaches the tag stage as the fill of its no-install entry
    // finishes. Four loads pend every way of the set first.
    for (int delay = 0; delay < 6; delay++) begin
      int first;
      first = 2 * (8 + 5 * delay) + delay % 2;
      fill_hold = 1'b1;
      for (int line = 0; line < 5; line++) begin
        order(first + 2 * line, 0, OP_LOAD, '1, 1'b0);
      end
      await_read("no-install", first + 8, 0);
      release_fill(first + 8, 0);
      wait (fill_want_index < 0);
      repeat (delay) @(posedge clk);
      order(first + 8, 0, OP_LOAD, '1, 1'b0);
      settle($sformatf("no-install delay %0d", delay));
    end

    // F3 in a disabled bank, where every load is a no-install miss
    cfg_enable = 1'b0;
    wait (clearing);
    wait (!clearing);
    for (int delay = 0; delay < 6; delay++) begin
      fill_hold = 1'b1;
      order(20 + delay, 1, OP_LOAD, '1, 1'b0);
      await_read("disabled", 20 + delay, 1);
      release_fill(20 + delay, 1);
      wait (fill_want_index < 0);
      repeat (delay) @(posedge clk);
      order(20 + delay, 1, OP_LOAD, '1, 1'b0);
      settle($sformatf("disabled delay %0d", delay));
    end
    cfg_enable = 1'b1;
    wait (clearing);
    wait (!clearing);

    // F2: a partial store held in the input stage by a fill's tag write,
    // with the next fill of the line waiting behind it
    for (int step = 0; step < 20; step++) begin
      int line;
      line = 80 + step;
      fill_hold = 1'b1;
      order(line, 0, OP_LOAD, '1, 1'b1);
      await_read("partial", line, 3);
      release_fill(line, 1);
      for (int offset = 0; offset < 6; offset++) begin
        if (offset == step % 4) begin
          order(line, 1, OP_STORE, 32'h0F0F_00FF, 1'b0);
        end
        if (offset == step / 4) begin
          wait (fill_want_index < 0);
          release_fill(line, 2);
        end
        @(posedge clk);
      end
      wait (fill_want_index < 0);
      order(line, 1, OP_LOAD, '1, 1'b0);
      order(line, 2, OP_LOAD, '1, 1'b0);
      settle($sformatf("partial step %0d", step));
    end

    // F1: fill targets sent while stores fill the response queue
    for (int delay = 0; delay < 8; delay++) begin
      int line;
      line = 104 + delay;
      fill_hold = 1'b1;
      for (int target = 0; target < 4; target++) begin
        order(line, 3, OP_LOAD, '1, 1'b0);
      end
      await_read("targets", line, 3);
      repeat (4) @(posedge clk);
      rsp_stall = 1'b1;
      for (int store = 0; store < 8; store++) begin
        order(store, store % 4, OP_STORE, '1, 1'b0);
      end
      repeat (delay) @(posedge clk);
      release_fill(line, 3);
      repeat (16) @(posedge clk);
      rsp_stall = 1'b0;
      repeat (delay % 3) @(posedge clk);
      rsp_stall = 1'b1;
      @(posedge clk);
      settle($sformatf("targets delay %0d", delay));
    end

    // A record that waits for a credit keeps the bank from idle. Set 3 is
    // filled with four valid lines, then three loads of absent lines each
    // evict one while the top returns no credit, so the third record stays
    // in the bank's slot.
    for (int line = 112; line < 120; line += 2) begin
      order(line, 0, OP_LOAD, '1, 1'b0);
    end
    settle("record wait, set filled");
    wait (evict_out == 0);
    begin
      int   first;
      int   waited;
      int   idle_waiting;
      int   idle_leaving;
      logic left;
      evict_hold = 1'b1;
      first      = records;
      order(120, 1, OP_LOAD, '1, 1'b0);
      order(122, 2, OP_LOAD, '1, 1'b0);
      order(126, 3, OP_LOAD, '1, 1'b0);
      waited = 0;
      while (!(received == sent && orders.size() == 0 && fills.size() == 0) && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      repeat (20) @(posedge clk);
      if (records - first != EVICT_Q_DEPTH) begin
        fail($sformatf("record wait: %0d records sent on %0d credits", records - first, EVICT_Q_DEPTH));
      end

      // Low while the record waits, then up to the cycle in which it leaves
      idle_waiting = 0;
      for (int count = 0; count < 50; count++) begin
        @(posedge clk);
        idle_waiting += int'(idle);
      end
      evict_hold   = 1'b0;
      idle_leaving = 0;
      left         = 1'b0;
      for (int count = 0; count < 50 && !left; count++) begin
        @(posedge clk);
        idle_leaving += int'(idle);
        left = evict_valid;
      end
      if (!left) begin
        fail("record wait: the third record did not leave once a credit returned");
      end
      if (idle_waiting != 0 || idle_leaving != 0) begin
        fail($sformatf("record wait: idle high in %0d of 50 cycles while a record waited for a credit, %0d until it left",
                       idle_waiting, idle_leaving));
      end
      settle("record wait");
    end
    $display("directed requests %0d, partial store held before a fill %0d cycles", sent, gap_held);

    // Issue rate of hits and full stores with the ports always ready
    order(124, 0, OP_LOAD, '1, 1'b1);
    settle("rate fetch");
    for (int kind = 0; kind < 2; kind++) begin
      measure = 1'b1;
      issues  = 0;
      for (int request = 0; request < 64; request++) begin
        order(124, request % 4, (kind == 0) ? OP_LOAD : OP_STORE, '1, 1'b0);
      end
      settle("rate");
      measure = 1'b0;
      $display("%s: %0d issued in %0d cycles", (kind == 0) ? "hits" : "stores", issues, issue_last - issue_first + 1);
      if (issue_last - issue_first + 1 > issues + 2) begin
        fail("bank does not take one request a cycle");
      end
    end

    // Random traffic
    directed   = 1'b0;
    disable_at = sent + REQUESTS / 2;
    limit      = sent + REQUESTS;
    wait (sent == limit);
    repeat (2000) @(posedge clk);
    if (received != limit) begin
      fail($sformatf("%0d of %0d responses", received, limit));
    end
    if (!idle) begin
      fail("bank not idle before BIST");
    end

    // BIST with one stuck bit in a data macro and one in a tag macro
    @(posedge clk);
    bist_active <= 1'b1;
    bist_clear  <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;
    repeat (4) @(posedge clk);
    march(BIST_WRITE, 1'b0);
    march(BIST_READ, 1'b0);
    if (bist_fail != 8'd0) begin
      fail($sformatf("BIST fails on good macros: %b", bist_fail));
    end
    dut.u_data.g_macro[2].u_sram.u_macro.mem[8'h21][5] = 1'b1;
    dut.u_tag.g_way[1].u_sram.u_macro.mem[5'h03][40]   = 1'b1;
    march(BIST_READ, 1'b0);
    if (bist_fail != 8'b0100_0010 || bist_fail_addr[55:48] != 8'h21 || bist_fail_addr[15:8] != 8'h03) begin
      fail($sformatf("BIST result %b %h", bist_fail, bist_fail_addr));
    end
    @(posedge clk);
    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear  <= 1'b0;
    bist_active <= 1'b0;
    repeat (3) @(posedge clk);
    if (bist_fail != 8'd0 || !clearing) begin
      fail("BIST results not cleared or no tag clear after BIST");
    end

    // Traffic after the clear
    wait (!clearing);
    limit = limit + AFTER;
    wait (sent == limit);
    repeat (2000) @(posedge clk);
    if (received != limit) begin
      fail($sformatf("%0d of %0d responses", received, limit));
    end
    if (!idle) begin
      fail("bank not idle at the end");
    end
    $display("requests %0d responses %0d records %0d errors %0d least latency %0d", sent, received, records, errors, least_latency);
    $display("replays %0d merges %0d allocations %0d whole %0d no-install %0d closes %0d partial %0d forwards %0d multi %0d",
             replays, merges, allocations, whole_lines, no_installs, closes, partial_merges, forwards, multi_targets);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
