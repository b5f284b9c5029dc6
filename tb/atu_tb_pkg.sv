// moated-ATU testbench model

package atu_tb_pkg;

  localparam int PORTS = 8;

  // register offsets
  localparam logic [31:0] REG_CTRL          = 32'h00;
  localparam logic [31:0] REG_STATUS        = 32'h04;
  localparam logic [31:0] REG_KEY_BASE_LO   = 32'h08;
  localparam logic [31:0] REG_KEY_BASE_HI   = 32'h0C;
  localparam logic [31:0] REG_KEY_COUNT     = 32'h10;
  localparam logic [31:0] REG_PASID_BASE_LO = 32'h14;
  localparam logic [31:0] REG_PASID_BASE_HI = 32'h18;
  localparam logic [31:0] REG_PASID_COUNT   = 32'h1C;
  localparam logic [31:0] REG_MISS_COUNT    = 32'h20;
  localparam logic [31:0] REG_READ_COUNT    = 32'h24;
  localparam logic [31:0] REG_FAULT_COUNT   = 32'h28;
  localparam logic [31:0] REG_INV_COUNT     = 32'h2C;

  // descriptor kinds
  localparam int INV_KEY   = 0;
  localparam int INV_PASID = 1;
  localparam int INV_RANGE = 2;

  // status codes
  localparam logic [3:0] ST_OK          = 4'd0;
  localparam logic [3:0] ST_KEY_INVALID = 4'd1;
  localparam logic [3:0] ST_KEY_VARIANT = 4'd2;
  localparam logic [3:0] ST_BOUNDS      = 4'd3;
  localparam logic [3:0] ST_KEY_RIGHTS  = 4'd4;
  localparam logic [3:0] ST_PAGE_FAULT  = 4'd5;
  localparam logic [3:0] ST_PAGE_RIGHTS = 4'd6;
  localparam logic [3:0] ST_DISABLED    = 4'd7;
  localparam logic [3:0] ST_BUS_ERROR   = 4'd8;

  // request flags
  localparam int FLAG_WINDOW = 1;

  typedef struct packed {
    logic [31:0] key;
    logic [63:0] va;
    logic [31:0] len;
    logic [1:0]  op;
  } request_t;

  typedef struct packed {
    logic [3:0]  status;
    logic [51:0] pa;
    logic [1:0]  page_size;
  } response_t;

  typedef struct {
    request_t req;
    int       flags;
    int       expect_status;
    longint   accept_edge;
    realtime  accept_time;
    longint   first_seen;
  } pending_t;

  // run control
  bit      finished;
  bit      trace;
  real     core_period = 1.0;
  longint  core_edges = 0;

  // scan capture: scan_mode high, scan_en low, every domain on scan_clk
  localparam real SCAN_PERIOD_NS = 10.0;
  bit             scan_capture;

  // clock edges as seen by the scenarios
  event core_tick;
  event core_rise;
  event fabric_tick;
  event fabric_rise;

  // reset pins as the scenarios drive them
  bit core_reset_pin;
  bit fabric_reset_pin;
  bit port_reset_pin [PORTS];

  // port reset pulses run by the port agents
  bit       pulse_go [PORTS];
  int       pulse_cycles [PORTS];
  pending_t pulse_first [PORTS];

  // AHB-Lite jobs
  typedef struct {
    bit          write;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    bit          sel;
    logic [1:0]  trans;
    bit          withdrawn;
  } ahb_job_t;

  ahb_job_t    ahb_jobs [$];
  logic [31:0] ahb_results [$];
  int          ahb_issued;
  int          ahb_done;
  bit          ahb_wait_allowed;
  bit          ahb_address_first_cycle;
  bit          hready_hold_low;
  event        ahb_kick;

  // invalidation queue
  logic [127:0] inv_send [$];
  int           inv_open [$];
  bit           tag_done [int];
  bit           tag_lost [int];
  realtime      inv_accept_time [int];
  longint       inv_accept_edge [int];
  realtime      inv_cpl_time [int];
  int           inv_cpl_ready_pct = 100;
  longint       inv_completions;
  longint       inv_completions_since_reset;
  longint       inv_accepted;
  int           next_tag = 16'h0100;

  // port traffic
  pending_t send_queue [PORTS][$];
  pending_t expect_queue [PORTS][$];
  bit       port_hold [PORTS];
  int       rsp_ready_pct [PORTS];
  bit       rsp_stall [PORTS];
  longint   responses [PORTS];
  longint   accepted [PORTS];
  longint   window_first_edge [PORTS];
  longint   window_last_edge [PORTS];
  longint   window_count [PORTS];
  int       window_worst_latency [PORTS];
  int       window_best_latency [PORTS];
  longint   fault_responses [PORTS];
  realtime  last_response_time [PORTS] = '{default: 0.0};

  // responses logged during a descriptor stream
  typedef struct {
    int      port;
    int      key_index;
    realtime ready;
    realtime answered;
  } stream_record_t;

  bit             stream_logging = 0;
  stream_record_t stream_log [$];

  // host memory, one 64-bit word for each 8-byte aligned address
  logic [63:0] memory [longint unsigned];
  bit          error_line [longint unsigned];
  int          slow_line [longint unsigned];

  // AXI model settings and counts
  int     axi_latency_min = 2;
  int     axi_latency_max = 6;
  int     axi_arready_pct = 100;
  int     axi_rvalid_pct = 100;
  longint axi_reads;
  longint axi_reads_since_reset;
  int     axi_outstanding_peak;
  int     axi_error_responses [4];

  // no read is issued before this core edge, and no response is seen in this window
  longint  axi_quiet_until_edge;
  realtime response_quiet_from;
  realtime response_quiet_until;

  // reads of a line held until a core edge, and the edges of its last read
  longint axi_hold_until [longint unsigned];
  longint axi_read_issued [longint unsigned];
  longint axi_read_returned [longint unsigned];
  int     axi_line_reads [longint unsigned];
  longint axi_held_returned [longint unsigned];

  // registers as the bench programmed them
  logic [51:0] key_base;
  logic [24:0] key_count;
  logic [51:0] pasid_base;
  logic [20:0] pasid_count;

  // windows in which a miss may be answered DISABLED, and with the registers at reset values
  realtime disabled_from [$];
  realtime disabled_until [$];
  bit      registers_lost [$];

  // host changes that an invalidation or a later request must make visible
  class change_c;
    logic [63:0] old_word [longint unsigned];
    int          tag;
    realtime     write_time;
  endclass

  change_c   changes [$];
  response_t last_response [PORTS];

  // page-table allocator
  longint unsigned table_next = 64'h000F_0000_0010_0000;
  longint unsigned pasid_root [int];

  // fail the run
  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  function automatic string show_request(request_t r);
    return $sformatf("key %08h va %016h len %0d op %0d", r.key, r.va, r.len, r.op);
  endfunction

  function automatic string show_response(response_t r);
    return $sformatf("status %0d pa %013h size %0d", r.status, r.pa, r.page_size);
  endfunction

  // host memory access
  function automatic logic [63:0] peek(longint unsigned addr);
    addr = addr & ~64'h7;
    if (memory.exists(addr))
      return memory[addr];
    return 64'h0;
  endfunction

  function automatic void poke(longint unsigned addr, logic [63:0] data);
    memory[addr & ~64'h7] = data;
  endfunction

  function automatic logic [511:0] read_line(longint unsigned addr);
    logic [511:0] line;
    for (int i = 0; i < 8; i++)
      line[64*i +: 64] = peek((addr & ~64'h3F) + 8 * i);
    return line;
  endfunction

  function automatic bit line_error(longint unsigned addr);
    return error_line.exists(addr & ~64'h3F);
  endfunction

  // host model: memory builders, reference walk and the judge of responses
  class atu_tb_host;

    // word as seen with the changes in mask undone
    static function automatic logic [63:0] read_word(longint unsigned addr, longint unsigned mask);
      addr = addr & ~64'h7;
      for (int i = 0; i < changes.size(); i++)
        if (mask[i] && changes[i].old_word.exists(addr))
          return changes[i].old_word[addr];
      return peek(addr);
    endfunction

    // expected response, walking host memory as the interface describes
    static function automatic response_t reference(request_t r, longint unsigned mask);
      response_t       res;
      logic [23:0]     index;
      logic [63:0]     base;
      logic [63:0]     length;
      logic [63:0]     word;
      logic [19:0]     pasid;
      logic [3:0]      rights;
      logic [65:0]     request_end;
      logic [65:0]     key_end;
      longint unsigned entry;
      longint unsigned table_addr;
      bit              rw;
      bit              us;
      res = '0;
      index = r.key[31:8];

      // key binding
      if ({1'b0, index} >= key_count) begin
        res.status = ST_KEY_INVALID;
        return res;
      end
      entry = key_base + 64'd32 * index;
      if (line_error(entry)) begin
        res.status = ST_BUS_ERROR;
        return res;
      end
      base = read_word(entry, mask);
      length = read_word(entry + 8, mask);
      word = read_word(entry + 16, mask);
      if (!word[32]) begin
        res.status = ST_KEY_INVALID;
        return res;
      end
      if (word[27:20] != r.key[7:0]) begin
        res.status = ST_KEY_VARIANT;
        return res;
      end
      rights = word[31:28];
      if (!rights[r.op]) begin
        res.status = ST_KEY_RIGHTS;
        return res;
      end
      request_end = {2'b0, r.va} + {34'b0, r.len};
      key_end = {2'b0, base} + {2'b0, length};
      if (r.va < base || request_end > key_end) begin
        res.status = ST_BOUNDS;
        return res;
      end
      if (!(&r.va[63:47] || ~|r.va[63:47])) begin
        res.status = ST_PAGE_FAULT;
        return res;
      end

      // PASID table
      pasid = word[19:0];
      if ({1'b0, pasid} >= pasid_count) begin
        res.status = ST_PAGE_FAULT;
        return res;
      end
      entry = pasid_base + 64'd8 * pasid;
      if (line_error(entry)) begin
        res.status = ST_BUS_ERROR;
        return res;
      end
      word = read_word(entry, mask);
      if (!word[0]) begin
        res.status = ST_PAGE_FAULT;
        return res;
      end
      table_addr = {12'b0, word[51:12], 12'b0};

      // four levels, PML4 first
      rw = 1;
      us = 1;
      for (int level = 3; level >= 0; level--) begin
        entry = table_addr + 64'd8 * ((r.va >> (12 + 9 * level)) & 64'h1FF);
        if (line_error(entry)) begin
          res.status = ST_BUS_ERROR;
          return res;
        end
        word = read_word(entry, mask);
        if (!word[0] || (level == 3 && word[7])) begin
          res.status = ST_PAGE_FAULT;
          return res;
        end
        rw &= word[1];
        us &= word[2];
        if (level == 2 && word[7]) begin
          res.page_size = 2'd2;
          res.pa = {word[51:30], r.va[29:0]};
          break;
        end
        if (level == 1 && word[7]) begin
          res.page_size = 2'd1;
          res.pa = {word[51:21], r.va[20:0]};
          break;
        end
        if (level == 0) begin
          res.page_size = 2'd0;
          res.pa = {word[51:12], r.va[11:0]};
          break;
        end
        table_addr = {12'b0, word[51:12], 12'b0};
      end

      // page rights
      if (!us || (r.op[0] && !rw)) begin
        res = '0;
        res.status = ST_PAGE_RIGHTS;
        return res;
      end
      res.status = ST_OK;
      return res;
    endfunction

    // judge one response against every state of memory that is still allowed
    static function automatic bit judge(pending_t p, response_t got, realtime rsp_time, output response_t shown);
      longint unsigned open_mask;
      longint unsigned sub;
      response_t       expected;
      open_mask = 0;
      shown = reference(p.req, 0);
      if (p.expect_status >= 0) begin
        shown = '0;
        shown.status = p.expect_status[3:0];
        return got == shown;
      end
      if (changes.size() > 16)
        fail("more than 16 host changes open at once");
      for (int i = 0; i < changes.size(); i++)
        if (changes[i].tag >= 0 || p.accept_time <= changes[i].write_time)
          open_mask[i] = 1'b1;
      sub = open_mask;
      forever begin
        expected = reference(p.req, sub);
        if (expected == got)
          return 1;
        if (sub == 0)
          break;
        sub = (sub - 1) & open_mask;
      end
      // a walk in flight through a fabric reset reads with the reset base and count registers
      if (got.pa == 0 && got.page_size == 0)
        foreach (disabled_from[i])
          if (rsp_time > disabled_from[i] && p.accept_time < disabled_until[i])
            if (got.status == ST_DISABLED
                || (registers_lost[i] && (got.status == ST_KEY_INVALID || got.status == ST_PAGE_FAULT)))
              return 1;
      return 0;
    endfunction

    // tracked host changes
    static function automatic change_c open_change(int tag);
      change_c c = new();
      c.tag = tag;
      c.write_time = $realtime;
      changes.push_back(c);
      return c;
    endfunction

    static function automatic void change_word(change_c c, longint unsigned addr, logic [63:0] data);
      addr = addr & ~64'h7;
      if (!c.old_word.exists(addr))
        c.old_word[addr] = peek(addr);
      poke(addr, data);
    endfunction

    // a completed change is never visible again, so it leaves the list
    static function automatic void complete_tag(int tag, realtime when);
      change_c kept [$];
      foreach (changes[i])
        if (changes[i].tag != tag)
          kept.push_back(changes[i]);
      changes = kept;
    endfunction

    // drop changes that no response can see any more; call only while idle
    static function automatic void settle_changes();
      change_c kept [$];
      foreach (changes[i])
        if (changes[i].tag >= 0)
          kept.push_back(changes[i]);
      changes = kept;
    endfunction

    // filler for ignored entry bits
    static function automatic logic [63:0] noise(logic [63:0] mask);
      return {$urandom, $urandom} & mask;
    endfunction

    // page tables
    localparam logic [63:0] IGNORED_TABLE = 64'hFFF0_0000_0000_0F78;
    localparam logic [63:0] IGNORED_PML4E = 64'hFFF0_0000_0000_0F78 & ~64'h80;

    static function automatic longint unsigned alloc_table();
      longint unsigned addr = table_next;
      table_next += 64'h1000;
      return addr;
    endfunction

    static function automatic longint unsigned pasid_entry_addr(int pasid);
      return pasid_base + 64'd8 * pasid;
    endfunction

    static function automatic void set_pasid(int pasid, bit present);
      if (!pasid_root.exists(pasid))
        pasid_root[pasid] = alloc_table();
      poke(pasid_entry_addr(pasid), noise(64'hFFF0_0000_0000_0FFE) | (pasid_root[pasid] & 64'h000F_FFFF_FFFF_F000) | 64'(present));
    endfunction

    static function automatic logic [63:0] table_entry(longint unsigned next, bit rw, bit us, int level);
      logic [63:0] word;
      word = noise(level == 3 ? IGNORED_PML4E : (IGNORED_TABLE & ~64'h80));
      word |= next & 64'h000F_FFFF_FFFF_F000;
      word |= {61'b0, us, rw, 1'b1};
      return word;
    endfunction

    // address of the entry for va at level (3 PML4E to 0 PTE), building tables on the way
    static function automatic longint unsigned entry_addr(int pasid, longint unsigned va, int level);
      longint unsigned table_addr;
      longint unsigned entry;
      logic [63:0]     word;
      table_addr = pasid_root[pasid];
      for (int l = 3; l > level; l--) begin
        entry = table_addr + 64'd8 * ((va >> (12 + 9 * l)) & 64'h1FF);
        word = peek(entry);
        if (!word[0] || word[7]) begin
          word = table_entry(alloc_table(), 1, 1, l);
          poke(entry, word);
        end
        table_addr = {12'b0, word[51:12], 12'b0};
      end
      return table_addr + 64'd8 * ((va >> (12 + 9 * level)) & 64'h1FF);
    endfunction

    static function automatic logic [63:0] leaf_entry(int size, logic [39:0] frame, bit rw, bit us);
      logic [63:0] word;
      case (size)
        0: word = noise(64'hFFF0_0000_0000_0F78 & ~64'h80) | {12'b0, frame, 12'b0};
        1: word = noise(64'hFFF0_0000_001F_FF78) | {12'b0, frame[39:9], 21'b0} | 64'h80;
        default: word = noise(64'hFFF0_0000_3FFF_FF78) | {12'b0, frame[39:18], 30'b0} | 64'h80;
      endcase
      return word | {61'b0, us, rw, 1'b1};
    endfunction

    // map one page of 4 KiB (size 0), 2 MiB (1) or 1 GiB (2)
    static function automatic void map_page(int pasid, longint unsigned va, int size, logic [39:0] frame, bit rw, bit us);
      poke(entry_addr(pasid, va, size), leaf_entry(size, frame, rw, us));
    endfunction

    static function automatic logic [39:0] random_frame();
      return {$urandom_range(0, 255), $urandom};
    endfunction

    // key table
    static function automatic longint unsigned key_entry_addr(int index);
      return key_base + 64'd32 * index;
    endfunction

    static function automatic logic [63:0] key_word(int pasid, int variant, int rights, bit valid);
      return noise(64'hFFFF_FFFE_0000_0000) | {31'b0, valid, rights[3:0], variant[7:0], pasid[19:0]};
    endfunction

    static function automatic void bind_key(int index, int variant, int pasid, longint unsigned base, longint unsigned length, int rights, bit valid);
      longint unsigned entry = key_entry_addr(index);
      poke(entry, base);
      poke(entry + 8, length);
      poke(entry + 16, key_word(pasid, variant, rights, valid));
      poke(entry + 24, noise('1));
    endfunction

    static function automatic logic [31:0] make_key(int index, int variant);
      return {index[23:0], variant[7:0]};
    endfunction

    // port queues
    static function automatic void send(int port, request_t r, int flags = 0, int expect_status = -1);
      pending_t p;
      p.req = r;
      p.flags = flags;
      p.expect_status = expect_status;
      p.accept_edge = 0;
      p.accept_time = 0;
      p.first_seen = -1;
      send_queue[port].push_back(p);
    endfunction

    static function automatic bit ports_idle();
      for (int k = 0; k < PORTS; k++)
        if (send_queue[k].size() != 0 || expect_queue[k].size() != 0)
          return 0;
      return 1;
    endfunction

    static function automatic bit port_idle(int k);
      return send_queue[k].size() == 0 && expect_queue[k].size() == 0;
    endfunction

  endclass

endpackage
