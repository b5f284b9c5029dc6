// Walk slot against its error-beat address mutant
module miter (
  input logic  clock,
  input logic  reset_n,
  input logic  reserve,
  input logic  release_slot,
  input logic  start,
  input logic [2:0] start_port,
  input logic  start_type,
  input logic [23:0] start_key_index,
  input logic [19:0] start_pasid,
  input logic [35:0] start_page,
  input logic [51:5] key_base,
  input logic [24:0] key_count,
  input logic [51:3] pasid_base,
  input logic [20:0] pasid_count,
  input logic  probe_ready,
  input logic  probe_done,
  input logic  probe_hit,
  input logic [39:0] probe_frame,
  input logic  probe_rw,
  input logic  probe_us,
  input logic  walk_fill_ready,
  input logic  read_ready,
  input logic  data_valid,
  input logic  data_error,
  input logic [63:0] data_word,
  input logic [255:0] data_half,
  input logic  tlb_fill_ready,
  input logic  key_fill_ready,
  input logic  port_fill_ready,
  input logic  mark,
  input logic [1:0] inv_kind,
  input logic [19:0] inv_pasid,
  input logic [23:0] inv_key_index,
  input logic  restart_hold
);
  logic  a_free;
  logic  b_free;
  logic  a_probe_valid;
  logic  b_probe_valid;
  logic [1:0] a_probe_level;
  logic [1:0] b_probe_level;
  logic  a_walk_fill_valid;
  logic  b_walk_fill_valid;
  logic [1:0] a_walk_fill_level;
  logic [1:0] b_walk_fill_level;
  logic  a_read_valid;
  logic  b_read_valid;
  logic [51:3] a_read_address;
  logic [51:3] b_read_address;
  logic  a_tlb_fill_valid;
  logic  b_tlb_fill_valid;
  logic  a_key_fill_valid;
  logic  b_key_fill_valid;
  logic  a_port_fill_valid;
  logic  b_port_fill_valid;
  logic [3:0] a_port_fill_status;
  logic [3:0] b_port_fill_status;
  logic [183:0] a_port_fill_data;
  logic [183:0] b_port_fill_data;
  logic  a_restart_pending;
  logic  b_restart_pending;
  logic [2:0] a_port;
  logic [2:0] b_port;
  logic  a_miss_type;
  logic  b_miss_type;
  logic [23:0] a_key_index;
  logic [23:0] b_key_index;
  logic [19:0] a_pasid;
  logic [19:0] b_pasid;
  logic [35:0] a_page;
  logic [35:0] b_page;
  logic [1:0] a_page_size;
  logic [1:0] b_page_size;
  logic [39:0] a_frame;
  logic [39:0] b_frame;
  logic  a_rw;
  logic  b_rw;
  logic  a_us;
  logic  b_us;
  logic [7:0] a_key_variant;
  logic [7:0] b_key_variant;
  logic [19:0] a_key_pasid;
  logic [19:0] b_key_pasid;
  logic [3:0] a_key_rights;
  logic [3:0] b_key_rights;
  logic [63:0] a_key_base_va;
  logic [63:0] b_key_base_va;
  logic [63:0] a_key_length;
  logic [63:0] b_key_length;
  atu_top_walk_slot_original u_original (
    .*,
    .free(a_free),
    .probe_valid(a_probe_valid),
    .probe_level(a_probe_level),
    .walk_fill_valid(a_walk_fill_valid),
    .walk_fill_level(a_walk_fill_level),
    .read_valid(a_read_valid),
    .read_address(a_read_address),
    .tlb_fill_valid(a_tlb_fill_valid),
    .key_fill_valid(a_key_fill_valid),
    .port_fill_valid(a_port_fill_valid),
    .port_fill_status(a_port_fill_status),
    .port_fill_data(a_port_fill_data),
    .restart_pending(a_restart_pending),
    .port(a_port),
    .miss_type(a_miss_type),
    .key_index(a_key_index),
    .pasid(a_pasid),
    .page(a_page),
    .page_size(a_page_size),
    .frame(a_frame),
    .rw(a_rw),
    .us(a_us),
    .key_variant(a_key_variant),
    .key_pasid(a_key_pasid),
    .key_rights(a_key_rights),
    .key_base_va(a_key_base_va),
    .key_length(a_key_length)
  );
  atu_top_walk_slot_mutant u_mutant (
    .*,
    .free(b_free),
    .probe_valid(b_probe_valid),
    .probe_level(b_probe_level),
    .walk_fill_valid(b_walk_fill_valid),
    .walk_fill_level(b_walk_fill_level),
    .read_valid(b_read_valid),
    .read_address(b_read_address),
    .tlb_fill_valid(b_tlb_fill_valid),
    .key_fill_valid(b_key_fill_valid),
    .port_fill_valid(b_port_fill_valid),
    .port_fill_status(b_port_fill_status),
    .port_fill_data(b_port_fill_data),
    .restart_pending(b_restart_pending),
    .port(b_port),
    .miss_type(b_miss_type),
    .key_index(b_key_index),
    .pasid(b_pasid),
    .page(b_page),
    .page_size(b_page_size),
    .frame(b_frame),
    .rw(b_rw),
    .us(b_us),
    .key_variant(b_key_variant),
    .key_pasid(b_key_pasid),
    .key_rights(b_key_rights),
    .key_base_va(b_key_base_va),
    .key_length(b_key_length)
  );
  // Reset in the first cycle, from equal states
  reg started = 0;
  always @(posedge clock) started <= 1;
  always @(*) if (!started) assume (!reset_n);

  // Every output alike; the read address only while a read is offered,
  // unless COMPARE_ALWAYS asks for every cycle, where the mutant must differ
  always @(*) begin
    assert (a_free == b_free);
    assert (a_probe_valid == b_probe_valid);
    assert (a_probe_level == b_probe_level);
    assert (a_walk_fill_valid == b_walk_fill_valid);
    assert (a_walk_fill_level == b_walk_fill_level);
    assert (a_read_valid == b_read_valid);
`ifdef COMPARE_ALWAYS
    assert (a_read_address == b_read_address);
`else
    if (a_read_valid) assert (a_read_address == b_read_address);
`endif
    assert (a_tlb_fill_valid == b_tlb_fill_valid);
    assert (a_key_fill_valid == b_key_fill_valid);
    assert (a_port_fill_valid == b_port_fill_valid);
    assert (a_port_fill_status == b_port_fill_status);
    assert (a_port_fill_data == b_port_fill_data);
    assert (a_restart_pending == b_restart_pending);
    assert (a_port == b_port);
    assert (a_miss_type == b_miss_type);
    assert (a_key_index == b_key_index);
    assert (a_pasid == b_pasid);
    assert (a_page == b_page);
    assert (a_page_size == b_page_size);
    assert (a_frame == b_frame);
    assert (a_rw == b_rw);
    assert (a_us == b_us);
    assert (a_key_variant == b_key_variant);
    assert (a_key_pasid == b_key_pasid);
    assert (a_key_rights == b_key_rights);
    assert (a_key_base_va == b_key_base_va);
    assert (a_key_length == b_key_length);
  end
endmodule
