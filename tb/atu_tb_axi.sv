// moated-ATU testbench host memory on AXI4

module atu_tb_axi
  import atu_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [63:0]  araddr,
  input  logic [1:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [1:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  longint       cycle;
  int           reset_edges;
  bit           busy [4];
  longint       due [4];
  logic [511:0] line [4];
  logic [1:0]   response [4];
  longint unsigned read_line_addr [4];
  int           current;
  bit           ar_waiting;
  logic [63:0]  ar_addr_seen;
  logic [1:0]   ar_id_seen;

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 0;
    current = -1;
  end

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n)
      reset_edges++;
    else
      reset_edges = 0;
  end

  always @(negedge core_clk) begin
    int candidates [$];
    int pick;
    int latency;

    // the read path is reset with the core
    if (!core_rst_n) begin
      for (int i = 0; i < 4; i++)
        busy[i] = 0;
      current = -1;
      ar_waiting = 0;
      arready <= 0;
      rvalid <= 0;
      if (reset_edges >= 4 && arvalid)
        fail("axi_arvalid high in core reset");
    end else begin

      // read address
      if (ar_waiting && (!arvalid || araddr != ar_addr_seen || arid != ar_id_seen))
        fail("AXI read address changed before it was accepted");
      ar_waiting = 0;
      if (arvalid && core_edges < axi_quiet_until_edge)
        fail($sformatf("AXI read of %013h issued before the SRAM sweep after core reset ended", araddr));
      if ($urandom_range(0, 99) < axi_arready_pct) begin
        arready <= 1;
        if (arvalid) begin
          if (arlen != 0 || arsize != 3'd6 || arburst != 2'd1)
            fail($sformatf("AXI read with arlen %0d arsize %0d arburst %0d", arlen, arsize, arburst));
          if (araddr[5:0] != 0 || araddr[63:52] != 0)
            fail($sformatf("AXI read address %016h not a 64-byte line below 2^52", araddr));
          if (busy[arid])
            fail($sformatf("AXI read ID %0d reused while its read is outstanding", arid));
          latency = $urandom_range(axi_latency_min, axi_latency_max);
          if (slow_line.exists(araddr & ~64'h3F))
            latency += slow_line[araddr & ~64'h3F];
          busy[arid] = 1;
          count_outstanding();
          due[arid] = cycle + 1 + latency;
          line[arid] = read_line(araddr);
          read_line_addr[arid] = araddr;
          axi_read_issued[araddr] = core_edges + 1;
          if (!axi_line_reads.exists(araddr))
            axi_line_reads[araddr] = 0;
          axi_line_reads[araddr]++;
          response[arid] = line_error(araddr) ? 2'b10 : 2'b00;
          if (trace)
            $display("%0t AXI read %0d of %013h resp %0d line %0128h", $realtime, arid, araddr, response[arid], line[arid]);
          axi_reads++;
          axi_reads_since_reset++;
        end
      end else begin
        arready <= 0;
        if (arvalid) begin
          ar_waiting = 1;
          ar_addr_seen = araddr;
          ar_id_seen = arid;
        end
      end

      // read data, in any order between IDs
      // Empty the candidates each cycle, because a variable declared in an
      // always block is static and would keep IDs whose reads have ended.
      candidates.delete();
      if (current < 0) begin
        for (int i = 0; i < 4; i++)
          if (busy[i] && due[i] <= cycle && !held(read_line_addr[i]))
            candidates.push_back(i);
        if (candidates.size() != 0 && $urandom_range(0, 99) < axi_rvalid_pct) begin
          pick = candidates[$urandom_range(0, candidates.size() - 1)];
          current = pick;
        end
      end
      if (current >= 0) begin
        rvalid <= 1;
        rdata <= line[current];
        rid <= 2'(current);
        rresp <= response[current];
        rlast <= 1;
        if (rready) begin
          axi_read_returned[read_line_addr[current]] = core_edges + 1;
          if (response[current] != 2'b00)
            axi_error_responses[current]++;
          if (axi_hold_until.exists(read_line_addr[current])) begin
            axi_held_returned[read_line_addr[current]] = core_edges + 1;
            axi_hold_until.delete(read_line_addr[current]);
          end
          busy[current] = 0;
          current = -1;
        end
      end else begin
        rvalid <= 0;
        rdata <= {16{$urandom}};
        rid <= 2'($urandom);
        rresp <= 2'($urandom);
        rlast <= 1'($urandom);
      end
    end
  end

  // count the reads outstanding at once
  function automatic void count_outstanding();
    int count = 0;
    for (int i = 0; i < 4; i++)
      count += int'(busy[i]);
    if (count > axi_outstanding_peak)
      axi_outstanding_peak = count;
  endfunction

  // a held line returns no earlier than its release edge, and only its first read is held
  function automatic bit held(longint unsigned addr);
    return axi_hold_until.exists(addr) && core_edges + 1 < axi_hold_until[addr];
  endfunction

endmodule
