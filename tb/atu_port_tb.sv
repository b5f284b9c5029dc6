// moated-ATU partition testbench

module atu_port_tb;
  import atu_tb_pkg::request_t;
  import atu_tb_pkg::response_t;
  import atu_tb_pkg::fail;
  import atu_tb_pkg::finished;
  import atu_tb_pkg::ST_OK;
  import atu_tb_pkg::ST_KEY_INVALID;
  import atu_tb_pkg::ST_BOUNDS;
  import atu_tb_pkg::ST_KEY_RIGHTS;

  // fill types
  localparam logic [1:0] FILL_KEY          = 2'd0;
  localparam logic [1:0] FILL_TRANSLATION  = 2'd1;
  localparam logic [1:0] FILL_INVALIDATION = 2'd2;

  // keys bound in the world, and one index that has no binding
  localparam int KEYS = 3;
  localparam int UNBOUND_INDEX = 9;
  localparam longint unsigned KEY_LENGTH = 64'h0004_0000;

  typedef struct packed {
    logic [1:0]   fill_type;
    logic [3:0]   status;
    logic [183:0] data;
  } fill_t;

  logic         pclk = 0;
  logic         core_clk = 0;
  logic         prst_n = 0;
  logic         core_rst_n = 0;
  logic         req_valid = 0;
  logic         req_ready;
  logic [31:0]  req_key = '0;
  logic [63:0]  req_va = '0;
  logic [31:0]  req_len = '0;
  logic [1:0]   req_op = '0;
  logic         rsp_valid;
  logic         rsp_ready = 0;
  logic [3:0]   rsp_status;
  logic [51:0]  rsp_pa;
  logic [1:0]   rsp_page_size;
  logic         miss_valid;
  logic         miss_ready = 0;
  logic         miss_type;
  logic [23:0]  miss_key_index;
  logic [19:0]  miss_pasid;
  logic [35:0]  miss_page;
  logic         fill_valid = 0;
  logic         fill_ready;
  logic [1:0]   fill_type = '0;
  logic [3:0]   fill_status = '0;
  logic [183:0] fill_data = '0;
  logic         inv_ack;
  logic [7:0]   scan_out;

  atu_port dut (
    .pclk          (pclk),
    .prst_n        (prst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_key       (req_key),
    .req_va        (req_va),
    .req_len       (req_len),
    .req_op        (req_op),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_status    (rsp_status),
    .rsp_pa        (rsp_pa),
    .rsp_page_size (rsp_page_size),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_type     (miss_type),
    .miss_key_index(miss_key_index),
    .miss_pasid    (miss_pasid),
    .miss_page     (miss_page),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_type     (fill_type),
    .fill_status   (fill_status),
    .fill_data     (fill_data),
    .inv_ack       (inv_ack),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  // run state
  // Outputs are judged only once the power-on reset has acted, because the
  // gate-level and mutant runs start the flops with ones or random bits.
  bit       judging = 0;
  real      core_period = 1.0;
  longint   core_edges = 0;
  longint   port_edges = 0;
  request_t send_queue [$];
  request_t expect_queue [$];
  bit       rsp_stall = 0;
  int       rsp_ready_pct = 80;
  longint   responses = 0;
  longint   accepted = 0;

  // fill port as the top drives it
  fill_t    fill_queue [$];
  fill_t    miss_fills [$];
  longint   miss_due [$];
  int       miss_ready_pct = 60;
  longint   misses = 0;
  longint   fills_sent = 0;

  // invalidations taken on the fill port and not yet acknowledged
  int       inv_open = 0;
  longint   acks = 0;
  int       ack_grace = 0;

  // three keys over two PASIDs, with every page mapped 4 KiB, writable and user
  function automatic int key_index(int k);
    return 5 + k;
  endfunction

  function automatic logic [7:0] key_variant(int k);
    return 8'(8'h55 + 8'h11 * k);
  endfunction

  function automatic logic [19:0] key_pasid(int k);
    return (k == 1) ? 20'h22 : 20'h21;
  endfunction

  function automatic logic [63:0] key_base(int k);
    return 64'h0000_2000_0000_0000 + 64'h0100_0000 * k;
  endfunction

  function automatic logic [3:0] key_rights(int k);
    return (k == 2) ? 4'b0101 : 4'b1111;
  endfunction

  function automatic logic [39:0] frame_of(logic [19:0] pasid, logic [35:0] page);
    return {page[35:0] ^ 36'h5_A5A5_A5A5, 4'(pasid)} ^ 40'h00_0F0F_0000;
  endfunction

  function automatic int binding_of(logic [23:0] index);
    for (int k = 0; k < KEYS; k++)
      if (index == 24'(key_index(k)))
        return k;
    return -1;
  endfunction

  // form the expected response, checks in the interface's order
  function automatic response_t reference(request_t r);
    response_t   res;
    int          k;
    logic [65:0] request_end;
    logic [65:0] key_end;
    res = '0;
    k = binding_of(r.key[31:8]);
    if (k < 0 || r.key[7:0] != key_variant(k)) begin
      res.status = ST_KEY_INVALID;
      return res;
    end
    if (!key_rights(k)[r.op]) begin
      res.status = ST_KEY_RIGHTS;
      return res;
    end
    request_end = {2'b0, r.va} + {34'b0, r.len};
    key_end = {2'b0, key_base(k)} + {2'b0, KEY_LENGTH};
    if (r.va < key_base(k) || request_end > key_end) begin
      res.status = ST_BOUNDS;
      return res;
    end
    res.status = ST_OK;
    res.pa = {frame_of(key_pasid(k), r.va[47:12]), r.va[11:0]};
    return res;
  endfunction

  // draw a request on a page of a key, now and then a bad one
  function automatic request_t make_request(int k, int page, bit bad);
    request_t r;
    r.key = {24'(key_index(k)), key_variant(k)};
    r.len = $urandom_range(1, 256);
    r.va = key_base(k) + 64'h1000 * page + $urandom_range(0, 4096 - 256);
    r.op = 2'($urandom);
    if (k == 2)
      r.op[0] = 1'b0;
    if (bad) begin
      case ($urandom_range(0, 2))
        0: r.key[31:8] = 24'(UNBOUND_INDEX);
        1: r.va = key_base(k) + KEY_LENGTH - r.len + $urandom_range(1, 64);
        default: r.op[0] = 1'b1;
      endcase
    end
    return r;
  endfunction

  // answer a miss as the top would
  function automatic fill_t answer(bit translation, logic [23:0] index, logic [19:0] pasid, logic [35:0] page);
    fill_t f;
    int    k;
    f = '0;
    if (!translation) begin
      k = binding_of(index);
      f.fill_type = FILL_KEY;
      f.data[23:0] = index;
      if (k < 0) begin
        f.status = ST_KEY_INVALID;
        return f;
      end
      f.data[31:24] = key_variant(k);
      f.data[51:32] = key_pasid(k);
      f.data[55:52] = key_rights(k);
      f.data[119:56] = key_base(k);
      f.data[183:120] = KEY_LENGTH;
    end else begin
      f.fill_type = FILL_TRANSLATION;
      f.data[19:0] = pasid;
      f.data[55:20] = page;
      f.data[97:58] = frame_of(pasid, page);
      f.data[98] = 1'b1;
      f.data[99] = 1'b1;
    end
    return f;
  endfunction

  // describe an invalidation of a key's index or PASID
  function automatic fill_t descriptor(int kind, int k);
    fill_t f;
    f = '0;
    f.fill_type = FILL_INVALIDATION;
    f.data[1:0] = 2'(kind);
    f.data[31:16] = 16'($urandom);
    f.data[51:32] = key_pasid(k);
    f.data[119:96] = 24'(key_index(k));
    if (kind == 2) begin
      f.data[7:2] = 6'd4;
      f.data[87:52] = key_base(k) >> 12;
    end
    return f;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(core_period * 0.64);
      pclk = !pclk;
    end
  end

  // check that every reset pulse lasts 32 ns
  realtime port_reset_fall = 0.0;
  realtime core_reset_fall = 0.0;

  always @(negedge prst_n)
    port_reset_fall = $realtime;

  always @(posedge prst_n)
    if (port_reset_fall > 0 && $realtime - port_reset_fall < 32.0)
      fail("bench drove prst_n low for less than 32 ns");

  always @(negedge core_rst_n)
    core_reset_fall = $realtime;

  always @(posedge core_rst_n)
    if (core_reset_fall > 0 && $realtime - core_reset_fall < 32.0)
      fail("bench drove core_rst_n low for less than 32 ns");

  // drive and check the port link half a cycle from the edge
  int port_reset_edges = 0;
  int any_reset_edges = 0;

  always @(posedge pclk) begin
    port_edges++;
    port_reset_edges = prst_n ? 0 : port_reset_edges + 1;
    any_reset_edges = (prst_n && core_rst_n) ? 0 : any_reset_edges + 1;
  end

  bit        rsp_waiting = 0;
  response_t rsp_shown = '0;

  always @(negedge pclk) begin
    request_t  p;
    response_t got;
    response_t expected;
    bit        ready;

    // stay idle until the power-on reset has acted
    if (!judging) begin
      req_valid <= 0;
      rsp_ready <= 0;
    end else begin
      // check that nothing is taken or answered in reset
      if (any_reset_edges >= 4 && req_ready)
        fail("req_ready high in reset");
      if (port_reset_edges >= 4 && rsp_valid)
        fail("rsp_valid high in port reset");

      // present the next request, so that one is taken in the first cycle after a reset
      if (send_queue.size() != 0) begin
        p = send_queue[0];
        req_valid <= 1;
        {req_key, req_va, req_len, req_op} <= p;
        if (req_ready) begin
          void'(send_queue.pop_front());
          expect_queue.push_back(p);
          accepted++;
        end
      end else begin
        req_valid <= 0;
        {req_key, req_va, req_len, req_op} <= {$urandom, $urandom, $urandom, $urandom, $urandom};
      end

      // lose every request taken before a port reset
      if (!prst_n) begin
        expect_queue.delete();
        rsp_waiting = 0;
        rsp_ready <= 1;
      end else begin
        ready = !rsp_stall && $urandom_range(0, 99) < rsp_ready_pct;
        rsp_ready <= ready;
        got = {rsp_status, rsp_pa, rsp_page_size};
        if (rsp_waiting && (!rsp_valid || got != rsp_shown))
          fail($sformatf("response changed before it was taken at %0t", $realtime));
        rsp_waiting = rsp_valid && !ready;
        rsp_shown = got;
        if (rsp_valid && ready) begin
          if (expect_queue.size() == 0)
            fail($sformatf("response with no request outstanding at %0t", $realtime));
          p = expect_queue.pop_front();
          expected = reference(p);
          if (got != expected)
            fail($sformatf("request key %08h va %016h len %0d op %0d answered status %0d pa %013h size %0d, expected status %0d pa %013h size %0d",
                           p.key, p.va, p.len, p.op, got.status, got.pa, got.page_size,
                           expected.status, expected.pa, expected.page_size));
          responses++;
        end
      end
    end
  end

  // drive and check the core side half a cycle from the edge
  int core_reset_edges = 0;

  always @(posedge core_clk) begin
    core_edges++;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
  end

  bit          fill_taken = 0;
  bit          miss_waiting = 0;
  logic [80:0] miss_shown = '0;

  always @(negedge core_clk) begin
    fill_t f;
    bit    ready;

    // stay idle until the power-on reset has acted
    if (!judging) begin
      miss_ready <= 0;
      fill_valid = 0;
    end else begin
      // check that the core side is quiet in core reset
      if (core_reset_edges >= 4 && (miss_valid || fill_ready || inv_ack))
        fail("miss_valid, fill_ready or inv_ack high in core reset");

      // count one acknowledge pulse for each invalidation taken
      // An acknowledge already on its way may still leave in the first cycles
      // of a core reset, before the reset reaches the core side, so one is
      // allowed for three cycles after the pin falls.
      if (inv_ack) begin
        if (inv_open > 0)
          inv_open--;
        else if (ack_grace > 0)
          ack_grace = 0;
        else
          fail($sformatf("inv_ack at %0t with no invalidation outstanding", $realtime));
        acks++;
      end
      if (ack_grace > 0)
        ack_grace--;

      // forget every miss in core reset, as the top does, and hold the handshakes low
      if (!core_rst_n) begin
        if (inv_open > 0)
          ack_grace = 3;
        inv_open = 0;
        miss_fills.delete();
        miss_due.delete();
        fill_queue.delete();
        fill_taken = 0;
        miss_waiting = 0;
        miss_ready <= 0;
        fill_valid = 0;
      end else begin

        // take misses and fill each after a few cycles
        ready = $urandom_range(0, 99) < miss_ready_pct;
        miss_ready <= ready;
        if (miss_waiting && (!miss_valid || {miss_type, miss_key_index, miss_pasid, miss_page} != miss_shown))
          fail($sformatf("miss withdrawn or changed before it was taken at %0t", $realtime));
        miss_waiting = miss_valid && !ready;
        miss_shown = {miss_type, miss_key_index, miss_pasid, miss_page};
        if (miss_valid && ready) begin
          miss_fills.push_back(answer(miss_type, miss_key_index, miss_pasid, miss_page));
          miss_due.push_back(core_edges + $urandom_range(3, 12));
          misses++;
          if (miss_type ? miss_key_index != 0 : (miss_pasid != 0 || miss_page != 0))
            fail("miss drives a field that its type leaves unused");
        end

        // hold one word on the fill port until the edge that takes it
        if (fill_taken) begin
          fill_taken = 0;
          fill_valid = 0;
          fill_type = 2'($urandom);
          fill_status = 4'($urandom);
          fill_data = {6{$urandom}};
        end else if (!fill_valid) begin
          if (fill_queue.size() != 0 && inv_open == 0) begin
            f = fill_queue.pop_front();
            fill_valid = 1;
          end else if (miss_fills.size() != 0 && miss_due[0] <= core_edges) begin
            f = miss_fills.pop_front();
            void'(miss_due.pop_front());
            fill_valid = 1;
          end
          if (fill_valid)
            {fill_type, fill_status, fill_data} = f;
        end
        if (fill_valid && fill_ready) begin
          fill_taken = 1;
          if (fill_type[1])
            inv_open++;
          fills_sent++;
        end
      end
    end
  end

  // scenario helpers
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic traffic(int count, int pages, int bad_pct);
    for (int i = 0; i < count; i++) begin
      while (send_queue.size() >= 4)
        @(negedge pclk);
      send_queue.push_back(make_request($urandom_range(0, KEYS - 1), $urandom_range(0, pages - 1),
                                        $urandom_range(0, 99) < bad_pct));
    end
  endtask

  task automatic drain(string what, int limit = 20000);
    int cycles = 0;
    while (send_queue.size() != 0 || expect_queue.size() != 0 || miss_fills.size() != 0 || fill_valid) begin
      core_cycles(1);
      cycles++;
      if (cycles > limit)
        fail($sformatf("%s: %0d to send, %0d outstanding, %0d fills owed", what, send_queue.size(),
                       expect_queue.size(), miss_fills.size()));
    end
  endtask

  task automatic invalidate(int kind, int k, string what, int limit = 2000);
    int cycles = 0;
    fill_queue.push_back(descriptor(kind, k));
    while (fill_queue.size() != 0 || fill_valid || inv_open != 0) begin
      core_cycles(1);
      cycles++;
      if (cycles > limit)
        fail($sformatf("%s: invalidation never acknowledged", what));
    end
  endtask

  // resets, each with a request waiting to be taken in the first cycle after it
  task automatic port_reset(int cycles);
    @(posedge pclk);
    #(core_period * 0.4);
    prst_n = 0;
    repeat (cycles) @(posedge pclk);
    send_queue.push_front(make_request($urandom_range(0, KEYS - 1), 2, 0));
    #(core_period * 0.3);
    prst_n = 1;
  endtask

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    send_queue.push_front(make_request($urandom_range(0, KEYS - 1), 3, 0));
    #(core_period * 0.25);
    core_rst_n = 1;
  endtask

  // warm four pages of the first key, then leave them formed behind a stalled port
  task automatic hold_responses();
    for (int i = 0; i < 4; i++)
      send_queue.push_back(make_request(0, i, 0));
    drain("warm-up before the stall");
    rsp_stall = 1;
    for (int i = 0; i < 4; i++)
      send_queue.push_back(make_request(0, i, 0));
    core_cycles(30);
  endtask

  // run
  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("partition bench seed %0d", seed);
    core_cycles(40);
    judging = 1;
    prst_n = 1;
    core_rst_n = 1;
    core_cycles(40);

    // run misses, faults and invalidations of every kind
    $display("traffic with misses, faults and five invalidations");
    for (int i = 0; i < 5; i++) begin
      traffic(40, 12, 10);
      invalidate(i % 3, i % KEYS, "traffic");
    end
    drain("traffic");
    $display("%0d responses, %0d misses, %0d acknowledges", responses, misses, acks);

    // reset the port in mid-traffic with misses outstanding
    $display("port reset in mid-traffic");
    fork
      traffic(60, 24, 5);
    join_none
    core_cycles(120);
    port_reset(30);
    core_cycles(400);
    drain("after the port reset");
    if (inv_open != 0)
      fail("acknowledge owed after the port reset");

    // expect the core side to acknowledge an invalidation taken during a port reset
    $display("invalidation during a port reset");
    traffic(12, 8, 0);
    fork
      port_reset(40);
    join_none
    core_cycles(20);
    invalidate(1, 0, "invalidation during a port reset", 400);
    core_cycles(60);
    drain("after the second port reset");

    // hold the acknowledge back with formed responses
    $display("acknowledge held by formed responses");
    hold_responses();
    fill_queue.push_back(descriptor(0, 1));
    core_cycles(300);
    if (inv_open != 1)
      fail("invalidation acknowledged while formed responses were still held");
    rsp_stall = 0;
    core_cycles(100);
    if (inv_open != 0)
      fail("invalidation not acknowledged after the held responses left");
    drain("after the held responses");

    // drop the invalidation in progress, and its acknowledge, in a core reset
    $display("core reset with an invalidation held by formed responses");
    hold_responses();
    fill_queue.push_back(descriptor(1, 0));
    core_cycles(60);
    if (inv_open != 1)
      fail("invalidation not taken before the core reset");
    core_reset(40);
    core_cycles(200);
    rsp_stall = 0;
    core_cycles(300);
    drain("after the core reset");
    traffic(40, 12, 10);
    invalidate(0, 2, "after the core reset");
    drain("end of run");

    $display("%0d requests, %0d responses, %0d misses, %0d fills, %0d acknowledges, %0t",
             accepted, responses, misses, fills_sent, acks, $realtime);
    if (!finished) begin
      $display("BENCH PASS");
      $finish;
    end
  end

  // watchdog
  initial begin
    #(100000.0);
    fail("watchdog");
  end

endmodule
