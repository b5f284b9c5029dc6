// Port partition

module atu_port #(
  parameter int UTLB_ENTRIES = 32
) (
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [31:0]  req_key,
  input  logic [63:0]  req_va,
  input  logic [31:0]  req_len,
  input  logic [1:0]   req_op,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [3:0]   rsp_status,
  output logic [51:0]  rsp_pa,
  output logic [1:0]   rsp_page_size,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic         miss_type,
  output logic [23:0]  miss_key_index,
  output logic [19:0]  miss_pasid,
  output logic [35:0]  miss_page,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [1:0]   fill_type,
  input  logic [3:0]   fill_status,
  input  logic [183:0] fill_data,

  output logic         inv_ack,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  // Chains are stitched into the netlist, so the RTL leaves them open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Clocks and resets
  logic         port_clock;
  logic         core_clock;
  logic         port_reset_n;
  logic         port_early_reset_n;
  logic         port_crossing_reset_n;
  logic         core_reset_n;
  logic         core_early_reset_n;
  logic         core_crossing_reset_n;

  // Queue to pipeline
  logic         issue_valid;
  logic         issue_enable;
  logic         issue;
  logic         queue_issue;
  logic [31:0]  issue_key;
  logic [63:0]  issue_va;
  logic [31:0]  issue_len;
  logic [1:0]   issue_op;
  logic         release_head;
  logic         squash;
  logic         hold_requests;

  // Key cache
  logic         key_hit;
  logic [7:0]   key_variant;
  logic [19:0]  key_pasid;
  logic [3:0]   key_rights;
  logic [63:0]  key_base;
  logic [63:0]  key_length;
  logic         key_write;
  logic         clear_select;
  logic         key_clear;
  logic [23:0]  clear_key_index;

  // Micro-TLB
  logic [19:0]  tlb_pasid;
  logic [35:0]  tlb_page;
  logic         tlb_hit;
  logic [39:0]  tlb_frame;
  logic [1:0]   tlb_size;
  logic         tlb_writable;
  logic         tlb_user;
  logic         tlb_write;
  logic         tlb_clear;
  logic         tlb_clear_by_range;
  logic [19:0]  clear_pasid;
  logic [35:0]  clear_page;
  logic [5:0]   clear_order;
  logic         purge;

  // Pipeline to control and response buffer
  logic         advance;
  logic         stage3_busy;
  logic         inject;
  logic [3:0]   inject_status;
  logic         miss;
  logic         miss_translation;
  logic [23:0]  miss_key_index_s2;
  logic [19:0]  miss_pasid_s2;
  logic [35:0]  miss_page_s2;
  logic         response_full;
  logic         response_busy;
  logic         response_push;
  logic [3:0]   response_status;
  logic [51:0]  response_pa;
  logic [1:0]   response_page_size;

  // Crossings
  logic         miss_write_valid;
  logic         miss_write_ready;
  logic [56:0]  miss_write_data;
  logic         miss_read_valid;
  logic         miss_read_ready;
  logic [56:0]  miss_read_data;
  logic         fill_write_valid;
  logic         fill_write_ready;
  logic [189:0] fill_write_data;
  logic         fill_read_valid;
  logic         fill_read_ready;
  logic [189:0] fill_read_data;
  logic         ack_write_valid;
  logic         ack_write_ready;
  logic         ack_read_valid;
  logic         ack_read_ready;

  // Fill fields at the port side
  logic [1:0]   port_fill_type;
  logic [3:0]   port_fill_status;
  logic [183:0] port_fill_data;

  // Select the scan clock at each root
  atu_clock_mux u_port_clock_mux (
    .functional_clock (pclk),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock            (port_clock)
  );

  atu_clock_mux u_core_clock_mux (
    .functional_clock (core_clk),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock            (core_clock)
  );

  // Synchronize the resets
  atu_reset_sync #(
    .EARLY (1'b1)
  ) u_port_reset_sync (
    .clock       (port_clock),
    .raw_reset_n (prst_n),
    .reset_n     ({port_early_reset_n, port_reset_n})
  );

  atu_reset_sync #(
    .EARLY (1'b1)
  ) u_core_reset_sync (
    .clock       (core_clock),
    .raw_reset_n (core_rst_n),
    .reset_n     ({core_early_reset_n, core_reset_n})
  );

  atu_crossing_reset u_port_crossing_reset (
    .clock              (port_clock),
    .local_raw_reset_n  (prst_n),
    .remote_raw_reset_n (core_rst_n),
    .reset_n            (port_crossing_reset_n)
  );

  atu_crossing_reset u_core_crossing_reset (
    .clock              (core_clock),
    .local_raw_reset_n  (core_rst_n),
    .remote_raw_reset_n (prst_n),
    .reset_n            (core_crossing_reset_n)
  );

  // S0 request queue
  assign queue_issue = issue || inject;

  atu_port_queue u_queue (
    .clock         (port_clock),
    .reset_n       (port_reset_n),
    .early_reset_n (port_early_reset_n),
    .test_enable   (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_key       (req_key),
    .req_va        (req_va),
    .req_len       (req_len),
    .req_op        (req_op),
    .hold          (hold_requests),
    .issue_valid   (issue_valid),
    .issue         (queue_issue),
    .issue_key     (issue_key),
    .issue_va      (issue_va),
    .issue_len     (issue_len),
    .issue_op      (issue_op),
    .release_head  (release_head),
    .rewind        (squash)
  );

  // S1 key cache
  assign port_fill_type = fill_read_data[189:188];
  assign port_fill_status = fill_read_data[187:184];
  assign port_fill_data = fill_read_data[183:0];

  atu_port_key_cache u_key_cache (
    .clock          (port_clock),
    .reset_n        (port_reset_n),
    .test_enable    (scan_en),
    .lookup_index   (issue_key[31:8]),
    .lookup_hit     (key_hit),
    .lookup_variant (key_variant),
    .lookup_pasid   (key_pasid),
    .lookup_rights  (key_rights),
    .lookup_base    (key_base),
    .lookup_length  (key_length),
    .write_enable   (key_write),
    .write_index    (port_fill_data[23:0]),
    .write_variant  (port_fill_data[31:24]),
    .write_pasid    (port_fill_data[51:32]),
    .write_rights   (port_fill_data[55:52]),
    .write_base     (port_fill_data[119:56]),
    .write_length   (port_fill_data[183:120]),
    .clear_select   (clear_select),
    .clear_enable   (key_clear),
    .clear_index    (clear_key_index),
    .purge          (purge)
  );

  // S1 to S3 pipeline
  atu_port_pipeline u_pipeline (
    .clock              (port_clock),
    .reset_n            (port_reset_n),
    .test_enable        (scan_en),
    .issue_valid        (issue_valid),
    .issue_enable       (issue_enable),
    .issue              (issue),
    .issue_key          (issue_key),
    .issue_va           (issue_va),
    .issue_len          (issue_len),
    .issue_op           (issue_op),
    .key_hit            (key_hit),
    .key_variant        (key_variant),
    .key_pasid          (key_pasid),
    .key_rights         (key_rights),
    .key_base           (key_base),
    .key_length         (key_length),
    .tlb_pasid          (tlb_pasid),
    .tlb_page           (tlb_page),
    .tlb_hit            (tlb_hit),
    .tlb_frame          (tlb_frame),
    .tlb_size           (tlb_size),
    .tlb_writable       (tlb_writable),
    .tlb_user           (tlb_user),
    .squash             (squash),
    .inject             (inject),
    .inject_status      (inject_status),
    .advance            (advance),
    .release_head       (release_head),
    .stage3_busy        (stage3_busy),
    .miss               (miss),
    .miss_translation   (miss_translation),
    .miss_key_index     (miss_key_index_s2),
    .miss_pasid         (miss_pasid_s2),
    .miss_page          (miss_page_s2),
    .response_full      (response_full),
    .response_push      (response_push),
    .response_status    (response_status),
    .response_pa        (response_pa),
    .response_page_size (response_page_size)
  );

  // S2 micro-TLB
  atu_port_utlb #(
    .ENTRIES (UTLB_ENTRIES)
  ) u_utlb (
    .clock           (port_clock),
    .reset_n         (port_reset_n),
    .test_enable     (scan_en),
    .lookup_pasid    (tlb_pasid),
    .lookup_page     (tlb_page),
    .lookup_hit      (tlb_hit),
    .lookup_frame    (tlb_frame),
    .lookup_size     (tlb_size),
    .lookup_writable (tlb_writable),
    .lookup_user     (tlb_user),
    .write_enable    (tlb_write),
    .write_pasid     (port_fill_data[19:0]),
    .write_page      (port_fill_data[55:20]),
    .write_size      (port_fill_data[57:56]),
    .write_frame     (port_fill_data[97:58]),
    .write_writable  (port_fill_data[98]),
    .write_user      (port_fill_data[99]),
    .clear_select    (clear_select),
    .clear_enable    (tlb_clear),
    .clear_by_range  (tlb_clear_by_range),
    .clear_pasid     (clear_pasid),
    .clear_page      (clear_page),
    .clear_order     (clear_order),
    .purge           (purge)
  );

  // S4 response buffer
  atu_port_response u_response (
    .clock          (port_clock),
    .reset_n        (port_reset_n),
    .push           (response_push),
    .push_status    (response_status),
    .push_pa        (response_pa),
    .push_page_size (response_page_size),
    .full           (response_full),
    .busy           (response_busy),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_status     (rsp_status),
    .rsp_pa         (rsp_pa),
    .rsp_page_size  (rsp_page_size)
  );

  // Miss, fill and invalidation control
  atu_port_control u_control (
    .clock              (port_clock),
    .reset_n            (port_reset_n),
    .crossing_reset_n   (port_crossing_reset_n),
    .test_enable        (scan_en),
    .fill_valid         (fill_read_valid),
    .fill_ready         (fill_read_ready),
    .fill_type          (port_fill_type),
    .fill_status        (port_fill_status),
    .fill_descriptor    (port_fill_data[127:0]),
    .miss               (miss),
    .miss_translation   (miss_translation),
    .miss_key_index     (miss_key_index_s2),
    .miss_pasid         (miss_pasid_s2),
    .miss_page          (miss_page_s2),
    .advance            (advance),
    .stage3_busy        (stage3_busy),
    .response_busy      (response_busy),
    .squash             (squash),
    .issue_enable       (issue_enable),
    .hold_requests      (hold_requests),
    .inject             (inject),
    .inject_status      (inject_status),
    .key_write          (key_write),
    .clear_select   (clear_select),
    .key_clear          (key_clear),
    .clear_key_index    (clear_key_index),
    .tlb_write          (tlb_write),
    .tlb_clear          (tlb_clear),
    .tlb_clear_by_range (tlb_clear_by_range),
    .clear_pasid        (clear_pasid),
    .clear_page         (clear_page),
    .clear_order        (clear_order),
    .purge              (purge),
    .miss_fifo_valid    (miss_write_valid),
    .miss_fifo_ready    (miss_write_ready),
    .miss_fifo_data     (miss_write_data),
    .ack_fifo_valid     (ack_write_valid),
    .ack_fifo_ready     (ack_write_ready)
  );

  // Crossings
  atu_async_fifo #(
    .WIDTH (57)
  ) u_miss_fifo (
    .write_clock   (port_clock),
    .write_reset_n (port_crossing_reset_n),
    .write_valid   (miss_write_valid),
    .write_ready   (miss_write_ready),
    .write_data    (miss_write_data),
    .read_clock    (core_clock),
    .read_reset_n  (core_crossing_reset_n),
    .read_valid    (miss_read_valid),
    .read_ready    (miss_read_ready),
    .read_data     (miss_read_data)
  );

  atu_async_fifo #(
    .WIDTH (190)
  ) u_fill_fifo (
    .write_clock   (core_clock),
    .write_reset_n (core_crossing_reset_n),
    .write_valid   (fill_write_valid),
    .write_ready   (fill_write_ready),
    .write_data    (fill_write_data),
    .read_clock    (port_clock),
    .read_reset_n  (port_crossing_reset_n),
    .read_valid    (fill_read_valid),
    .read_ready    (fill_read_ready),
    .read_data     (fill_read_data)
  );

  // The acknowledge carries no payload
  /* verilator lint_off PINCONNECTEMPTY */
  atu_async_fifo #(
    .WIDTH (1)
  ) u_ack_fifo (
    .write_clock   (port_clock),
    .write_reset_n (port_crossing_reset_n),
    .write_valid   (ack_write_valid),
    .write_ready   (ack_write_ready),
    .write_data    (1'b1),
    .read_clock    (core_clock),
    .read_reset_n  (core_crossing_reset_n),
    .read_valid    (ack_read_valid),
    .read_ready    (ack_read_ready),
    .read_data     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Core side
  atu_port_core_side u_core_side (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .early_reset_n    (core_early_reset_n),
    .crossing_reset_n (core_crossing_reset_n),
    .test_enable      (scan_en),
    .miss_valid       (miss_valid),
    .miss_ready       (miss_ready),
    .miss_type        (miss_type),
    .miss_key_index   (miss_key_index),
    .miss_pasid       (miss_pasid),
    .miss_page        (miss_page),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_type        (fill_type),
    .fill_status      (fill_status),
    .fill_data        (fill_data),
    .inv_ack          (inv_ack),
    .miss_fifo_valid  (miss_read_valid),
    .miss_fifo_ready  (miss_read_ready),
    .miss_fifo_data   (miss_read_data),
    .fill_fifo_valid  (fill_write_valid),
    .fill_fifo_ready  (fill_write_ready),
    .fill_fifo_data   (fill_write_data),
    .ack_fifo_valid   (ack_read_valid),
    .ack_fifo_ready   (ack_read_ready)
  );

  assign scan_out = '0;

endmodule
