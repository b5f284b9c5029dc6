// moated-ATU testbench scenarios

package atu_tb_scenario_pkg;
  import atu_tb_pkg::*;

  class atu_tb_scenario extends atu_tb_host;

    static task automatic ahb_access(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, input logic [2:0] size = 3'd2,
                              input bit sel = 1, input logic [1:0] trans = 2'b10, input bit withdrawn = 0);
      ahb_job_t job;
      int       id;
      job.write = write;
      job.addr = addr;
      job.wdata = wdata;
      job.size = size;
      job.sel = sel;
      job.trans = trans;
      job.withdrawn = withdrawn;
      id = ahb_issued++;
      ahb_jobs.push_back(job);
      ->ahb_kick;
      while (ahb_done <= id)
        @(fabric_tick);
      rdata = ahb_results[id];
    endtask

    static task automatic reg_write(logic [31:0] addr, logic [31:0] data);
      logic [31:0] unused;
      ahb_access(1, addr, data, unused);
    endtask

    static task automatic reg_read(logic [31:0] addr, output logic [31:0] data);
      ahb_access(0, addr, '0, data);
    endtask

    static task automatic reg_expect(logic [31:0] addr, logic [31:0] expected, string what);
      logic [31:0] data;
      reg_read(addr, data);
      if (data != expected)
        fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, data, expected));
    endtask

    // small helpers
    static task automatic core_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    static task automatic wait_idle(string what, int limit = 20000);
      int cycles = 0;
      while (!ports_idle() || inv_send.size() != 0 || inv_open.size() != 0) begin
        @(core_tick);
        cycles++;
        if (cycles > limit) begin
          for (int k = 0; k < PORTS; k++)
            $display("port %0d: %0d to send, %0d outstanding", k, send_queue[k].size(), expect_queue[k].size());
          $display("descriptors: %0d to send, %0d open", inv_send.size(), inv_open.size());
          fail($sformatf("%s: traffic did not drain", what));
        end
      end
    endtask

    static task automatic wait_port_idle(int port, string what, int limit = 20000);
      int cycles = 0;
      while (!port_idle(port)) begin
        @(core_tick);
        cycles++;
        if (cycles > limit)
          fail($sformatf("%s: port %0d did not drain", what, port));
      end
    endtask

    // descriptors
    // Take a descriptor's tag from its bits 31:16 and never from an output
    // argument, because Verilator can run a function call under an if twice.
    static function automatic logic [127:0] make_desc(int kind, int order, int pasid, longint unsigned va, int key_index);
      logic [127:0] desc;
      int           tag;
      tag = next_tag;
      next_tag = (next_tag + 1) & 16'hFFFF;
      desc = {$urandom, $urandom, $urandom, $urandom};
      desc[1:0] = 2'(kind);
      desc[7:2] = 6'(order);
      desc[31:16] = 16'(tag);
      if (kind != INV_KEY)
        desc[51:32] = 20'(pasid);
      if (kind == INV_RANGE)
        desc[87:52] = 36'(va >> 12) | (36'($urandom) & ((36'd1 << order) - 1));
      if (kind == INV_KEY)
        desc[119:96] = 24'(key_index);
      return desc;
    endfunction

    static task automatic invalidate(logic [127:0] desc, bit wait_done = 1, int limit = 20000);
      int tag = int'(desc[31:16]);
      int cycles = 0;
      inv_send.push_back(desc);
      if (wait_done)
        while (!tag_done.exists(tag)) begin
          @(core_tick);
          cycles++;
          if (cycles > limit)
            fail($sformatf("invalidation %04h never completed", tag));
        end
    endtask

    static task automatic wait_tag(int tag, int limit = 20000);
      int cycles = 0;
      while (!tag_done.exists(tag)) begin
        @(core_tick);
        cycles++;
        if (cycles > limit)
          fail($sformatf("invalidation %04h never completed", tag));
      end
    endtask

    static task automatic wait_accepted(int tag, int limit = 20000);
      int cycles = 0;
      while (!inv_accept_time.exists(tag)) begin
        @(core_tick);
        cycles++;
        if (cycles > limit)
          fail($sformatf("invalidation %04h never accepted", tag));
      end
    endtask

    // register programming
    static task automatic program_registers(bit enable = 1);
      reg_write(REG_KEY_BASE_LO, key_base[31:0]);
      reg_write(REG_KEY_BASE_HI, {12'b0, key_base[51:32]});
      reg_write(REG_KEY_COUNT, {7'b0, key_count});
      reg_write(REG_PASID_BASE_LO, pasid_base[31:0]);
      reg_write(REG_PASID_BASE_HI, {12'b0, pasid_base[51:32]});
      reg_write(REG_PASID_COUNT, {11'b0, pasid_count});
      if (enable)
        reg_write(REG_CTRL, 32'h1);
    endtask

    static task automatic wait_sweep_done(int limit = 2000);
      logic [31:0] status;
      int tries = 0;
      do begin
        reg_read(REG_STATUS, status);
        tries++;
        if (tries > limit)
          fail("SRAM sweep after core reset never ended");
      end while (status[0]);
    endtask

    // power-on reset of every domain
    static task automatic power_on();
      core_reset_pin = 0;
      fabric_reset_pin = 0;
      for (int k = 0; k < PORTS; k++)
        port_reset_pin[k] = 0;
      repeat (40) @(core_rise);
      #(core_period / 4.0);
      core_reset_pin = 1;
      fabric_reset_pin = 1;
      for (int k = 0; k < PORTS; k++)
        port_reset_pin[k] = 1;
      ahb_wait_allowed = 1;
      axi_reads_since_reset = 0;
      inv_completions_since_reset = 0;
    endtask

    // world: page tables, PASID table and key table
    typedef struct {
      int              index;
      int              variant;
      int              pasid;
      longint unsigned base;
      longint unsigned length;
      int              rights;
      int              page_size;
    } binding_t;

    static binding_t bindings [$];
    static int       mix_keys [$];
    static int       walk_keys [$];
    static int       hot_keys [$];
    static int       hot_pct = 0;
    static int       walk_pct = 20;
    static int       bad_pct = 6;
    static bit       traffic_on;
    static bit       traffic_port [PORTS];

    localparam logic [63:0] REGION_SMALL = 64'h0000_1234_4060_0000;
    localparam logic [63:0] REGION_LARGE = 64'h0000_7F00_0000_0000;
    localparam logic [63:0] REGION_HUGE  = 64'hFFFF_9000_0000_0000;
    localparam logic [63:0] REGION_WALK  = 64'h0000_0055_0000_0000;
    localparam logic [63:0] REGION_USER  = 64'h0000_0001_0000_0000;
    localparam logic [63:0] REGION_ERROR = 64'h0000_0066_0000_0000;
    localparam int PASID_A = 1;
    localparam int PASID_B = 'h2A5;
    localparam int PASID_C = 'h7FF;
    localparam int PASID_ABSENT = 'h40;

    static function automatic int add_binding(int index, int variant, int pasid, longint unsigned base,
                                       longint unsigned length, int rights, int page_size = 0, bit valid = 1);
      binding_t b;
      bind_key(index, variant, pasid, base, length, rights, valid);
      b.index = index;
      b.variant = variant;
      b.pasid = pasid;
      b.base = base;
      b.length = length;
      b.rights = rights;
      b.page_size = page_size;
      bindings.push_back(b);
      return bindings.size() - 1;
    endfunction

    static function automatic void map_range(int pasid, longint unsigned va, int pages, int size, int rw_every = 0, int us_every = 0);
      longint unsigned step = 64'h1000 << (9 * size);
      for (int i = 0; i < pages; i++)
        map_page(pasid, va + step * i, size, random_frame(),
                 !(rw_every != 0 && i % rw_every == rw_every - 1),
                 !(us_every != 0 && i % us_every == us_every - 1));
    endfunction

    localparam logic [51:0] WORLD_KEY_BASE = 52'hA_5A5A_0001_2340;
    localparam logic [24:0] WORLD_KEY_COUNT = 25'd1000;

    static function automatic void build_world();
      key_base = WORLD_KEY_BASE;
      key_count = WORLD_KEY_COUNT;
      pasid_base = 52'h3_1234_5678_9AB8;
      pasid_count = 21'h800;
      set_pasid(PASID_A, 1);
      set_pasid(PASID_B, 1);
      set_pasid(PASID_C, 1);
      set_pasid(PASID_ABSENT, 0);

      map_range(PASID_A, REGION_SMALL, 128, 0, 16, 0);
      map_range(PASID_B, REGION_LARGE, 4, 1, 3, 0);
      map_range(PASID_C, REGION_HUGE, 2, 2, 0, 0);
      map_range(PASID_B, REGION_WALK, 2048, 0, 0, 0);
      map_range(PASID_A, REGION_USER, 64, 0, 0, 8);
      map_range(PASID_B, REGION_ERROR, 16, 0, 0, 0);
      error_line[entry_addr(PASID_B, REGION_ERROR, 0)] = 1;
      error_line[entry_addr(PASID_B, REGION_ERROR + 64'h8000, 0)] = 1;

      mix_keys.push_back(add_binding(10, 8'h5A, PASID_A, REGION_SMALL, 128 * 4096, 4'hF));
      mix_keys.push_back(add_binding(11, 8'h01, PASID_A, REGION_SMALL + 64'h123, 64 * 4096 - 64'h500, 4'b0101));
      mix_keys.push_back(add_binding(12, 8'hC3, PASID_A, REGION_SMALL + 64'h2_0000, 32 * 4096, 4'b1111));
      mix_keys.push_back(add_binding(20, 8'h77, PASID_B, REGION_LARGE, 4 * 64'h20_0000, 4'hF, 1));
      mix_keys.push_back(add_binding(21, 8'h00, PASID_B, REGION_LARGE + 64'h1F_F000, 64'h2000, 4'b1010, 1));
      mix_keys.push_back(add_binding(30, 8'hFF, PASID_C, REGION_HUGE, 2 * 64'h4000_0000, 4'hF, 2));
      walk_keys.push_back(add_binding(40, 8'h40, PASID_B, REGION_WALK, 2048 * 4096, 4'hF));
      walk_keys.push_back(add_binding(41, 8'h41, PASID_B, REGION_WALK + 64'h40_0000, 1024 * 4096, 4'b0011));
      mix_keys.push_back(add_binding(50, 8'h50, PASID_A, REGION_USER, 64 * 4096, 4'hF));
      mix_keys.push_back(add_binding(60, 8'h60, PASID_B, REGION_ERROR, 16 * 4096, 4'hF));
      mix_keys.push_back(add_binding(70, 8'h70, PASID_A, REGION_SMALL, 4096, 4'hF, 0, 0));
      mix_keys.push_back(add_binding(90, 8'h90, PASID_A, REGION_SMALL, 4096, 4'hF));
      mix_keys.push_back(add_binding(91, 8'h91, PASID_A, REGION_SMALL, 4096, 4'hF));
      error_line[key_entry_addr(90) & ~64'h3F] = 1;
    endfunction

    // one request on a binding, now and then a bad one
    static function automatic request_t request_on(binding_t b, int bad = 0);
      request_t        r;
      longint unsigned span;
      int              choice;
      r.len = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 8192) : $urandom_range(1, 256);
      if (r.len > b.length)
        r.len = 32'(b.length);
      span = b.length - r.len + 1;
      r.va = b.base + ({$urandom, $urandom} % span);
      r.key = make_key(b.index, b.variant);
      do
        r.op = 2'($urandom);
      while (!b.rights[r.op] && b.rights != 0);
      choice = $urandom_range(0, 99);
      if (choice < bad) begin
        case ($urandom_range(0, 4))
          0: r.va = b.base + b.length - r.len + $urandom_range(1, 64);
          1: r.va = b.base - $urandom_range(1, 64);
          2: r.key[7:0] = r.key[7:0] ^ 8'(1 << $urandom_range(0, 7));
          3: r.op = 2'($urandom);
          default: r.key[31:8] = 24'(key_count + $urandom_range(0, 3));
        endcase
      end
      return r;
    endfunction

    static bit hit_port [PORTS];

    static function automatic request_t traffic_request(int port);
      int choice = $urandom_range(0, 99);
      if (hit_port[port])
        return window_request(port, $urandom_range(0, 3), bindings[0], bindings[5]);
      if (choice < hot_pct && hot_keys.size() != 0)
        return request_on(bindings[hot_keys[$urandom_range(0, hot_keys.size() - 1)]], 0);
      if (choice < hot_pct + walk_pct && walk_keys.size() != 0)
        return request_on(bindings[walk_keys[$urandom_range(0, walk_keys.size() - 1)]], 0);
      return request_on(bindings[mix_keys[$urandom_range(0, mix_keys.size() - 1)]], bad_pct);
    endfunction

    // keep every live port's queue topped up
    static task automatic traffic_loop();
      while (traffic_on) begin
        @(core_tick);
        for (int k = 0; k < PORTS; k++)
          if (traffic_port[k] && port_reset_pin[k] && !pulse_go[k] && send_queue[k].size() < 3)
            send(k, traffic_request(k));
      end
    endtask

    static task automatic start_traffic();
      traffic_on = 1;
      fork
        traffic_loop();
      join_none
    endtask

    static task automatic stop_traffic(string what);
      traffic_on = 0;
      @(core_tick);
      wait_idle(what);
    endtask

    // counters must agree with what the bench saw
    static task automatic check_counters(string what);
      logic [31:0] data;
      reg_read(REG_READ_COUNT, data);
      if (data != 32'(axi_reads_since_reset))
        fail($sformatf("%s: READ_COUNT %0d, bench saw %0d reads", what, data, axi_reads_since_reset));
      reg_read(REG_INV_COUNT, data);
      if (data != 32'(inv_completions_since_reset))
        fail($sformatf("%s: INV_COUNT %0d, bench saw %0d completions", what, data, inv_completions_since_reset));
    endtask

    // common start: reset, memory, registers
    static task automatic bring_up();
      power_on();
      build_world();
      wait_sweep_done();
      program_registers();
      for (int k = 0; k < PORTS; k++) begin
        rsp_ready_pct[k] = 100;
        traffic_port[k] = 1;
      end
    endtask

    // sustained traffic, then a window of back-to-back hits on every port
    static task automatic test_workload();
      int window = 2200;
      int throughput = 100;
      int latency = 0;
      int port_throughput;
      binding_t small_key;
      binding_t huge_key;
      request_t r;
      bring_up();
      utlb_sweep();
      key_cache_replacement();
      axi_latency_min = 4;
      axi_latency_max = 20;
      for (int k = 0; k < PORTS; k++)
        rsp_ready_pct[k] = 90;

      $display("workload: mixed traffic with walks");
      walk_pct = 25;
      start_traffic();
      core_cycles(2000);
      invalidate(make_desc(INV_RANGE, 2, PASID_C, REGION_HUGE + 64'h4000_0000, 0));
      core_cycles(1000);
      invalidate(make_desc(INV_KEY, 0, 0, 0, 41));
      core_cycles(1000);
      stop_traffic("workload mixed traffic");
      four_reads();

      // warm two keys and six pages on each port
      // Repeat the pass until every port answers it from hits alone, because
      // round-robin replacement can evict one window key while filling the other.
      $display("workload: warming the hit window");
      small_key = bindings[0];
      huge_key = bindings[5];
      for (int pass = 0; pass < 5; pass++) begin
        if (pass == 4)
          fail("window keys and pages still miss after four warm-up passes");
        clear_window();
        for (int k = 0; k < PORTS; k++) begin
          rsp_ready_pct[k] = 100;
          for (int i = 0; i < 6; i++)
            send(k, window_request(k, i, small_key, huge_key), FLAG_WINDOW);
        end
        wait_idle("workload warm-up");
        if (window_all_hits())
          break;
        $display("workload: warm-up pass %0d missed, repeating", pass);
      end
      clear_window();

      $display("workload: %0d back-to-back hits on every port", window);
      for (int k = 0; k < PORTS; k++)
        for (int i = 0; i < window; i++)
          send(k, window_request(k, i % 6, small_key, huge_key), FLAG_WINDOW);
      wait_idle("workload hit window");

      for (int k = 0; k < PORTS; k++) begin
        if (window_count[k] != window)
          fail($sformatf("port %0d answered %0d of %0d window requests", k, window_count[k], window));
        port_throughput = int'(100 * window_count[k] / (window_last_edge[k] - window_first_edge[k] + 1));
        $display("port %0d: %0d hits in %0d cycles, latency %0d to %0d", k, window_count[k],
                 window_last_edge[k] - window_first_edge[k] + 1, window_best_latency[k], window_worst_latency[k]);
        if (port_throughput < throughput)
          throughput = port_throughput;
        if (window_worst_latency[k] > latency)
          latency = window_worst_latency[k];
        if (window_best_latency[k] != 4 || window_worst_latency[k] != 4)
          fail($sformatf("port %0d hits answered in cycles %0d to %0d after acceptance, not the fourth", k,
                         window_best_latency[k], window_worst_latency[k]));
      end
      $display("FIGURE hit_throughput_pct %0d", throughput);
      $display("FIGURE hit_latency_cycles %0d", latency);
      if (throughput < 100)
        fail($sformatf("hit throughput %0d%%", throughput));
      if (latency > 6)
        fail($sformatf("hit latency %0d cycles", latency));

      $display("workload: mixed traffic with back-pressure");
      for (int k = 0; k < PORTS; k++)
        rsp_ready_pct[k] = 70;
      start_traffic();
      core_cycles(1000);
      stop_traffic("workload closing traffic");
    endtask

    // every micro-TLB entry of every port, holding pages whose numbers vary in every bit
    // Each port fills its entries in order from empty, so entry i holds page
    // i of the set, and the second set holds the complement of the first, under
    // the complement of its PASID. Each set ends with every page remapped and
    // its PASID invalidated, after which every page must miss once on every
    // port and return its new frame.
    localparam int UTLB_ENTRIES = 32;
    localparam int PASID_SWEEP = 'h3C5;
    localparam int SWEEP_PASSES = 3;

    static task automatic utlb_sweep();
      logic [35:0]     pages [UTLB_ENTRIES];
      logic [31:0]     misses_before;
      logic [31:0]     misses_after;
      logic [127:0]    desc;
      int              keys [2];
      int              pasids [2];
      int              key;
      int              pasid;
      int              expected;
      bit              fresh;
      change_c         c;
      logic [20:0]     world_pasid_count;
      pasids[0] = PASID_SWEEP;
      pasids[1] = PASID_SWEEP ^ 'hF_FFFF;
      world_pasid_count = pasid_count;
      pasid_count = 21'h10_0000;
      reg_write(REG_PASID_COUNT, {11'b0, pasid_count});
      for (int set = 0; set < 2; set++) begin
        set_pasid(pasids[set], 1);
        keys[set] = add_binding(16 + set, 8'h16 + set, pasids[set], 0, 64'hFFFF_FFFF_FFFF_FFFF, 4'hF);
      end

      // draw distinct page numbers, none the complement of another one
      foreach (pages[i])
        do begin
          pages[i] = {$urandom, $urandom};
          fresh = 1;
          for (int j = 0; j < i; j++)
            if (pages[j] == pages[i] || pages[j] == ~pages[i])
              fresh = 0;
        end while (!fresh);
      axi_latency_min = 2;
      axi_latency_max = 4;

      for (int set = 0; set < 2; set++) begin
        $display("workload: micro-TLB sweep, set %0d under PASID %05h", set, pasids[set]);
        key = keys[set];
        pasid = pasids[set];
        if (set == 1) begin
          foreach (pages[i])
            pages[i] = ~pages[i];
          invalidate(make_desc(INV_PASID, 0, pasids[0], 0, 0));
        end
        foreach (pages[i])
          map_page(pasid, sweep_va(pages[i]), 0, random_frame(), 1, 1);

        // fill every entry, each port from its own starting page
        reg_read(REG_MISS_COUNT, misses_before);
        for (int k = 0; k < PORTS; k++)
          for (int i = 0; i < UTLB_ENTRIES; i++)
            send(k, sweep_request(bindings[key], pages[(i + 4 * k) % UTLB_ENTRIES]));
        wait_idle("micro-TLB sweep fill");
        reg_read(REG_MISS_COUNT, misses_after);
        expected = PORTS * (UTLB_ENTRIES + 1);
        if (misses_after - misses_before != expected)
          fail($sformatf("micro-TLB sweep set %0d: MISS_COUNT moved by %0d, expected %0d, one a page and one for the key",
                         set, misses_after - misses_before, expected));

        // expect a hit in the fourth cycle on every page
        clear_window();
        for (int k = 0; k < PORTS; k++)
          for (int n = 0; n < SWEEP_PASSES * UTLB_ENTRIES; n++)
            send(k, sweep_request(bindings[key], pages[(n * 7 + k) % UTLB_ENTRIES]), FLAG_WINDOW);
        wait_idle("micro-TLB sweep hits");
        for (int k = 0; k < PORTS; k++)
          if (window_count[k] != SWEEP_PASSES * UTLB_ENTRIES || window_best_latency[k] != 4 || window_worst_latency[k] != 4)
            fail($sformatf("micro-TLB sweep set %0d: port %0d answered %0d hits in cycles %0d to %0d, not every one in the fourth",
                           set, k, window_count[k], window_best_latency[k], window_worst_latency[k]));

        if (set == 0)
          utlb_replacement(bindings[key], pasid, pages);

        // remap every page and invalidate the PASID, then expect one miss a page
        // The second set's range has an order above 36, so it covers the whole space.
        if (set == 0)
          desc = make_desc(INV_PASID, 0, pasid, 0, 0);
        else
          desc = make_desc(INV_RANGE, $urandom_range(37, 63), pasid, sweep_va(pages[0]), 0);
        c = open_change(int'(desc[31:16]));
        foreach (pages[i])
          change_word(c, entry_addr(pasid, sweep_va(pages[i]), 0), leaf_entry(0, random_frame(), 1, 1));
        invalidate(desc);
        reg_read(REG_MISS_COUNT, misses_before);
        for (int k = 0; k < PORTS; k++)
          for (int i = 0; i < UTLB_ENTRIES; i++)
            send(k, sweep_request(bindings[key], pages[(i + 4 * k) % UTLB_ENTRIES]));
        wait_idle("micro-TLB sweep after the purge");
        reg_read(REG_MISS_COUNT, misses_after);
        if (misses_after - misses_before != PORTS * UTLB_ENTRIES)
          fail($sformatf("micro-TLB sweep set %0d: MISS_COUNT moved by %0d after PASID %05h was invalidated, expected %0d, one a page",
                         set, misses_after - misses_before, pasid, PORTS * UTLB_ENTRIES));
      end
      clear_window();
      pasid_count = world_pasid_count;
      reg_write(REG_PASID_COUNT, {11'b0, pasid_count});
    endtask

    // two fills into a full micro-TLB replace two neighbouring entries
    // One range descriptor then purges the two new pages, so each victim's
    // page refills a freed entry and nothing else is replaced while every
    // page of the set is asked for once, alone on its port.
    static task automatic utlb_replacement(binding_t b, int pasid, logic [35:0] pages [UTLB_ENTRIES]);
      logic [35:0] pair;
      logic [31:0] misses_before;
      logic [31:0] misses_after;
      bit          fresh;
      int          missed [PORTS][$];
      $display("workload: micro-TLB replacement order");

      // draw an aligned pair of pages that holds no page of the set
      do begin
        pair = {$urandom, $urandom} & ~36'd1;
        fresh = 1;
        foreach (pages[i])
          if ((pages[i] & ~36'd1) == pair)
            fresh = 0;
      end while (!fresh);
      map_page(pasid, sweep_va(pair), 0, random_frame(), 1, 1);
      map_page(pasid, sweep_va(pair | 36'd1), 0, random_frame(), 1, 1);

      // replace two entries on every port, then free both again
      for (int k = 0; k < PORTS; k++) begin
        send(k, sweep_request(b, pair));
        send(k, sweep_request(b, pair | 36'd1));
      end
      wait_idle("micro-TLB replacement fills");
      invalidate(make_desc(INV_RANGE, 1, pasid, sweep_va(pair), 0));

      // ask for each entry's page once, expecting misses on the two victims alone
      reg_read(REG_MISS_COUNT, misses_before);
      for (int i = 0; i < UTLB_ENTRIES; i++) begin
        clear_window();
        for (int k = 0; k < PORTS; k++)
          send(k, sweep_request(b, pages[(i + 4 * k) % UTLB_ENTRIES]), FLAG_WINDOW);
        wait_idle("micro-TLB replacement probe");
        for (int k = 0; k < PORTS; k++)
          if (window_worst_latency[k] != 4)
            missed[k].push_back(i);
      end
      reg_read(REG_MISS_COUNT, misses_after);
      if (misses_after - misses_before != 2 * PORTS)
        fail($sformatf("micro-TLB replacement: MISS_COUNT moved by %0d, expected two a port", misses_after - misses_before));

      // a round-robin pointer gives two neighbouring victims, entry 31 next to entry 0
      for (int k = 0; k < PORTS; k++) begin
        $display("port %0d: replaced entries %p", k, missed[k]);
        if (missed[k].size() != 2
            || !(missed[k][1] == missed[k][0] + 1 || (missed[k][0] == 0 && missed[k][1] == UTLB_ENTRIES - 1)))
          fail($sformatf("micro-TLB replacement on port %0d: entries %p replaced, not two neighbouring ones",
                         k, missed[k]));
      end
      clear_window();
    endtask

    static function automatic longint unsigned sweep_va(logic [35:0] page);
      return {{16{page[35]}}, page, 12'h000};
    endfunction

    static function automatic request_t sweep_request(binding_t b, logic [35:0] page);
      request_t r;
      r.key = make_key(b.index, b.variant);
      r.va = sweep_va(page) + $urandom_range(0, 4000);
      r.len = $urandom_range(1, 64);
      r.op = 2'($urandom);
      return r;
    endfunction

    // key cache replacement order on every port
    // A port reset clears the round-robin pointer as well as the entries, so
    // the first eight keys fill entries 0 to 7, and fills into the full cache
    // then replace entries 0, 1, 2 and on, wrapping after 7. Each round fills
    // one more key, invalidates it to free that entry again, and asks for
    // every key once, alone on its port. Only the key whose entry was replaced
    // misses, and it refills the freed entry, so the pointer moves once a round.
    localparam int KEY_CACHE_ENTRIES = 8;
    localparam int KEY_CACHE_ROUNDS = 10;
    localparam int KEY_CACHE_INDEX = 'h320;

    static task automatic key_cache_replacement();
      binding_t    keys [KEY_CACHE_ENTRIES];
      binding_t    extra;
      logic [31:0] misses_before;
      logic [31:0] misses_after;
      int          victim;
      int          missed [PORTS][$];
      $display("workload: key cache replacement order");
      for (int i = 0; i < KEY_CACHE_ENTRIES; i++)
        keys[i] = bindings[add_binding(KEY_CACHE_INDEX + i, 8'hC0 + i, PASID_A, REGION_SMALL, 128 * 4096, 4'hF)];
      extra = bindings[add_binding(KEY_CACHE_INDEX + KEY_CACHE_ENTRIES, 8'hC8, PASID_A, REGION_SMALL, 128 * 4096, 4'hF)];

      // reset each port, then fill its entries in order
      for (int k = 0; k < PORTS; k++)
        port_reset_pulse(k, 30, request_on_page(keys[0], k, 0));
      for (int k = 0; k < PORTS; k++)
        for (int i = 1; i < KEY_CACHE_ENTRIES; i++)
          send(k, request_on_page(keys[i], k, 0));
      wait_idle("key cache fill");

      for (int round = 0; round < KEY_CACHE_ROUNDS; round++) begin
        victim = round % KEY_CACHE_ENTRIES;
        $display("workload: key cache round %0d, entry %0d to be replaced", round, victim);

        // replace one entry on every port, then free it again
        reg_read(REG_MISS_COUNT, misses_before);
        for (int k = 0; k < PORTS; k++)
          send(k, request_on_page(extra, k, 0));
        wait_idle("key cache replacement fill");
        invalidate(make_desc(INV_KEY, 0, 0, 0, extra.index));

        // ask for each key once, expecting a miss on the victim alone
        for (int k = 0; k < PORTS; k++)
          missed[k].delete();
        for (int i = 0; i < KEY_CACHE_ENTRIES; i++) begin
          clear_window();
          for (int k = 0; k < PORTS; k++)
            send(k, request_on_page(keys[i], k, 0), FLAG_WINDOW);
          wait_idle("key cache replacement probe");
          for (int k = 0; k < PORTS; k++)
            if (window_worst_latency[k] != 4)
              missed[k].push_back(i);
        end
        reg_read(REG_MISS_COUNT, misses_after);
        for (int k = 0; k < PORTS; k++)
          if (missed[k].size() != 1 || missed[k][0] != victim)
            fail($sformatf("key cache replacement round %0d on port %0d: entries %p missed, expected entry %0d alone",
                           round, k, missed[k], victim));
        if (misses_after - misses_before != 2 * PORTS)
          fail($sformatf("key cache replacement round %0d: MISS_COUNT moved by %0d, expected two a port",
                         round, misses_after - misses_before));
      end
      clear_window();
    endtask

    // eight ports missing on fresh pages under slow reads keep every walk slot reading
    localparam logic [63:0] REGION_BURST = 64'h0000_0033_0000_0000;

    static task automatic four_reads();
      int key;
      $display("workload: misses on every port against slow reads");
      map_range(PASID_A, REGION_BURST, 8 * PORTS, 0);
      key = add_binding(14, 8'h14, PASID_A, REGION_BURST, 64'h1000 * 8 * PORTS, 4'hF);
      axi_latency_min = 40;
      axi_latency_max = 60;
      axi_outstanding_peak = 0;
      for (int k = 0; k < PORTS; k++)
        for (int i = 0; i < 2; i++)
          send(k, request_on_page(bindings[key], 8 * k + 4 * i, 0));
      wait_idle("slow reads");
      $display("workload: at most %0d AXI reads outstanding at once", axi_outstanding_peak);
      if (axi_outstanding_peak != 4)
        fail($sformatf("%0d AXI reads outstanding at most, not four, while eight ports missed against slow reads",
                       axi_outstanding_peak));
      axi_latency_min = 4;
      axi_latency_max = 20;
    endtask

    static function automatic void clear_window();
      for (int k = 0; k < PORTS; k++) begin
        window_count[k] = 0;
        window_first_edge[k] = 0;
        window_last_edge[k] = 0;
        window_worst_latency[k] = 0;
        window_best_latency[k] = 0;
      end
    endfunction

    static function automatic bit window_all_hits();
      for (int k = 0; k < PORTS; k++)
        if (window_best_latency[k] != 4 || window_worst_latency[k] != 4)
          return 0;
      return 1;
    endfunction

    // window pages: four 4 KiB pages of key 10 and two places in the 1 GiB page of key 30
    static function automatic request_t window_request(int port, int slot, binding_t small_key, binding_t huge_key);
      request_t r;
      r.len = $urandom_range(1, 64);
      r.op = 2'($urandom);
      if (slot < 4) begin
        r.key = make_key(small_key.index, small_key.variant);
        r.va = small_key.base + 64'h1000 * (8 * port + slot) + $urandom_range(0, 4095 - 64);
      end else begin
        r.key = make_key(huge_key.index, huge_key.variant);
        r.va = huge_key.base + 64'h0100_0000 * (2 * port + slot - 4) + $urandom_range(0, 4095);
      end
      return r;
    endfunction

    // host changes raced against traffic and invalidations
    static int race_key_pasid;

    static task automatic test_inv_race();
      static string kinds [] = '{"remap_pte", "repoint_pde", "split_2m", "unmap_pte", "rebind_key", "remap_1g",
                          "key_rights", "repoint_pde", "rebind_key", "split_2m"};
      int rebind;
      int rights_key;
      int wide;
      bring_up();
      axi_latency_min = 3;
      axi_latency_max = 30;
      for (int k = 0; k < PORTS; k++)
        rsp_ready_pct[k] = 90;
      rebind = add_binding(100, 8'hAB, PASID_ABSENT, REGION_WALK, 64 * 4096, 4'hF);
      race_key_pasid = PASID_ABSENT;
      rights_key = 2;
      walk_pct = 10;
      hot_pct = 60;
      start_traffic();
      core_cycles(500);
      foreach (kinds[i]) begin
        $display("inv_race: round %0d %s", i, kinds[i]);
        race_round(kinds[i], rebind, rights_key);
      end
      stop_traffic("inv_race");
      settle_changes();

      // race walks against descriptors at chosen read edges
      wide = add_binding(13, 8'h13, PASID_A, REGION_SMALL, 512 * 4096, 4'hF);
      map_range(PASID_A, REGION_SMALL + 64'h1000 * 128, 8 * timed_offsets.size(), 0);
      axi_latency_min = 2;
      axi_latency_max = 4;
      for (int k = 0; k < 3; k++)
        send(k, request_on_page(bindings[wide], 128, 0));
      wait_idle("inv_race timed warm-up");
      foreach (timed_offsets[i])
        timed_race(i, timed_offsets[i], i >= timed_offsets.size() - 3, bindings[wide]);
      settle_changes();
      lookup_drain();
      key_pairs();
    endtask

    // descriptors accepted while misses that hit in the L2 TLB are being looked up
    // Every port keeps missing in its micro-TLB on pages that the L2 TLB
    // holds, so lookups are in flight whenever the descriptor is accepted.
    // Each port then asks again for the pages it asked for last, which its
    // micro-TLB would still hold if a stale lookup had filled it after the purge.
    localparam logic [63:0] REGION_DRAIN = 64'h0000_0044_0000_0000;
    localparam int PASID_DRAIN = 'h1A3;
    localparam int DRAIN_PAGES = 48;
    localparam int DRAIN_ROUNDS = 4;

    static bit drain_on;
    static int drain_sent [PORTS][$];

    static task automatic drain_traffic(binding_t b);
      int next [PORTS];
      for (int k = 0; k < PORTS; k++)
        next[k] = 6 * (k + 1);
      while (drain_on) begin
        @(core_tick);
        for (int k = 0; k < PORTS; k++)
          if (drain_on && send_queue[k].size() + expect_queue[k].size() < 3) begin
            send(k, request_on_page(b, next[k] % DRAIN_PAGES, 0));
            drain_sent[k].push_back(next[k] % DRAIN_PAGES);
            next[k]++;
          end
      end
    endtask

    static task automatic lookup_drain();
      binding_t        b;
      logic [127:0]    desc;
      change_c         c;
      int              tag;
      set_pasid(PASID_DRAIN, 1);
      map_range(PASID_DRAIN, REGION_DRAIN, DRAIN_PAGES, 0);
      b = bindings[add_binding(15, 8'h15, PASID_DRAIN, REGION_DRAIN, 64'h1000 * DRAIN_PAGES, 4'hF)];
      axi_latency_min = 2;
      axi_latency_max = 6;
      for (int round = 0; round < DRAIN_ROUNDS; round++) begin

        // fill the L2 TLB, each port walking its own share
        for (int k = 0; k < PORTS; k++)
          for (int i = 0; i < DRAIN_PAGES / PORTS; i++)
            send(k, request_on_page(b, (DRAIN_PAGES / PORTS) * k + i, 0));
        wait_idle("lookup drain warm-up");

        // miss on every port, then remap every page and invalidate
        for (int k = 0; k < PORTS; k++)
          drain_sent[k].delete();
        drain_on = 1;
        fork
          drain_traffic(b);
        join_none
        core_cycles(120 + 3 * round);
        if (round % 2 == 0)
          desc = make_desc(INV_PASID, 0, PASID_DRAIN, 0, 0);
        else
          desc = make_desc(INV_RANGE, 6, PASID_DRAIN, REGION_DRAIN, 0);
        tag = int'(desc[31:16]);
        c = open_change(tag);
        for (int i = 0; i < DRAIN_PAGES; i++)
          change_word(c, entry_addr(PASID_DRAIN, REGION_DRAIN + 64'h1000 * i, 0), leaf_entry(0, random_frame(), 1, 1));
        invalidate(desc, 0);
        wait_accepted(tag);
        drain_on = 0;
        wait_tag(tag);
        wait_idle("lookup drain traffic");

        // ask again for the last pages of each port
        $display("inv_race: lookup drain round %0d, %0d misses sent before the descriptor", round,
                 drain_sent[0].size() + drain_sent[PORTS - 1].size());
        for (int k = 0; k < PORTS; k++)
          for (int j = 1; j <= 6 && j <= drain_sent[k].size(); j++)
            send(k, request_on_page(b, drain_sent[k][drain_sent[k].size() - j], 0));
        wait_idle("lookup drain checks");
      end
      axi_latency_min = 3;
      axi_latency_max = 30;
    endtask

    static function automatic int line_reads(longint unsigned line);
      return axi_line_reads.exists(line) ? axi_line_reads[line] : 0;
    endfunction

    // two ports missing on one key at once, beside another key of the same set
    // The three keys of a round agree in their low byte, so they share a
    // key-binding set. The first key only holds a way until it is
    // invalidated, the second key takes the other way, and the pair's two
    // fills of the third key must both go to the freed way. Port 3 then finds
    // the second key's binding still cached, with no read of its entry.
    static task automatic key_pairs();
      int              first;
      int              kept;
      int              pair;
      int              reads;
      longint unsigned line;
      logic [63:0]     word;
      logic [127:0]    desc;
      change_c         c;
      $display("inv_race: pairs of ports missing on one key");
      for (int round = 0; round < 3; round++) begin
        first = add_binding(8'hB0 + 2 * round, 8'h61, PASID_A, REGION_SMALL, 128 * 4096, 4'hF);
        kept = add_binding(12'h1B0 + 2 * round, 8'h62, PASID_A, REGION_SMALL, 128 * 4096, 4'hF);
        pair = add_binding(12'h2B0 + 2 * round, 8'h63, PASID_A, REGION_SMALL, 128 * 4096, 4'hF);
        send(0, request_on(bindings[first], 0));
        wait_idle("key pair first key");
        send(0, request_on(bindings[kept], 0));
        wait_idle("key pair second key");
        invalidate(make_desc(INV_KEY, 0, 0, 0, bindings[first].index));

        // both fetches of the pair's key read memory
        line = key_entry_addr(bindings[pair].index) & ~64'h3F;
        slow_line[line] = 40;
        send(1, request_on(bindings[pair], 0));
        send(2, request_on(bindings[pair], 0));
        wait_idle("key pair");
        if (line_reads(line) != 2)
          fail($sformatf("key pair round %0d: %0d reads of the pair's key entry, expected one for each port", round,
                         line_reads(line)));
        slow_line.delete(line);
        line = key_entry_addr(bindings[kept].index) & ~64'h3F;
        reads = line_reads(line);
        send(3, request_on(bindings[kept], 0));
        wait_idle("key pair neighbour");
        if (line_reads(line) != reads)
          fail($sformatf("key pair round %0d: key %0d read again, so a fill of key %0d took its way", round,
                         bindings[kept].index, bindings[pair].index));

        // rebind the pair's key, and expect only the new binding after the completion
        desc = make_desc(INV_KEY, 0, 0, 0, bindings[pair].index);
        c = open_change(int'(desc[31:16]));
        word = peek(key_entry_addr(bindings[pair].index) + 16);
        word[27:20] = 8'h64;
        word[31:28] = 4'b0101;
        change_word(c, key_entry_addr(bindings[pair].index) + 16, word);
        invalidate(desc);
        for (int k = 1; k < 5; k++) begin
          send(k, make_request(bindings[pair].index, 8'h63, REGION_SMALL + 64'h1000 * k, 8, 0));
          send(k, make_request(bindings[pair].index, 8'h64, REGION_SMALL + 64'h1000 * k, 8, 0));
          send(k, make_request(bindings[pair].index, 8'h64, REGION_SMALL + 64'h1000 * k, 8, 1));
        end
        wait_idle("rebound pair key");
      end
    endtask

    // read edges after acceptance, around the mark, mid-sweep and past the sweep
    static int timed_offsets [] = '{-3, -1, 0, 1, 2, 3, 4, 5, 6, 8, 12, 300, 700, 2, 5, 700};

    static task automatic timed_race(int round, int offset, bit repoint, binding_t b);
      longint unsigned va;
      longint unsigned entry;
      longint unsigned line;
      longint unsigned restart_line;
      longint unsigned old_table;
      longint unsigned new_table;
      logic [63:0]     word;
      logic [127:0]    desc;
      int              reads;
      int              page;
      int              second;
      int              cycles;
      longint          push_edge;
      string           kind;
      change_c         c;
      page = 130 + 8 * round;
      if (repoint)
        kind = "repoint_pde";
      else
        kind = "remap_pte";
      va = REGION_SMALL + 64'h1000 * page;
      entry = entry_addr(PASID_A, va, 0);
      line = entry & ~64'h3F;
      restart_line = line;

      // hold the PTE read of a fresh page on port 0
      reads = axi_line_reads.exists(line) ? axi_line_reads[line] : 0;
      axi_hold_until[line] = 64'h7FFF_FFFF_FFFF_FFFF;
      send(0, request_on_page(b, page, 0));
      cycles = 0;
      while (!axi_line_reads.exists(line) || axi_line_reads[line] == reads) begin
        @(core_tick);
        cycles++;
        if (cycles > 500)
          fail($sformatf("timed round %0d: walk of page %0d never read its PTE", round, page));
      end
      core_cycles(10);

      // change the page or its PDE
      if (repoint) begin
        desc = make_desc(INV_PASID, 0, PASID_A, 0, 0);
        c = open_change(int'(desc[31:16]));
        entry = entry_addr(PASID_A, va, 1);
        old_table = {12'b0, peek(entry)[51:12], 12'b0};
        new_table = alloc_table();
        for (int i = 0; i < 512; i++) begin
          word = peek(old_table + 8 * i);
          if (word[0])
            word = leaf_entry(0, random_frame(), word[1], word[2]);
          poke(new_table + 8 * i, word);
        end
        change_word(c, entry, table_entry(new_table, 1, 1, 1));
        restart_line = (new_table + 8 * ((va >> 12) & 64'h1FF)) & ~64'h3F;
      end else begin
        if (round % 2 == 0)
          desc = make_desc(INV_PASID, 0, PASID_A, 0, 0);
        else
          desc = make_desc(INV_RANGE, 0, PASID_A, va, 0);
        c = open_change(int'(desc[31:16]));
        change_word(c, entry, leaf_entry(0, random_frame(), 1, 1));
      end
      // Set the release before the push, because a descriptor is accepted two
      // edges after it is pushed and the read may have to return first.
      axi_hold_until[line] = core_edges + 6 + offset;
      core_cycles(4);
      push_edge = core_edges;
      inv_send.push_back(desc);
      if (offset >= 12) begin
        inv_send.push_back(make_desc(INV_KEY, 0, 0, 0, 41));
        second = int'(inv_send[$][31:16]);
      end
      wait_tag(int'(desc[31:16]));
      if (offset < 12)
        $display("inv_race: timed round %0d %s page %0d, accepted %0d edges after the push, read returned %0d edges after acceptance",
                 round, kind, page, inv_accept_edge[int'(desc[31:16])] - push_edge,
                 axi_held_returned[line] - inv_accept_edge[int'(desc[31:16])]);

      // check the restart and the next acceptance
      if (offset >= 12) begin
        wait_tag(second);
        $display("inv_race: timed round %0d %s page %0d, read returned %0d edges after acceptance, next descriptor at %0d",
                 round, kind, page,
                 axi_held_returned[line] - inv_accept_edge[int'(desc[31:16])],
                 inv_accept_edge[second] - inv_accept_edge[int'(desc[31:16])]);
        if (!axi_read_returned.exists(restart_line) || axi_read_returned[restart_line] <= axi_held_returned[line])
          fail($sformatf("timed round %0d: the restarted walk never read the changed table", round));
        if (inv_accept_edge[second] <= axi_read_returned[restart_line])
          fail($sformatf("timed round %0d: next descriptor accepted at edge %0d, before the restarted walk's read returned at %0d",
                         round, inv_accept_edge[second], axi_read_returned[restart_line]));
      end

      // ask again through the micro-TLB and the L2 TLB
      wait_port_idle(0, "timed race");
      send(0, request_on_page(b, page, 0));
      send(1, request_on_page(b, page, 1));
      if (repoint)
        for (int j = 1; j < 4; j++) begin
          send(2, request_on_page(b, page + j, 0));
          send(2, request_on_page(b, 40 * j, 0));
        end
      wait_idle("timed race checks");
    endtask

    localparam int RACE_KEY_PORT = 7;

    static task automatic race_round(string kind, int rebind, int rights_key);
      bit              directed;
      longint          answered;
      int              order;
      int              page;
      longint unsigned va;
      longint unsigned entry;
      longint unsigned old_table;
      longint unsigned new_table;
      logic [63:0]     word;
      logic [127:0]    desc;
      change_c         c;
      hot_keys.delete();
      case (kind)

        "remap_pte", "unmap_pte": begin
          hot_keys.push_back(0);
          page = $urandom_range(0, 127);
          va = REGION_SMALL + 64'h1000 * page;
          entry = entry_addr(PASID_A, va, 0);
          slow_line[entry & ~64'h3F] = 150;
          core_cycles($urandom_range(200, 500));
          order = $urandom_range(0, 3);
          if ($urandom_range(0, 3) == 0)
            desc = make_desc(INV_PASID + 2 * $urandom_range(0, 1), 0, PASID_A, 0, 0);
          else
            desc = make_desc(INV_RANGE, order, PASID_A, va, 0);
          c = open_change(int'(desc[31:16]));
          word = peek(entry);
          if (kind == "unmap_pte")
            word[0] = 0;
          else
            word = leaf_entry(0, random_frame(), $urandom_range(0, 1), 1);
          change_word(c, entry, word);
          invalidate(desc);
        end

        "repoint_pde": begin
          hot_keys.push_back(0);
          entry = entry_addr(PASID_A, REGION_SMALL, 1);
          old_table = {12'b0, peek(entry)[51:12], 12'b0};
          for (int i = 0; i < 16; i++)
            slow_line[old_table + 64 * i] = 150;
          new_table = alloc_table();
          for (int i = 0; i < 128; i++)
            poke(new_table + 8 * i, leaf_entry(0, random_frame(), i % 16 != 15, 1));
          core_cycles($urandom_range(200, 500));
          if ($urandom_range(0, 2) == 0)
            desc = make_desc(INV_PASID, 0, PASID_A, 0, 0);
          else
            desc = make_desc(INV_RANGE, 9 + $urandom_range(0, 2), PASID_A, REGION_SMALL, 0);
          c = open_change(int'(desc[31:16]));
          change_word(c, entry, table_entry(new_table, 1, 1, 1));
          invalidate(desc);
          for (int i = 0; i < 16; i++)
            slow_line.delete(old_table + 64 * i);
        end

        "split_2m": begin
          hot_keys.push_back(3);
          entry = entry_addr(PASID_B, REGION_LARGE, 1);
          core_cycles($urandom_range(200, 500));
          page = $urandom_range(0, 511);
          desc = make_desc(INV_RANGE, 0, PASID_B, REGION_LARGE + 64'h1000 * page, 0);
          c = open_change(int'(desc[31:16]));
          word = peek(entry);
          change_word(c, entry, leaf_entry(1, random_frame(), word[1], 1));
          invalidate(desc);
        end

        "remap_1g": begin
          hot_keys.push_back(5);
          entry = entry_addr(PASID_C, REGION_HUGE, 2);
          core_cycles($urandom_range(200, 500));
          desc = make_desc(INV_RANGE, $urandom_range(0, 4), PASID_C, REGION_HUGE + 64'h1000 * $urandom_range(0, 262143), 0);
          c = open_change(int'(desc[31:16]));
          change_word(c, entry, leaf_entry(2, random_frame(), 1, 1));
          invalidate(desc);
        end

        "rebind_key": begin
          hot_keys.push_back(rebind);
          entry = pasid_entry_addr(PASID_ABSENT);
          slow_line[entry & ~64'h3F] = 200;
          core_cycles($urandom_range(200, 500));

          // park port 7 on a walk of the absent PASID that faults only after the broadcast
          directed = race_key_pasid == PASID_ABSENT;
          if (directed) begin
            traffic_port[RACE_KEY_PORT] = 0;
            wait_port_idle(RACE_KEY_PORT, "rebind_key");
            send(RACE_KEY_PORT, request_on(bindings[rebind], 0));
            wait_port_idle(RACE_KEY_PORT, "rebind_key warm-up");
            axi_hold_until[entry & ~64'h3F] = 64'h7FFF_FFFF_FFFF_FFFF;
            answered = responses[RACE_KEY_PORT];
            send(RACE_KEY_PORT, request_on(bindings[rebind], 0));
            core_cycles(40);
          end

          desc = make_desc(INV_KEY, 0, 0, 0, 100);
          race_key_pasid = (race_key_pasid == PASID_ABSENT) ? PASID_B : PASID_ABSENT;
          c = open_change(int'(desc[31:16]));
          word = peek(key_entry_addr(100) + 16);
          word[19:0] = 20'(race_key_pasid);
          change_word(c, key_entry_addr(100) + 16, word);
          invalidate(desc, 0);
          wait_accepted(int'(desc[31:16]));
          if (directed)
            axi_hold_until[entry & ~64'h3F] = inv_accept_edge[int'(desc[31:16])] + 150;
          wait_tag(int'(desc[31:16]));

          // check that the answer comes from the new PASID
          if (directed) begin
            wait_port_idle(RACE_KEY_PORT, "rebind_key directed request");
            if (responses[RACE_KEY_PORT] != answered + 1 || last_response[RACE_KEY_PORT].status != ST_OK)
              fail($sformatf("port %0d answered a rebound key with %s, not from PASID %0h",
                             RACE_KEY_PORT, show_response(last_response[RACE_KEY_PORT]), PASID_B));
            traffic_port[RACE_KEY_PORT] = 1;
          end
          axi_hold_until.delete(entry & ~64'h3F);
          slow_line.delete(entry & ~64'h3F);
        end

        "key_rights": begin
          hot_keys.push_back(rights_key);
          core_cycles($urandom_range(200, 500));
          desc = make_desc(INV_KEY, 0, 0, 0, bindings[rights_key].index);
          c = open_change(int'(desc[31:16]));
          word = peek(key_entry_addr(bindings[rights_key].index) + 16);
          word[31:28] = 4'b0101;
          word[27:20] = word[27:20] ^ 8'h80;
          change_word(c, key_entry_addr(bindings[rights_key].index) + 16, word);
          invalidate(desc);
        end

        default: fail($sformatf("unknown race round %s", kind));
      endcase

      // judge traffic after the completion, then calm the slow lines
      core_cycles(400);
      slow_line.delete();
    endtask

    // core reset in mid-traffic, with a descriptor lost and one sent in the first cycle after
    localparam int SWEEP_SETS = 256;

    static task automatic test_core_reset();
      logic [127:0] desc;
      int           lost;
      int           fresh;
      int           parked;
      int           held [PORTS];
      longint       answered [PORTS];
      logic [31:0]  data;
      bring_up();
      axi_latency_min = 5;
      axi_latency_max = 40;
      walk_pct = 40;
      for (int k = 0; k < PORTS; k++)
        rsp_ready_pct[k] = 85;
      for (int i = 0; i < 64; i++)
        slow_line[entry_addr(PASID_B, REGION_WALK + 64'h8000 * i, 0) & ~64'h3F] = 80;
      start_traffic();
      core_cycles(1200);

      for (int round = 0; round < 2; round++) begin
        $display("core_reset: round %0d", round);

        // half the ports stream hits, so that only the purge makes them miss
        for (int k = 0; k < PORTS / 2; k++)
          traffic_port[k] = 0;
        for (int k = 0; k < PORTS / 2; k++) begin
          wait_port_idle(k, "core_reset hit ports");
          for (int i = 0; i < 4; i++)
            send(k, window_request(k, i, bindings[0], bindings[5]));
        end
        for (int k = 0; k < PORTS / 2; k++) begin
          wait_port_idle(k, "core_reset hit warm-up");
          hit_port[k] = 1;
          traffic_port[k] = 1;
        end
        core_cycles(50);
        desc = make_desc(INV_PASID, 0, PASID_C, 0, 0);
        lost = int'(desc[31:16]);
        invalidate(desc, 0);
        wait_accepted(lost);
        core_cycles($urandom_range(1, 20));
        #(core_period * 0.3);
        parked = 0;
        for (int k = 0; k < PORTS; k++) begin
          parked += expect_queue[k].size();
          held[k] = expect_queue[k].size();
          answered[k] = responses[k];
        end
        core_reset_pin = 0;
        axi_reads_since_reset = 0;
        inv_completions_since_reset = 0;

        // Allow the responses formed before the purge to leave, then expect
        // silence on every port until the sweep has ended, because every
        // request left needs a miss.
        response_quiet_from = $realtime + 40 * 1.28 * core_period;
        response_quiet_until = 1.0e12;
        repeat (round == 0 ? 48 : 34) @(core_rise);
        desc = make_desc(INV_KEY, 0, 0, 0, 41);
        fresh = int'(desc[31:16]);
        if (round == 0)
          invalidate(desc, 0);
        #(core_period / 4.0);
        core_reset_pin = 1;
        axi_quiet_until_edge = core_edges + SWEEP_SETS;
        response_quiet_until = $realtime + SWEEP_SETS * core_period;
        $display("core_reset: %0d requests outstanding at the reset", parked);
        if (round != 0)
          invalidate(desc, 0);

        // counters and sweep status early in the sweep
        core_cycles(20);
        reg_read(REG_STATUS, data);
        if (!data[0])
          fail("STATUS.sweeping not set right after core reset");
        reg_expect(REG_MISS_COUNT, 0, "core_reset");
        reg_expect(REG_READ_COUNT, 0, "core_reset");
        reg_expect(REG_FAULT_COUNT, 0, "core_reset");
        reg_expect(REG_INV_COUNT, 0, "core_reset");
        reg_expect(REG_CTRL, 1, "core_reset");
        wait_tag(fresh);

        // expect an answer to every request kept through the reset
        core_cycles(1500);
        for (int k = 0; k < PORTS; k++)
          if (responses[k] - answered[k] < held[k])
            fail($sformatf("port %0d answered %0d of the %0d requests it held at the core reset",
                           k, responses[k] - answered[k], held[k]));
        for (int k = 0; k < PORTS; k++)
          hit_port[k] = 0;
      end
      stop_traffic("core_reset");
    endtask

    // fabric reset in mid-traffic, with a write in the first cycle after release
    static task automatic test_fabric_reset();
      logic [31:0] data;
      int          window;
      bring_up();
      axi_latency_min = 3;
      axi_latency_max = 20;
      walk_pct = 30;
      start_traffic();
      core_cycles(1200);

      for (int round = 0; round < 2; round++) begin
        $display("fabric_reset: round %0d", round);
        @(fabric_rise);
        #(core_period * 0.7);
        fabric_reset_pin = 0;
        disabled_from.push_back($realtime);
        disabled_until.push_back(1.0e12);
        registers_lost.push_back(1);
        window = disabled_from.size() - 1;
        repeat (round == 0 ? 24 : 17) @(fabric_rise);
        #(core_period / 2.0);
        fabric_reset_pin = 1;

        // address phase in the first cycle, data phase may wait for the slave's reset
        ahb_address_first_cycle = 1;
        ahb_wait_allowed = 1;
        if (round == 0)
          reg_write(REG_KEY_BASE_LO, key_base[31:0]);
        else
          reg_write(REG_PASID_BASE_LO, pasid_base[31:0]);
        reg_expect(REG_CTRL, 0, "fabric_reset");
        reg_expect(REG_KEY_COUNT, 0, "fabric_reset");
        reg_expect(REG_PASID_COUNT, 0, "fabric_reset");
        reg_expect(REG_KEY_BASE_HI, 0, "fabric_reset");
        reg_expect(REG_PASID_BASE_HI, 0, "fabric_reset");
        if (round == 0) begin
          reg_expect(REG_KEY_BASE_LO, key_base[31:0], "fabric_reset first write");
          reg_expect(REG_PASID_BASE_LO, 0, "fabric_reset");
        end else begin
          reg_expect(REG_PASID_BASE_LO, pasid_base[31:0], "fabric_reset first write");
          reg_expect(REG_KEY_BASE_LO, 0, "fabric_reset");
        end
        reg_read(REG_MISS_COUNT, data);
        if (data == 0)
          fail("fabric reset cleared MISS_COUNT");
        core_cycles(300);
        program_registers();
        disabled_until[window] = $realtime;
        core_cycles(1500);
      end
      stop_traffic("fabric_reset");
    endtask

    // port resets during a broadcast and with a walk outstanding
    static task automatic test_port_reset();
      logic [127:0]    desc;
      int              tag;
      int              second;
      int              wide;
      longint          answered [PORTS];
      longint unsigned va;
      longint unsigned line;
      bring_up();
      axi_latency_min = 3;
      axi_latency_max = 20;
      walk_pct = 30;
      wide = add_binding(13, 8'h13, PASID_A, REGION_SMALL, 512 * 4096, 4'hF);
      start_traffic();
      core_cycles(1500);

      for (int round = 0; round < 3; round++) begin
        $display("port_reset: round %0d", round);
        traffic_port[5] = 0;
        traffic_port[6] = 0;
        wait_port_idle(5, "port_reset");
        wait_port_idle(6, "port_reset");

        // port 6 holds formed responses
        for (int i = 0; i < 3; i++)
          send(6, request_on_page(bindings[0], 40 + i, 0));
        wait_port_idle(6, "port_reset warm-up");
        rsp_stall[6] = 1;
        for (int i = 0; i < 3; i++)
          send(6, request_on_page(bindings[0], 40 + i, 0));
        send(6, request_on_page(bindings[wide], 300 + round, 0));

        // port 5 has a walk outstanding for an unmapped page
        va = REGION_SMALL + 64'h1000 * (200 + round);
        slow_line[entry_addr(PASID_A, va, 0) & ~64'h3F] = 600;
        send(5, request_on_page(bindings[wide], 200 + round, 0));
        core_cycles(150);

        // a descriptor the stalled port cannot acknowledge
        for (int k = 0; k < PORTS; k++)
          answered[k] = responses[k];
        desc = make_desc(INV_RANGE, 4, PASID_C, REGION_HUGE, 0);
        tag = int'(desc[31:16]);
        invalidate(desc, 0);
        wait_accepted(tag);
        core_cycles(round == 2 ? 2 : 60);
        if (tag_done.exists(tag))
          fail("completion returned while port 6 still held formed responses");

        // reset both ports, then access each in the first cycle after release
        port_reset_pulse(5, round == 1 ? 24 : 30, request_on_page(bindings[wide], 5 + round, 0));
        port_reset_pulse(6, 26, request_on_page(bindings[wide], 9 + round, 0));
        rsp_stall[6] = 0;
        wait_tag(tag, 5000);

        // Count progress from the completion, because grants stop until the sweep ends.
        for (int k = 0; k < PORTS; k++)
          answered[k] = responses[k];
        wait_port_idle(5, "port_reset port 5", 5000);
        wait_port_idle(6, "port_reset port 6", 5000);
        wait_progress(answered, 2000, "after the completion with ports 5 and 6 reset");
        slow_line.delete();
        send(5, request_on_page(bindings[wide], 20 + round, 1));
        send(6, request_on_page(bindings[wide], 24 + round, 1));
        wait_port_idle(5, "port_reset after");
        wait_port_idle(6, "port_reset after");
        if (last_response[5].status != ST_OK || last_response[6].status != ST_OK)
          fail("mapped page not served after a port reset");
        traffic_port[5] = 1;
        traffic_port[6] = 1;
        core_cycles(800);
      end

      // hold port 5 in reset through two descriptors
      $display("port_reset: round 3, port 5 held through two invalidations");
      traffic_port[5] = 0;
      wait_port_idle(5, "port_reset round 3");
      va = REGION_SMALL + 64'h1000 * 203;
      line = entry_addr(PASID_A, va, 0) & ~64'h3F;
      slow_line[line] = 900;
      send(5, request_on_page(bindings[wide], 203, 0));
      core_cycles(100);
      if (!axi_read_issued.exists(line))
        fail("port 5 walk did not reach its slow read");
      fork
        port_reset_pulse(5, 1600, request_on_page(bindings[wide], 8, 0));
      join_none
      core_cycles(20);
      desc = make_desc(INV_RANGE, 4, PASID_C, REGION_HUGE, 0);
      tag = int'(desc[31:16]);
      invalidate(desc, 0);
      desc = make_desc(INV_KEY, 0, 0, 0, 41);
      second = int'(desc[31:16]);
      invalidate(desc, 0);
      wait_tag(tag, 3000);
      for (int k = 0; k < PORTS; k++)
        answered[k] = responses[k];
      wait_tag(second, 3000);
      if (!pulse_go[5])
        fail("port 5 left reset before both descriptors completed");
      if (inv_accept_edge[second] <= axi_read_returned[line])
        fail($sformatf("descriptor accepted at core edge %0d, before the fill of port 5's walk (read returned at %0d)",
                       inv_accept_edge[second], axi_read_returned[line]));
      wait_progress(answered, 2000, "while port 5 was held in reset");
      while (pulse_go[5])
        @(core_tick);
      wait_port_idle(5, "port_reset round 3 after release");
      if (last_response[5].status != ST_OK)
        fail("mapped page not served after a long port reset");
      slow_line.delete();
      traffic_port[5] = 1;
      core_cycles(300);

      // every port reset in turn around a descriptor, with walks and fills in flight
      for (int round = 0; round < 2; round++) begin
        $display("port_reset: round %0d, every port reset around a descriptor", 4 + round);
        for (int k = 0; k < PORTS; k++) begin
          va = REGION_SMALL + 64'h1000 * (400 + 8 * round + k);
          slow_line[entry_addr(PASID_A, va, 0) & ~64'h3F] = 150;
          send(k, request_on_page(bindings[wide], 400 + 8 * round + k, 0));
        end
        core_cycles(60);
        desc = make_desc(INV_RANGE, 0, PASID_A, REGION_SMALL + 64'h1000 * (10 + round), 0);
        tag = int'(desc[31:16]);
        invalidate(desc, 0);
        wait_accepted(tag);
        for (int k = 0; k < PORTS; k++)
          fork
            automatic int port = k;
            automatic int delay = (round == 0) ? 4 * port : 4 * (PORTS - 1 - port) + 2;
            begin
              core_cycles(delay);
              port_reset_pulse(port, 26 + 2 * port, request_on_page(bindings[wide], 16 + port, port % 2));
            end
          join_none
        wait_tag(tag, 5000);
        for (int k = 0; k < PORTS; k++)
          while (pulse_go[k])
            @(core_tick);
        for (int k = 0; k < PORTS; k++)
          answered[k] = responses[k];
        wait_progress(answered, 2000, "after every port was reset");
        slow_line.delete();
        stop_traffic("port_reset every port");
        for (int k = 0; k < PORTS; k++)
          send(k, request_on_page(bindings[wide], 32 + k, 1));
        wait_idle("port_reset every port after");
        for (int k = 0; k < PORTS; k++)
          if (last_response[k].status != ST_OK)
            fail($sformatf("mapped page not served on port %0d after its reset", k));
        start_traffic();
        core_cycles(300);
      end
      stop_traffic("port_reset");
    endtask

    // every port still in traffic answers at least once more
    static task automatic wait_progress(longint answered [PORTS], int limit, string what);
      int cycles = 0;
      for (int k = 0; k < PORTS; k++)
        while (traffic_port[k] && responses[k] == answered[k]) begin
          @(core_tick);
          cycles++;
          if (cycles > limit)
            fail($sformatf("port %0d made no progress %s", k, what));
        end
    endtask

    static function automatic request_t request_on_page(binding_t b, int page, bit write);
      request_t r;
      r.key = make_key(b.index, b.variant);
      r.va = b.base + 64'h1000 * page + $urandom_range(0, 4000);
      r.len = $urandom_range(1, 64);
      r.op = {$urandom_range(0, 1) == 1 ? 1'b1 : 1'b0, write};
      return r;
    endfunction

    static task automatic port_reset_pulse(int port, int cycles, request_t first);
      pending_t p;
      p.req = first;
      p.flags = 0;
      p.expect_status = -1;
      p.first_seen = -1;
      pulse_first[port] = p;
      pulse_cycles[port] = cycles;
      pulse_go[port] = 1;
      while (pulse_go[port])
        @(core_tick);
    endtask

    // every status code, one case at a time on all ports together
    localparam int PASID_F = 'h155;
    localparam int PASID_G = 'h156;
    localparam int PASID_H = 'h300;

    static task automatic fault_case(string name, request_t r, logic [3:0] status, int misses, int faults,
                              int expect_status = -1);
      logic [31:0] miss_before;
      logic [31:0] fault_before;
      logic [31:0] data;
      reg_read(REG_MISS_COUNT, miss_before);
      reg_read(REG_FAULT_COUNT, fault_before);
      for (int k = 0; k < PORTS; k++)
        send(k, r, 0, expect_status);
      wait_idle(name);
      $display("pages_faults: %-22s %s", name, show_response(last_response[0]));
      for (int k = 0; k < PORTS; k++)
        if (last_response[k].status != status)
          fail($sformatf("%s answered status %0d on port %0d, case is for %0d", name, last_response[k].status, k, status));
      reg_read(REG_MISS_COUNT, data);
      if (misses >= 0 && data - miss_before != PORTS * misses)
        fail($sformatf("%s: MISS_COUNT moved by %0d, expected %0d on each of %0d ports", name, data - miss_before, misses, PORTS));
      reg_read(REG_FAULT_COUNT, data);
      if (faults >= 0 && data - fault_before != PORTS * faults)
        fail($sformatf("%s: FAULT_COUNT moved by %0d, expected %0d on each of %0d ports", name, data - fault_before, faults, PORTS));
      check_counters(name);
    endtask

    static function automatic request_t make_request(int index, int variant, longint unsigned va, int len, int op);
      request_t r;
      r.key = make_key(index, variant);
      r.va = va;
      r.len = len;
      r.op = 2'(op);
      return r;
    endfunction

    // four pages in one L2 TLB set, then a fifth
    // A page's set is page[7:0] XOR PASID[7:0], so the pages of two PASIDs
    // share one set with different low bytes. The reset sweep leaves the set
    // empty and port 0 walks the four pages one at a time, so each takes an
    // invalid way, and every later miss on them must hit with no AXI read. A
    // fifth page then replaces one of the four, so asking for all four again
    // must walk at least once.
    localparam logic [63:0] REGION_WAYS = 64'h0000_0077_0000_0000;
    localparam int WAYS_KEY = 'h370;

    static task automatic l2tlb_ways();
      int          pasids [2] = '{'h0E1, 'h1B6};
      int          keys [2];
      int          key_of [5];
      int          page_of [5];
      int          set;
      longint      reads_before;
      logic [31:0] misses_before;
      logic [31:0] misses_after;
      set = $urandom_range(0, 255);
      $display("pages_faults: four pages in L2 TLB set %02h, then a fifth", set);
      for (int p = 0; p < 2; p++) begin
        set_pasid(pasids[p], 1);
        keys[p] = add_binding(WAYS_KEY + p, 8'h70 + p, pasids[p], REGION_WAYS, 64'h100_0000, 4'hF);
      end
      for (int i = 0; i < 5; i++) begin
        key_of[i] = keys[i % 2];
        page_of[i] = ((i + 1) << 8) | ((set ^ pasids[i % 2]) & 'hFF);
        map_page(pasids[i % 2], REGION_WAYS + 64'h1000 * page_of[i], 0, random_frame(), 1, 1);
      end

      // walk the four pages on port 0
      for (int i = 0; i < 4; i++)
        send(0, request_on_page(bindings[key_of[i]], page_of[i], 0));
      wait_idle("L2 TLB set fill");

      // ask ports 1 to 6 for them, two key misses and four page misses each
      reads_before = axi_reads;
      reg_read(REG_MISS_COUNT, misses_before);
      for (int k = 1; k < PORTS - 1; k++)
        for (int i = 0; i < 4; i++)
          send(k, request_on_page(bindings[key_of[(i + k) % 4]], page_of[(i + k) % 4], i % 2));
      wait_idle("L2 TLB set lookups");
      reg_read(REG_MISS_COUNT, misses_after);
      if (misses_after - misses_before != 6 * (PORTS - 2))
        fail($sformatf("L2 TLB set %02h: MISS_COUNT moved by %0d, expected 6 on each of ports 1 to %0d",
                       set, misses_after - misses_before, PORTS - 2));
      if (axi_reads != reads_before)
        fail($sformatf("L2 TLB set %02h: %0d AXI reads for four pages that its four ways should hold",
                       set, axi_reads - reads_before));

      // walk a fifth page, then ask port 7 for the four
      send(0, request_on_page(bindings[key_of[4]], page_of[4], 0));
      wait_idle("L2 TLB fifth page");
      reads_before = axi_reads;
      reg_read(REG_MISS_COUNT, misses_before);
      for (int i = 0; i < 4; i++)
        send(PORTS - 1, request_on_page(bindings[key_of[i]], page_of[i], 0));
      wait_idle("L2 TLB set after the fifth page");
      reg_read(REG_MISS_COUNT, misses_after);
      if (misses_after - misses_before != 6)
        fail($sformatf("L2 TLB set %02h: MISS_COUNT moved by %0d on port %0d, expected 6",
                       set, misses_after - misses_before, PORTS - 1));
      if (axi_reads == reads_before)
        fail($sformatf("L2 TLB set %02h: all four pages still hit after a fifth page of the set was walked", set));
      $display("pages_faults: port %0d walked again with %0d AXI reads after the fifth page", PORTS - 1,
               axi_reads - reads_before);

      // invalidate the keys and PASIDs
      // The cases below count misses, so they must find the key caches and
      // micro-TLBs with every entry invalid, as the reset left them.
      for (int p = 0; p < 2; p++) begin
        invalidate(make_desc(INV_KEY, 0, 0, 0, WAYS_KEY + p));
        invalidate(make_desc(INV_PASID, 0, pasids[p], 0, 0));
      end
    endtask

    static task automatic test_pages_faults();
      longint unsigned block;
      longint unsigned entry;
      longint unsigned error_pte_line;
      logic [63:0]     word;
      request_t        served;
      int              errors_before [4];
      bring_up();
      axi_latency_min = 2;
      axi_latency_max = 12;
      l2tlb_ways();
      set_pasid(PASID_F, 1);
      set_pasid(PASID_G, 1);
      set_pasid(PASID_H, 1);
      block = 64'h0000_0020_0000_0000;

      // page sizes
      map_page(PASID_F, block + 64'h5000, 0, 40'h12_3456_789A, 1, 1);
      void'(add_binding(200, 8'h20, PASID_F, block, 64'h20_0000, 4'hF));
      fault_case("ok_4k", make_request(200, 8'h20, block + 64'h5123, 100, 0), ST_OK, 2, 0);
      served = make_request(200, 8'h20, block + 64'h5800, 8, 1);
      map_page(PASID_F, block + 64'h20_0000, 1, 40'hF_FFFF_FE00, 1, 1);
      void'(add_binding(201, 8'h21, PASID_F, block + 64'h20_0000, 64'h20_0000, 4'hF));
      fault_case("ok_2m", make_request(201, 8'h21, block + 64'h32_3456, 4, 1), ST_OK, 2, 0);
      map_page(PASID_F, 64'hFFFF_A000_0000_0000, 2, 40'hA_BCC0_0000, 1, 1);
      void'(add_binding(202, 8'h22, PASID_F, 64'hFFFF_A000_0000_0000, 64'h4000_0000, 4'hF));
      fault_case("ok_1g", make_request(202, 8'h22, 64'hFFFF_A000_1234_5678, 4, 2), ST_OK, 2, 0);
      fault_case("crossing_page", make_request(200, 8'h20, block + 64'h5FF8, 64, 0), ST_OK, -1, 0);

      // key table
      fault_case("key_beyond_count", make_request(1000, 0, block, 4, 0), ST_KEY_INVALID, 1, 1);
      fault_case("key_beyond_again", make_request(1000, 0, block, 4, 0), ST_KEY_INVALID, 1, 1);
      fault_case("key_index_max", make_request(24'hFF_FFFF, 0, block, 4, 0), ST_KEY_INVALID, 1, 1);
      void'(add_binding(203, 8'h23, PASID_F, block, 64'h20_0000, 4'hF, 0, 0));
      fault_case("key_not_valid", make_request(203, 8'h23, block + 64'h5000, 4, 0), ST_KEY_INVALID, 1, 1);
      fault_case("served_after", served, ST_OK, -1, 0);
      void'(add_binding(999, 8'h99, PASID_F, block, 64'h20_0000, 4'hF));
      fault_case("key_last_index", make_request(999, 8'h99, block + 64'h5000, 4, 0), ST_OK, -1, 0);
      void'(add_binding(204, 8'h12, PASID_F, block, 64'h20_0000, 4'hF));
      fault_case("key_variant", make_request(204, 8'h13, block + 64'h5000, 4, 0), ST_KEY_VARIANT, 1, 0);
      fault_case("key_variant_right", make_request(204, 8'h12, block + 64'h5000, 4, 0), ST_OK, -1, 0);
      for (int op = 0; op < 4; op++) begin
        void'(add_binding(205 + op, 8'h30 + op, PASID_F, block, 64'h20_0000, 4'hF & ~(1 << op)));
        fault_case($sformatf("key_rights_op%0d", op), make_request(205 + op, 8'h30 + op, block + 64'h5000, 4, op),
                   ST_KEY_RIGHTS, 1, 0);
        fault_case($sformatf("key_rights_other%0d", op), make_request(205 + op, 8'h30 + op, block + 64'h5000, 4, op ^ 2),
                   ST_OK, -1, 0);
      end

      // bounds, computed without wrap-around
      map_range(PASID_F, block + 64'h1_0000, 3, 0);
      void'(add_binding(209, 8'h39, PASID_F, block + 64'h1_1000, 64'h2000, 4'hF));
      fault_case("bounds_below", make_request(209, 8'h39, block + 64'h1_0FFF, 1, 0), ST_BOUNDS, 1, 0);
      fault_case("bounds_crossing_end", make_request(209, 8'h39, block + 64'h1_2FF0, 17, 0), ST_BOUNDS, 0, 0);
      fault_case("bounds_at_end", make_request(209, 8'h39, block + 64'h1_2FF0, 16, 0), ST_OK, 1, 0);
      map_page(PASID_F, 64'hFFFF_FFFF_FFFF_F000, 0, random_frame(), 1, 1);
      void'(add_binding(210, 8'h3A, PASID_F, 64'hFFFF_FFFF_FFFF_E000, 64'h2000, 4'hF));
      fault_case("bounds_top_of_space", make_request(210, 8'h3A, 64'hFFFF_FFFF_FFFF_F000, 32'h1000, 0), ST_OK, 2, 0);
      fault_case("bounds_past_top", make_request(210, 8'h3A, 64'hFFFF_FFFF_FFFF_F000, 32'h1001, 0), ST_BOUNDS, 0, 0);
      void'(add_binding(211, 8'h3B, PASID_F, 64'hFFFF_FFFF_FFFF_F000, 64'hFFFF_FFFF_FFFF_FFF0, 4'hF));
      fault_case("bounds_key_past_top", make_request(211, 8'h3B, 64'hFFFF_FFFF_FFFF_FF00, 16, 0), ST_OK, 1, 0);
      bounds_edges();
      bounds_random();

      // canonical form
      void'(add_binding(212, 8'h3C, PASID_F, 0, 64'hFFFF_FFFF_FFFF_FFFF, 4'hF));
      fault_case("non_canonical_low", make_request(212, 8'h3C, 64'h0000_8000_0000_0000, 4, 0), ST_PAGE_FAULT, 1, 0);
      fault_case("non_canonical_high", make_request(212, 8'h3C, 64'hFFFF_7FFF_FFFF_F000, 4, 0), ST_PAGE_FAULT, 0, 0);
      fault_case("canonical_top", make_request(212, 8'h3C, 64'hFFFF_FFFF_FFFF_F800, 4, 0), ST_OK, 0, 0);

      // PASID table
      void'(add_binding(213, 8'h3D, PASID_ABSENT, block, 64'h20_0000, 4'hF));
      fault_case("pasid_not_present", make_request(213, 8'h3D, block + 64'h5000, 4, 0), ST_PAGE_FAULT, 2, 1);
      fault_case("pasid_not_present_again", make_request(213, 8'h3D, block + 64'h5000, 4, 0), ST_PAGE_FAULT, 1, 1);
      set_pasid(int'(pasid_count), 1);
      void'(add_binding(214, 8'h3E, int'(pasid_count), block, 64'h20_0000, 4'hF));
      fault_case("pasid_beyond_count", make_request(214, 8'h3E, block + 64'h5000, 4, 0), ST_PAGE_FAULT, 2, 1);
      void'(add_binding(215, 8'h3F, PASID_C, REGION_HUGE, 64'h4000_0000, 4'hF));
      fault_case("pasid_last", make_request(215, 8'h3F, REGION_HUGE + 64'h777, 4, 0), ST_OK, 2, 0);

      // walk faults
      void'(add_binding(216, 8'h40, PASID_F, block, 64'h80_0000, 4'hF));
      fault_case("pte_not_present", make_request(216, 8'h40, block + 64'h7000, 4, 0), ST_PAGE_FAULT, 2, 1);
      fault_case("pte_not_present_again", make_request(216, 8'h40, block + 64'h7000, 4, 0), ST_PAGE_FAULT, 1, 1);
      fault_case("served_after_fault", served, ST_OK, -1, 0);
      map_page(PASID_F, block + 64'h7000, 0, random_frame(), 1, 1);
      fault_case("pte_mapped_later", make_request(216, 8'h40, block + 64'h7000, 4, 0), ST_OK, -1, 0);
      fault_case("pde_not_present", make_request(216, 8'h40, block + 64'h20_0000 + 64'h20_0000, 4, 0), ST_PAGE_FAULT, 1, 1);
      void'(add_binding(217, 8'h41, PASID_F, 64'h0000_7000_0000_0000, 64'h1000_0000_0000, 4'hF));
      fault_case("pml4e_not_present", make_request(217, 8'h41, 64'h0000_7123_4567_8000, 4, 0), ST_PAGE_FAULT, 2, 1);
      map_page(PASID_F, 64'h0000_6000_0000_0000, 0, random_frame(), 1, 1);
      void'(add_binding(218, 8'h42, PASID_F, 64'h0000_6000_0000_0000, 64'h80_0000_0000, 4'hF));
      fault_case("pdpte_not_present", make_request(218, 8'h42, 64'h0000_6040_0000_0000, 4, 0), ST_PAGE_FAULT, 2, 1);
      map_page(PASID_G, 64'h0000_0080_0000_0000, 0, random_frame(), 1, 1);
      entry = entry_addr(PASID_G, 64'h0000_0080_0000_0000, 3);
      poke(entry, peek(entry) | 64'h80);
      void'(add_binding(219, 8'h43, PASID_G, 64'h0000_0080_0000_0000, 64'h1000, 4'hF));
      fault_case("ps_in_pml4e", make_request(219, 8'h43, 64'h0000_0080_0000_0010, 4, 0), ST_PAGE_FAULT, 2, 1);
      fault_case("served_after_ps", served, ST_OK, -1, 0);

      // page rights
      map_range(PASID_F, 64'h0000_0100_0000_0000, 2, 0);
      entry = entry_addr(PASID_F, 64'h0000_0100_0000_0000, 3);
      poke(entry, peek(entry) & ~64'h4);
      void'(add_binding(220, 8'h44, PASID_F, 64'h0000_0100_0000_0000, 64'h2000, 4'hF));
      fault_case("user_bit_clear", make_request(220, 8'h44, 64'h0000_0100_0000_0100, 4, 0), ST_PAGE_RIGHTS, 2, 0);
      fault_case("user_bit_clear_cached", make_request(220, 8'h44, 64'h0000_0100_0000_0100, 4, 2), ST_PAGE_RIGHTS, 0, 0);
      map_page(PASID_F, block + 64'h9000, 0, random_frame(), 0, 1);
      void'(add_binding(224, 8'h48, PASID_F, block, 64'h80_0000, 4'hF));
      fault_case("write_read_only_pte", make_request(224, 8'h48, block + 64'h9000, 4, 3), ST_PAGE_RIGHTS, 2, 0);
      fault_case("read_read_only_pte", make_request(224, 8'h48, block + 64'h9008, 4, 2), ST_OK, 0, 0);
      map_range(PASID_F, 64'h0000_0200_0000_0000, 8, 0);
      entry = entry_addr(PASID_F, 64'h0000_0200_0000_0000, 2);
      poke(entry, peek(entry) & ~64'h2);
      void'(add_binding(221, 8'h45, PASID_F, 64'h0000_0200_0000_0000, 64'h8000, 4'hF));
      fault_case("pdpte_read_only_read", make_request(221, 8'h45, 64'h0000_0200_0000_0000, 4, 0), ST_OK, 2, 0);
      fault_case("pdpte_read_only_second", make_request(221, 8'h45, 64'h0000_0200_0000_3000, 4, 1), ST_PAGE_RIGHTS, 1, 0);
      fault_case("pdpte_read_only_first", make_request(221, 8'h45, 64'h0000_0200_0000_0010, 4, 3), ST_PAGE_RIGHTS, -1, 0);

      // bus errors on the key table and on the walk
      fault_case("bus_error_key", make_request(90, 8'h90, REGION_SMALL, 4, 0), ST_BUS_ERROR, 1, 1);
      fault_case("bus_error_key_pair", make_request(91, 8'h91, REGION_SMALL, 4, 0), ST_BUS_ERROR, 1, 1);

      // fail a PTE read in every walk slot
      // The failing line is slowed so that the eight ports' walks occupy all
      // four slots at once. The arbiter takes the lowest free slot, so with
      // quick reads slot 3 could go unused.
      error_pte_line = entry_addr(PASID_B, REGION_ERROR + 64'h3000, 0) & ~64'h3F;
      slow_line[error_pte_line] = 200;
      errors_before = axi_error_responses;
      fault_case("bus_error_pte", make_request(60, 8'h60, REGION_ERROR + 64'h3000, 4, 0), ST_BUS_ERROR, 2, 1);
      slow_line.delete(error_pte_line);
      $display("pages_faults: error responses to walk slots 0 to 3: %0d %0d %0d %0d",
               axi_error_responses[0] - errors_before[0], axi_error_responses[1] - errors_before[1],
               axi_error_responses[2] - errors_before[2], axi_error_responses[3] - errors_before[3]);
      for (int slot = 0; slot < 4; slot++)
        if (axi_error_responses[slot] == errors_before[slot])
          fail($sformatf("bus_error_pte: walk slot %0d took no error response while every port waited on the failing line", slot));

      // fail the PASID entry read
      map_page(PASID_H, 64'h0000_0300_0000_0000, 0, random_frame(), 1, 1);
      void'(add_binding(222, 8'h46, PASID_H, 64'h0000_0300_0000_0000, 64'h1000, 4'hF));
      error_line[pasid_entry_addr(PASID_H) & ~64'h3F] = 1;
      fault_case("bus_error_pasid", make_request(222, 8'h46, 64'h0000_0300_0000_0000, 4, 0), ST_BUS_ERROR, 2, 1);
      error_line.delete(pasid_entry_addr(PASID_H) & ~64'h3F);
      fault_case("bus_error_cleared", make_request(222, 8'h46, 64'h0000_0300_0000_0000, 4, 0), ST_OK, 1, 0);
      fault_case("served_after_error", served, ST_OK, -1, 0);

      // disabled: misses answer DISABLED, hits are served
      fault_case("before_disable", served, ST_OK, -1, 0);
      reg_write(REG_CTRL, 0);
      core_cycles(10);
      map_page(PASID_F, block + 64'hA000, 0, random_frame(), 1, 1);
      void'(add_binding(223, 8'h47, PASID_F, block, 64'h20_0000, 4'hF));
      begin
        longint reads_before = axi_reads;
        fault_case("disabled_key_miss", make_request(223, 8'h47, block + 64'hA000, 4, 0), ST_DISABLED, 1, 1, ST_DISABLED);
        fault_case("disabled_page_miss", make_request(200, 8'h20, block + 64'hA000, 4, 0), ST_DISABLED, 1, 1, ST_DISABLED);
        fault_case("disabled_hit", served, ST_OK, 0, 0);
        if (axi_reads != reads_before)
          fail("reads issued while CTRL.enable was 0");
      end
      reg_write(REG_CTRL, 1);
      core_cycles(10);
      fault_case("enabled_again", make_request(223, 8'h47, block + 64'hA000, 4, 0), ST_OK, 2, 0);
      pair_misses();
    endtask

    // requests ending at and one byte past the end of keys whose lengths differ in every high bit
    static task automatic bounds_edges();
      logic [63:0]     lengths [$] = '{64'h0000_0000_0000_3000, 64'h0000_0800_0000_0000, 64'h0000_0FFF_FFFF_F000,
                                       64'h0000_1000_0000_0000, 64'h0000_7FFF_FFFF_F000, 64'h0000_0555_5555_5000,
                                       64'h0000_0AAA_AAAA_A000, 64'h5555_5555_5555_5000, 64'hAAAA_AAAA_AAAA_A000,
                                       64'h8000_0000_0000_0000, 64'hFFFF_FFFF_FFF0_0000, 64'h0123_4567_89AB_C000,
                                       64'hFEDC_BA98_7654_3000, 64'h0000_0000_FFFF_F000};
      longint unsigned ends [2] = '{64'hFFFF_FFFF_FFFF_0000, 64'h0000_4000_0000_0000};
      longint unsigned key_end;
      longint unsigned span;
      request_t        at_end;
      request_t        past_end;
      int              index;
      $display("pages_faults: bounds at the end of keys of %0d lengths on every port", lengths.size());
      lengths.push_back({$urandom, $urandom} & ~64'hFFF & 64'h7FFF_FFFF_FFFF_FFFF);
      lengths.push_back({$urandom, $urandom} & ~64'hFFF & 64'h0000_3FFF_FFFF_FFFF);
      index = 230;
      foreach (lengths[i])
        foreach (ends[e]) begin
          key_end = ends[e] - 64'h2000 * (index - 229);
          if (lengths[i] > key_end)
            continue;
          span = (e == 0) ? 8 : ((lengths[i] < 64'h1000_0000) ? lengths[i] : 64'h1000_0000);
          void'(add_binding(index, index & 8'hFF, PASID_F, key_end - lengths[i], lengths[i], 4'hF));
          map_page(PASID_F, (key_end - span) & ~64'hFFF, 0, random_frame(), 1, 1);
          at_end = make_request(index, index & 8'hFF, key_end - span, int'(span), $urandom_range(0, 3));
          past_end = at_end;
          past_end.len = at_end.len + 1;
          if (reference(past_end, 0).status != ST_BOUNDS || reference(at_end, 0).status == ST_BOUNDS)
            fail($sformatf("bench bounds case of length %016h is not at the key's end", lengths[i]));
          for (int k = 0; k < PORTS; k++) begin
            send(k, at_end);
            send(k, past_end);
          end
          index++;
        end
      wait_idle("bounds at key ends");
    endtask

    // random 64-bit keys, with requests ending at the key's end and one byte past it
    // Random base, length, address and request length make the carries of the
    // end check run through every bit, and every port sees every case.
    localparam int BOUNDS_KEYS = 8;
    localparam int BOUNDS_REQUESTS = 8;

    static task automatic bounds_random();
      longint unsigned key_end;
      longint unsigned length;
      logic [31:0]     len;
      request_t        at_end;
      request_t        past_end;
      int              index;
      $display("pages_faults: bounds at the end of %0d random keys on every port", BOUNDS_KEYS);
      for (int i = 0; i < BOUNDS_KEYS; i++) begin
        index = 12'h1A0 + i;
        key_end = {$urandom, $urandom} | 64'h1_0000_0000;
        length = {$urandom, $urandom};
        if (i % 2 == 1)
          length = length >> $urandom_range(8, 30);
        length = length % key_end;
        if (length < 64'h200_0000)
          length += 64'h200_0000;
        void'(add_binding(index, index & 8'hFF, PASID_F, key_end - length, length, 4'hF));
        for (int n = 0; n < BOUNDS_REQUESTS; n++) begin
          len = $urandom;
          if (64'(len) > length)
            len = 32'(length);
          if (len == 0 || len == 32'hFFFF_FFFF)
            len = 32'h0100_0001;
          at_end = make_request(index, index & 8'hFF, key_end - len, int'(len), $urandom_range(0, 3));
          past_end = at_end;
          if (n % 2 == 0)
            past_end.va = at_end.va + 1;
          else
            past_end.len = at_end.len + 1;
          if (reference(past_end, 0).status != ST_BOUNDS || reference(at_end, 0).status == ST_BOUNDS)
            fail($sformatf("bench bounds case %s is not at the key's end", show_request(at_end)));
          for (int k = 0; k < PORTS; k++) begin
            send(k, at_end);
            send(k, past_end);
          end
        end
      end
      wait_idle("bounds at random key ends");
    endtask

    // ports missing on one page and under one PDE at the same time, then evicted and asked again
    static task automatic pair_misses();
      binding_t        b;
      longint unsigned entry;
      logic [127:0]    desc;
      int              base;
      change_c         c;
      b = bindings[walk_keys[0]];
      $display("pages_faults: pairs of ports missing together");
      for (int round = 0; round < 4; round++) begin
        base = 512 * round + 16 * round;
        for (int k = 0; k < PORTS; k++)
          send(k, request_on_page(b, base + k / 2, 0));
        wait_idle("pair misses");
        for (int k = 0; k < PORTS; k++)
          send(k, request_on_page(b, base + 8, 0));
        wait_idle("eight misses on one page");
      end

      // evict through pages of the same L2 TLB sets, then ask from other ports
      for (int j = 1; j < 6; j++)
        for (int k = 0; k < PORTS; k++)
          for (int round = 0; round < 4; round++)
            send(k, request_on_page(b, (512 * round + 16 * round + k / 2 + 256 * j) % 2048, 0));
      wait_idle("pair evictions");
      for (int round = 0; round < 4; round++)
        for (int k = 0; k < PORTS; k++)
          send((k + 2) % PORTS, request_on_page(b, 512 * round + 16 * round + k / 2, 0));
      wait_idle("pair pages again");

      // remap one paired page and invalidate it
      entry = entry_addr(PASID_B, REGION_WALK, 0);
      desc = make_desc(INV_RANGE, 0, PASID_B, REGION_WALK, 0);
      c = open_change(int'(desc[31:16]));
      change_word(c, entry, leaf_entry(0, random_frame(), 1, 1));
      invalidate(desc);
      for (int k = 0; k < PORTS; k++)
        send(k, request_on_page(b, 0, k % 2));
      wait_idle("remapped pair page");
    endtask

    // AXI and response back-pressure, long and reordered reads
    static task automatic test_backpressure();
      binding_t small_key;
      binding_t huge_key;
      bring_up();
      axi_latency_min = 1;
      axi_latency_max = 80;
      axi_arready_pct = 40;
      axi_rvalid_pct = 60;
      inv_cpl_ready_pct = 30;
      walk_pct = 30;
      for (int k = 0; k < PORTS; k++)
        rsp_ready_pct[k] = 50;
      for (int i = 0; i < 32; i++)
        slow_line[entry_addr(PASID_B, REGION_WALK + 64'h8000 * i, 0) & ~64'h3F] = 400;
      $display("backpressure: mixed traffic");
      start_traffic();
      core_cycles(2000);
      invalidate(make_desc(INV_RANGE, 1, PASID_B, REGION_LARGE, 0));
      core_cycles(1000);
      invalidate(make_desc(INV_PASID + 2, 0, PASID_C, 0, 0));
      core_cycles(1000);
      stop_traffic("backpressure traffic");

      $display("backpressure: hits against rsp_ready back-pressure");
      small_key = bindings[0];
      huge_key = bindings[5];
      for (int k = 0; k < PORTS; k++)
        for (int i = 0; i < 6; i++)
          send(k, window_request(k, i, small_key, huge_key));
      wait_idle("backpressure warm-up");
      for (int k = 0; k < PORTS; k++) begin
        rsp_ready_pct[k] = (k % 2 == 0) ? 50 : 85;
        for (int i = 0; i < 400; i++)
          send(k, (i % 37 == 36) ? traffic_request(k) : window_request(k, i % 6, small_key, huge_key));
      end
      wait_idle("backpressure hits");
    endtask

    // a stream of descriptors while misses need walks
    // Ports 0 to 5 use keys that no descriptor names, and a PASID that only
    // every sixth descriptor names. Ports 6 and 7 use what the stream names.
    localparam int      STREAM_PORTS = 6;
    localparam int      STREAM_LENGTH = 24;
    localparam realtime STREAM_MISS_NS = 40.0;
    localparam realtime STREAM_FILL_NS = 50.0;

    static int stream_keys [$];

    static function automatic request_t stream_request(int port);
      if (port >= STREAM_PORTS)
        return traffic_request(port);
      if ($urandom_range(0, 99) < 40)
        return request_on(bindings[stream_keys[0]], bad_pct);
      return request_on(bindings[stream_keys[$urandom_range(1, stream_keys.size() - 1)]], bad_pct);
    endfunction

    static task automatic stream_traffic_loop();
      while (traffic_on) begin
        @(core_tick);
        for (int k = 0; k < PORTS; k++)
          if (send_queue[k].size() < 3)
            send(k, stream_request(k));
      end
    endtask

    static function automatic int key_pasid(int index);
      foreach (bindings[i])
        if (bindings[i].index == index)
          return bindings[i].pasid;
      return -1;
    endfunction

    static task automatic test_inv_stream();
      longint       answered [PORTS];
      int           tags [$];
      int           named [$];
      int           checked [PORTS];
      int           crossed [PORTS];
      int           least;
      int           first;
      int           due;
      int           pasid;
      realtime      ready;
      realtime      deadline;
      logic [127:0] desc;
      bring_up();
      axi_latency_min = 4;
      axi_latency_max = 24;
      walk_pct = 70;
      stream_keys.push_back(add_binding(13, 8'h13, PASID_A, REGION_SMALL, 512 * 4096, 4'hF));
      stream_keys.push_back(0);
      stream_keys.push_back(1);
      stream_keys.push_back(2);
      stream_keys.push_back(5);
      stream_keys.push_back(8);

      // load the checked ports' six keys while their key caches are still empty
      $display("inv_stream: warming the keys of ports 0 to %0d", STREAM_PORTS - 1);
      for (int k = 0; k < STREAM_PORTS; k++)
        foreach (stream_keys[i])
          send(k, request_on(bindings[stream_keys[i]], 0));
      wait_idle("inv_stream warm-up");

      traffic_on = 1;
      fork
        stream_traffic_loop();
      join_none
      core_cycles(800);
      for (int k = 0; k < PORTS; k++)
        answered[k] = responses[k];

      // send the descriptors back to back
      $display("inv_stream: %0d descriptors back to back", STREAM_LENGTH);
      for (int k = 0; k < PORTS; k++) begin
        checked[k] = 0;
        crossed[k] = 0;
      end
      stream_log.delete();
      stream_logging = 1;
      for (int i = 0; i < STREAM_LENGTH; i++) begin
        case (i % 6)
          0: desc = make_desc(INV_RANGE, $urandom_range(0, 9), PASID_B, REGION_LARGE + 64'h1000 * $urandom_range(0, 2047), 0);
          1: desc = make_desc(INV_RANGE, 0, PASID_B, REGION_ERROR + 64'h1000 * $urandom_range(0, 15), 0);
          2: desc = make_desc(INV_KEY, 0, 0, 0, 41);
          3: desc = make_desc(INV_PASID + 2 * $urandom_range(0, 1), 0, PASID_B, 0, 0);
          4: desc = make_desc(INV_KEY, 0, 0, 0, 60);
          default: desc = make_desc(INV_RANGE, $urandom_range(0, 9), PASID_A, REGION_SMALL + 64'h1000 * $urandom_range(0, 511), 0);
        endcase
        inv_send.push_back(desc);
        tags.push_back(int'(desc[31:16]));
        named.push_back(desc[1:0] == INV_KEY ? -1 : int'(desc[51:32]));
      end
      wait_tag(tags[$], 200000);
      stream_logging = 0;

      // judge each response of ports 0 to 5 against the forward-progress rule
      // A request whose miss waits at completion k is answered once its fill
      // is sent, before descriptor k + 1 is accepted. A descriptor naming its
      // PASID, at k or k + 1, may restart its walk or discard a fault fill,
      // which costs one more descriptor.
      foreach (stream_log[i]) begin
        stream_record_t r = stream_log[i];
        if (r.port >= STREAM_PORTS)
          continue;
        ready = r.ready + STREAM_MISS_NS;
        first = -1;
        foreach (tags[t])
          if (first < 0 && inv_cpl_time[tags[t]] >= ready)
            first = t;
        if (first < 0)
          continue;
        pasid = key_pasid(r.key_index);
        due = first + 1;
        if (named[first] == pasid || (first + 1 < tags.size() && named[first + 1] == pasid))
          due++;
        if (due >= tags.size())
          continue;
        checked[r.port]++;
        if (r.answered > inv_cpl_time[tags[first]])
          crossed[r.port]++;
        deadline = inv_accept_time[tags[due]] + core_period / 2.0 + STREAM_FILL_NS;
        if (r.answered > deadline)
          fail($sformatf("port %0d request ready at %0t answered at %0t, after descriptor %04h accepted at %0t; it waited at completion %04h",
                         r.port, r.ready, r.answered, tags[due], inv_accept_time[tags[due]], tags[first]));
      end
      least = 1 << 30;
      for (int k = 0; k < PORTS; k++) begin
        $display("inv_stream: port %0d answered %0d during the stream, %0d checked, %0d across a completion",
                 k, responses[k] - answered[k], checked[k], crossed[k]);
        if (k < STREAM_PORTS && responses[k] - answered[k] < least)
          least = int'(responses[k] - answered[k]);
        if (k < STREAM_PORTS && crossed[k] == 0)
          fail($sformatf("port %0d never waited across a completion, so the stream checked nothing there", k));
      end
      $display("inv_stream: least responses on ports 0 to %0d during the stream %0d", STREAM_PORTS - 1, least);
      stop_traffic("inv_stream");
    endtask

    // one port holds rsp_ready low through an invalidation
    static task automatic test_inv_stall();
      longint      answered [PORTS];
      longint      reads_before;
      int          tag;
      logic [127:0] desc;
      logic [31:0] data;
      bring_up();
      axi_latency_min = 3;
      axi_latency_max = 20;
      walk_pct = 60;
      start_traffic();
      core_cycles(1000);
      for (int round = 0; round < 2; round++) begin
        $display("inv_stall: round %0d", round);
        traffic_port[0] = 0;
        wait_port_idle(0, "inv_stall");
        for (int i = 0; i < 4; i++)
          send(0, request_on_page(bindings[0], i, 0));
        wait_port_idle(0, "inv_stall warm-up");
        rsp_stall[0] = 1;
        for (int i = 0; i < 6; i++)
          send(0, request_on_page(bindings[0], i % 4, 0));
        core_cycles(40);
        if (round == 0)
          desc = make_desc(INV_RANGE, 3, PASID_B, REGION_WALK, 0);
        else
          desc = make_desc(INV_KEY, 0, 0, 0, 10);
        tag = int'(desc[31:16]);
        invalidate(desc, 0);
        wait_accepted(tag);
        core_cycles(400);
        for (int k = 0; k < PORTS; k++)
          answered[k] = responses[k];
        reads_before = axi_reads;
        reg_read(REG_STATUS, data);
        if (!data[1])
          fail("STATUS.invalidating clear while a descriptor is open");
        core_cycles(1500);
        if (tag_done.exists(tag))
          fail("completion returned while port 0 held its responses");
        for (int k = 1; k < PORTS; k++)
          if (responses[k] - answered[k] < 10)
            fail($sformatf("port %0d answered %0d requests while port 0 stalled the invalidation", k, responses[k] - answered[k]));
        if (axi_reads == reads_before)
          fail("no walk ran while port 0 stalled the invalidation");
        rsp_stall[0] = 0;
        wait_tag(tag, 3000);
        reg_read(REG_STATUS, data);
        if (data[1])
          fail("STATUS.invalidating still set after the completion");
        traffic_port[0] = 1;
        core_cycles(500);
      end
      stop_traffic("inv_stall");
    endtask

    // registers: reset values, read-back, decode and counters
    static task automatic test_regs();
      logic [31:0] data;
      logic [31:0] pattern;
      logic [31:0] offsets [6] = '{REG_KEY_BASE_LO, REG_KEY_BASE_HI, REG_KEY_COUNT, REG_PASID_BASE_LO,
                                    REG_PASID_BASE_HI, REG_PASID_COUNT};
      logic [31:0] masks [6] = '{32'hFFFF_FFE0, 32'h000F_FFFF, 32'h01FF_FFFF, 32'hFFFF_FFF8, 32'h000F_FFFF, 32'h001F_FFFF};
      power_on();
      build_world();
      for (int k = 0; k < PORTS; k++)
        rsp_ready_pct[k] = 100;

      // reset values, with the sweep running
      core_cycles(20);
      reg_read(REG_STATUS, data);
      if (data != 32'h1)
        fail($sformatf("STATUS reads %08h right after reset, expected the sweep only", data));
      for (int a = 0; a < 12; a++)
        if (a != 1)
          reg_expect(4 * a, 0, "reset value");
      core_cycles(400);
      reg_read(REG_STATUS, data);
      if (data != 32'h0)
        fail($sformatf("STATUS reads %08h long after reset", data));

      // read-back of every field
      foreach (offsets[i]) begin
        for (int n = 0; n < 3; n++) begin
          pattern = (n == 0) ? 32'hFFFF_FFFF : (n == 1) ? 32'hA5A5_5A5A : $urandom;
          reg_write(offsets[i], pattern);
          reg_expect(offsets[i], pattern & masks[i], "read-back");
        end
        reg_write(offsets[i], 0);
      end
      reg_write(REG_CTRL, 32'hFFFF_FFFF);
      reg_expect(REG_CTRL, 1, "CTRL read-back");
      reg_write(REG_CTRL, 32'hFFFF_FFFE);
      reg_expect(REG_CTRL, 0, "CTRL read-back");

      // read-only, unmapped and ignored transfers
      for (int a = 1; a < 12; a++)
        if (a == 1 || a >= 8)
          reg_write(4 * a, 32'hFFFF_FFFF);
      for (int a = 12; a < 64; a += 5) begin
        reg_write(4 * a, 32'hFFFF_FFFF);
        reg_expect(4 * a, 0, "unmapped offset");
      end
      for (int a = 0; a < 12; a++)
        reg_expect(4 * a, 0, "after writes to read-only and unmapped offsets");
      begin
        logic [31:0] unused;
        ahb_access(1, REG_KEY_COUNT, 32'h1234, unused, 3'd0);
        ahb_access(1, REG_KEY_COUNT, 32'h1234, unused, 3'd1);
        ahb_access(1, REG_KEY_COUNT, 32'h1234, unused, 3'd2, 0);
        ahb_access(1, REG_KEY_COUNT, 32'h1234, unused, 3'd2, 1, 2'b00);
      end
      reg_expect(REG_KEY_COUNT, 0, "ignored transfers");
      ahb_hold_low_write(REG_PASID_COUNT, 32'h55);
      reg_expect(REG_PASID_COUNT, 0, "address phase with HREADY low");
      reg_write(32'hABCD_EF00 | REG_KEY_COUNT, 32'h321);
      reg_expect(REG_KEY_COUNT, 32'h321, "decode of haddr[7:2]");
      begin
        logic [31:0] unused;
        ahb_access(0, REG_KEY_COUNT, 0, data, 3'd0);
        if (data != 32'h321)
          fail("byte read did not return the whole word");
      end

      // counters against a known sequence
      program_registers();
      void'(add_binding(300, 8'h30, PASID_A, REGION_SMALL, 64'h8000, 4'hF));
      send(1, make_request(300, 8'h30, REGION_SMALL + 64'h10, 8, 0));
      wait_idle("regs first request");
      reg_expect(REG_MISS_COUNT, 2, "MISS_COUNT after one key and one translation miss");
      reg_expect(REG_FAULT_COUNT, 0, "FAULT_COUNT");
      reg_expect(REG_READ_COUNT, 32'(axi_reads_since_reset), "READ_COUNT");
      send(1, make_request(300, 8'h30, REGION_SMALL + 64'h10, 8, 0));
      send(1, make_request(300, 8'h30, REGION_SMALL + 64'h1000 * 200, 8, 0));
      void'(add_binding(301, 8'h31, PASID_A, REGION_SMALL, 64'h100_0000, 4'hF));
      send(1, make_request(301, 8'h31, REGION_SMALL + 64'h1000 * 200, 8, 0));
      wait_idle("regs requests");
      reg_expect(REG_MISS_COUNT, 4, "MISS_COUNT after a hit, a bounds fault and a walk fault");
      reg_expect(REG_FAULT_COUNT, 1, "FAULT_COUNT after a walk fault");
      reg_expect(REG_INV_COUNT, 0, "INV_COUNT");
      invalidate(make_desc(INV_KEY, 0, 0, 0, 300));
      reg_expect(REG_INV_COUNT, 1, "INV_COUNT after a completion");
      reg_expect(REG_STATUS, 0, "STATUS after a completion");

      // KEY_COUNT and the key table base bound the key fetch
      // Key 301 stays bound at the top after KEY_COUNT drops to 301, because
      // a cached binding is used without a new check, until it is invalidated.
      reg_write(REG_KEY_COUNT, 301);
      core_cycles(10);
      send(2, make_request(301, 8'h31, REGION_SMALL + 64'h20, 8, 0));
      wait_idle("regs cached key above KEY_COUNT");
      if (last_response[2].status != ST_OK)
        fail("cached key binding above KEY_COUNT not used");
      key_count = 301;
      invalidate(make_desc(INV_KEY, 0, 0, 0, 301));
      send(2, make_request(301, 8'h31, REGION_SMALL + 64'h10, 8, 0));
      send(2, make_request(300, 8'h30, REGION_SMALL + 64'h10, 8, 0));
      wait_idle("regs KEY_COUNT");
      if (fault_responses[2] != 1 || last_response[2].status != ST_OK)
        fail("key 301 not refused, or key 300 not served, after KEY_COUNT dropped to 301");
      for (int i = 0; i < 64; i++)
        poke(64'h0000_0000_4000_0000 + 8 * i, peek(key_entry_addr(300) + 8 * i));
      key_base = 52'h0_4000_0000 - 52'd32 * 300;
      reg_write(REG_KEY_BASE_LO, key_base[31:0]);
      reg_write(REG_KEY_BASE_HI, {12'b0, key_base[51:32]});
      key_count = 1000;
      reg_write(REG_KEY_COUNT, 1000);
      core_cycles(10);
      send(4, make_request(301, 8'h31, REGION_SMALL + 64'h2010, 8, 1));
      send(4, make_request(302, 8'h00, REGION_SMALL + 64'h2010, 8, 1));
      wait_idle("regs KEY_BASE");
      check_counters("regs");
      scan_capture_traffic();
    endtask

    // traffic in scan capture, after a reset under scan_clk
    // Every functional clock pin is stopped and scan_en is low, so the block
    // answers only if every flop, each partition's core side included, runs on
    // scan_clk while scan_mode is high.
    localparam int SCAN_LIMIT = 3000;

    static task automatic scan_capture_traffic();
      longint          answered [PORTS];
      longint unsigned va;
      logic [127:0]    desc;
      change_c         c;
      $display("regs: scan capture with every functional clock stopped");
      @(core_tick);
      core_period = SCAN_PERIOD_NS;
      scan_capture = 1;
      power_on();
      wait_sweep_done();
      key_base = WORLD_KEY_BASE;
      key_count = WORLD_KEY_COUNT;
      program_registers();
      axi_latency_min = 1;
      axi_latency_max = 4;
      for (int k = 0; k < PORTS; k++)
        answered[k] = responses[k];

      // a walk, a hit on it, a 1 GiB page and a bad request on every port
      for (int k = 0; k < PORTS; k++) begin
        send(k, request_on_page(bindings[0], 8 * k, 0));
        send(k, request_on_page(bindings[0], 8 * k, 1));
        send(k, request_on(bindings[5], 0));
        send(k, request_on(bindings[1], 100));
      end
      wait_idle("scan capture traffic", SCAN_LIMIT);

      // remap one page under a range invalidation, then ask for it on every port
      va = bindings[0].base;
      desc = make_desc(INV_RANGE, 0, PASID_A, va, 0);
      c = open_change(int'(desc[31:16]));
      change_word(c, entry_addr(PASID_A, va, 0), leaf_entry(0, random_frame(), 1, 1));
      invalidate(desc, 1, SCAN_LIMIT);
      for (int k = 0; k < PORTS; k++)
        send(k, request_on_page(bindings[0], 0, k % 2));
      wait_idle("scan capture after the invalidation", SCAN_LIMIT);
      for (int k = 0; k < PORTS; k++)
        if (responses[k] - answered[k] != 5)
          fail($sformatf("port %0d answered %0d of 5 requests in scan capture", k, responses[k] - answered[k]));
    endtask

    // a page size changed by the host without a descriptor
    // Each port caches pages under a page table or page directory, a range
    // descriptor elsewhere then empties the walk cache, and the entry above
    // them is rewritten as one large page. A walk of a fresh page of the
    // region fills the large page beside the old entries, and each old page
    // must then answer with its old or its new translation, never a mix.
    localparam int PASID_RESIZE = 'h1D4;
    localparam int RESIZE_KEY = 240;
    localparam logic [63:0] REGION_RESIZE_2M = 64'h0000_4353_0000_0000;
    localparam logic [63:0] REGION_RESIZE_1G = 64'h0000_4354_0000_0000;
    localparam logic [63:0] REGION_RESIZE_ELSEWHERE = 64'h0000_4355_0000_0000;

    static task automatic test_page_size_change();
      int key;
      bring_up();
      set_pasid(PASID_RESIZE, 1);
      key = add_binding(RESIZE_KEY, 8'hE4, PASID_RESIZE, 0, 64'hFFFF_FFFF_FFFF_FFFF, 4'hF);
      resize_round(bindings[key], 1, REGION_RESIZE_2M);
      resize_round(bindings[key], 2, REGION_RESIZE_1G);
    endtask

    // Draw the large page's frame so that it and each old frame under it have
    // a bit that the other lacks, so that no merge of the two can pass for either.
    static function automatic logic [39:0] resize_frame(int size, response_t every_old_answer [$]);
      logic [39:0]     frame;
      longint unsigned old_top;
      longint unsigned new_top;
      bit              apart;
      do begin
        frame = random_frame();
        apart = 1;
        foreach (every_old_answer[i]) begin
          old_top = 64'(every_old_answer[i].pa) >> (12 + 9 * size);
          new_top = 64'({frame, 12'h000}) >> (12 + 9 * size);
          if ((old_top & ~new_top) == 0 || (new_top & ~old_top) == 0)
            apart = 0;
        end
      end while (!apart);
      return frame;
    endfunction

    static task automatic resize_round(binding_t b, int size, longint unsigned region);
      request_t        cached [PORTS][$];
      response_t       old_answer [PORTS][$];
      response_t       every_old_answer [$];
      request_t        fresh [PORTS];
      response_t       after;
      response_t       got;
      logic [127:0]    desc;
      change_c         c;
      string           name;
      string           kinds;
      int              old_count;
      int              new_count;
      name = (size == 1) ? "2 MiB" : "1 GiB";

      // old mappings and fresh pages
      if (size == 1) begin
        map_range(PASID_RESIZE, region, 16, 0);
        for (int k = 0; k < PORTS; k++) begin
          cached[k].push_back(make_request(b.index, b.variant, region + 64'h1000 * (4 + k) + 64'h740, 64, 1));
          fresh[k] = make_request(b.index, b.variant, region + 64'h1000 * ((12 + k) % 16) + 64'h740, 64, 1);
        end
      end else begin
        map_page(PASID_RESIZE, region, 1, random_frame(), 1, 1);
        map_range(PASID_RESIZE, region + 64'h20_0000, 16, 0);
        for (int k = 0; k < PORTS; k++) begin
          cached[k].push_back(make_request(b.index, b.variant, region + 64'h20_0000 + 64'h1000 * (4 + k) + 64'h740, 64, 1));
          cached[k].push_back(make_request(b.index, b.variant, region + 64'h3_0000 * k + 64'h1740, 64, 1));
          fresh[k] = make_request(b.index, b.variant, region + 64'h1000_0000 + 64'h20_0000 * k + 64'h740, 64, 1);
        end
      end

      // cache the old pages on every port
      $display("page_size_change: %s, caching %0d old pages on every port", name, cached[0].size());
      for (int i = 0; i < cached[0].size(); i++) begin
        for (int k = 0; k < PORTS; k++)
          send(k, cached[k][i]);
        wait_idle("page_size_change old pages");
        for (int k = 0; k < PORTS; k++) begin
          got = last_response[k];
          if (got.status != ST_OK || got.page_size >= 2'(size))
            fail($sformatf("page_size_change: port %0d answered %s for an old page of the %s region",
                           k, show_response(got), name));
          old_answer[k].push_back(got);
          every_old_answer.push_back(got);
        end
      end

      // empty the walk cache with a range elsewhere
      invalidate(make_desc(INV_RANGE, 0, PASID_RESIZE, REGION_RESIZE_ELSEWHERE, 0));

      // rewrite the entry above the old pages, holding its descriptor back
      desc = make_desc(INV_RANGE, 9 * size, PASID_RESIZE, region, 0);
      c = open_change(int'(desc[31:16]));
      change_word(c, entry_addr(PASID_RESIZE, region, size), leaf_entry(size, resize_frame(size, every_old_answer), 1, 1));
      $display("page_size_change: %s page written over the region, descriptor %04h held back", name, desc[31:16]);

      // a fresh page walks the new entry
      for (int k = 0; k < PORTS; k++)
        send(k, fresh[k]);
      wait_idle("page_size_change fresh page");
      for (int k = 0; k < PORTS; k++) begin
        after = reference(fresh[k], 0);
        if (last_response[k] != after || after.page_size != 2'(size))
          fail($sformatf("page_size_change: port %0d answered %s for a fresh page, not the new %s page %s",
                         k, show_response(last_response[k]), name, show_response(after)));
      end

      // old pages after the rewrite
      // The port agent judges each answer against memory with and without the
      // rewrite, as one answer of status, address and size. The large page's
      // fill has cleared the old entries, so an old answer fails here too.
      // The second pass follows a refill of the large page.
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < cached[0].size(); i++) begin
          for (int k = 0; k < PORTS; k++) begin
            if (pass == 0)
              $display("page_size_change: port %0d %s may give %s or %s", k, show_request(cached[k][i]),
                       show_response(old_answer[k][i]), show_response(reference(cached[k][i], 0)));
            send(k, cached[k][i]);
          end
          wait_idle("page_size_change old pages after the rewrite");
          kinds = "";
          for (int k = 0; k < PORTS; k++) begin
            if (last_response[k] == old_answer[k][i]) begin
              kinds = {kinds, " old"};
              old_count++;
              fail($sformatf("page_size_change: port %0d answered %s from its old entry after the %s page's fill",
                             k, show_response(last_response[k]), name));
            end else begin
              kinds = {kinds, " new"};
              new_count++;
            end
          end
          $display("page_size_change: %s pass %0d old page %0d, ports 0 to %0d:%s", name, pass, i, PORTS - 1, kinds);
        end
        for (int k = 0; k < PORTS; k++)
          send(k, fresh[k]);
        wait_idle("page_size_change fresh page again");
      end
      $display("page_size_change: %s, %0d old and %0d new translations", name, old_count, new_count);

      // old pages after the descriptor, new tables only
      invalidate(desc);
      for (int i = 0; i < cached[0].size(); i++)
        for (int k = 0; k < PORTS; k++)
          send(k, cached[k][i]);
      wait_idle("page_size_change after the descriptor");
      $display("page_size_change: %s, descriptor %04h completed, old pages answered from the new tables", name, desc[31:16]);
    endtask

    // whole run: the test, then drain and the counters
    static task automatic run(string test_name);
      case (test_name)
        "workload": test_workload();
        "inv_race": test_inv_race();
        "core_reset": test_core_reset();
        "fabric_reset": test_fabric_reset();
        "port_reset": test_port_reset();
        "pages_faults": test_pages_faults();
        "backpressure": test_backpressure();
        "inv_stream": test_inv_stream();
        "inv_stall": test_inv_stall();
        "regs": test_regs();
        "page_size_change": test_page_size_change();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      wait_idle("end of run");
      check_counters("end of run");

      // check that every host change has closed
      foreach (changes[i])
        if (changes[i].tag >= 0)
          fail($sformatf("host change under descriptor %04h still open at the end of the run", changes[i].tag));
      for (int k = 0; k < PORTS; k++)
        $display("port %0d: %0d requests, %0d responses, %0d faults", k, accepted[k], responses[k], fault_responses[k]);
      $display("%0d AXI reads, %0d invalidations, %0t", axi_reads, inv_completions, $realtime);
      if (!finished) begin
        $display("BENCH PASS");
        $finish;
      end
    endtask

    // an address phase held by HREADY low from another slave, then withdrawn
    static task automatic ahb_hold_low_write(logic [31:0] addr, logic [31:0] data);
      logic [31:0] unused;
      ahb_access(1, addr, data, unused, 3'd2, 1, 2'b10, 1);
    endtask

  endclass

endpackage
