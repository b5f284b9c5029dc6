// Port micro-TLB

module atu_port_utlb #(
  parameter int ENTRIES = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic [19:0] lookup_pasid,
  input  logic [35:0] lookup_page,
  output logic        lookup_hit,
  output logic [39:0] lookup_frame,
  output logic [1:0]  lookup_size,
  output logic        lookup_writable,
  output logic        lookup_user,

  input  logic        write_enable,
  input  logic [19:0] write_pasid,
  input  logic [35:0] write_page,
  input  logic [1:0]  write_size,
  input  logic [39:0] write_frame,
  input  logic        write_writable,
  input  logic        write_user,

  input  logic        clear_select,
  input  logic        clear_enable,
  input  logic        clear_by_range,
  input  logic [19:0] clear_pasid,
  input  logic [35:0] clear_page,
  input  logic [5:0]  clear_order,
  input  logic        purge
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]      valid;
  logic [ENTRIES-1:0]      match;
  logic [ENTRIES-1:0]      clear_match;
  logic [ENTRIES-1:0]      free;
  logic [ENTRIES-1:0]      first_free;
  logic [ENTRIES-1:0]      victim;
  logic [ENTRIES-1:0]      write_select;
  logic [POINTER_BITS-1:0] replace_pointer;
  logic [35:0]             range_mask;
  logic [19:0]             compare_pasid;
  logic [35:0]             compare_page;
  logic [5:0]              compare_order;
  logic                    compare_by_range;
  logic [5:0]              write_order;

  logic [19:0] entry_pasid    [ENTRIES];
  logic [35:0] entry_page     [ENTRIES];
  logic [1:0]  entry_size     [ENTRIES];
  logic [39:0] entry_frame    [ENTRIES];
  logic        entry_writable [ENTRIES];
  logic        entry_user     [ENTRIES];

  // Compare the descriptor while an invalidation is in progress, else the
  // fill's page, so that a fill clears every entry of its PASID that its page
  // overlaps and no two entries ever match one address. A fill is never
  // written while an invalidation is in progress.
  assign write_order = write_size[1] ? 6'd18 : (write_size[0] ? 6'd9 : 6'd0);
  assign compare_pasid = clear_select ? clear_pasid : write_pasid;
  assign compare_page = clear_select ? clear_page : write_page;
  assign compare_order = clear_select ? clear_order : write_order;
  assign compare_by_range = !clear_select || clear_by_range;

  // Mark the page bits that the compared range fixes
  for (genvar b = 0; b < 36; b++) begin : g_range_mask
    assign range_mask[b] = compare_order <= 6'(b);
  end

  // Match every entry on its whole page
  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    logic        compare_middle;
    logic        compare_low;
    logic [35:0] page_mask;
    logic [35:0] page_difference;
    logic        clear_page_overlap;

    assign compare_middle = !entry_size[i][1];
    assign compare_low = entry_size[i] == 2'd0;
    assign page_mask = {{18{1'b1}}, {9{compare_middle}}, {9{compare_low}}};

    assign match[i] = valid[i]
                   && (entry_pasid[i] == lookup_pasid)
                   && (((entry_page[i] ^ lookup_page) & page_mask) == '0);

    assign page_difference = entry_page[i] ^ compare_page;
    assign clear_page_overlap = (page_difference & page_mask & range_mask) == '0;
    assign clear_match[i] = (entry_pasid[i] == compare_pasid)
                         && (!compare_by_range || clear_page_overlap);
  end

  // Select the hit entry, of which there is at most one
  always_comb begin
    lookup_frame = '0;
    lookup_size = '0;
    lookup_writable = 1'b0;
    lookup_user = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      lookup_frame = lookup_frame | ({40{match[i]}} & entry_frame[i]);
      lookup_size = lookup_size | ({2{match[i]}} & entry_size[i]);
      lookup_writable = lookup_writable | (match[i] & entry_writable[i]);
      lookup_user = lookup_user | (match[i] & entry_user[i]);
    end
  end

  assign lookup_hit = |match;

  // Pick a free entry first, else the round-robin entry
  assign free = ~valid;
  assign first_free = free & (~free + ENTRIES'(1));
  assign victim = (|free) ? first_free : (ENTRIES'(1) << replace_pointer);
  assign write_select = {ENTRIES{write_enable}} & victim;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      replace_pointer <= '0;
    end else if (write_enable && !(|free)) begin
      if (replace_pointer == POINTER_BITS'(ENTRIES - 1)) begin
        replace_pointer <= '0;
      end else begin
        replace_pointer <= replace_pointer + POINTER_BITS'(1);
      end
    end
  end

  // Update the valid bits: an invalidation or a fill clears its matches, and
  // the fill then sets its victim
  always_ff @(posedge clock) begin
    if (!reset_n || purge) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~({ENTRIES{clear_enable || write_enable}} & clear_match))
             | write_select;
    end
  end

  // Write the entry payload
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clock;

    atu_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (write_select[i]),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    logic [19:0] stored_pasid;
    logic [35:0] stored_page;
    logic [1:0]  stored_size;
    logic [39:0] stored_frame;
    logic        stored_writable;
    logic        stored_user;

    always_ff @(posedge entry_clock) begin
      stored_pasid <= write_pasid;
      stored_page <= write_page;
      stored_size <= write_size;
      stored_frame <= write_frame;
      stored_writable <= write_writable;
      stored_user <= write_user;
    end

    assign entry_pasid[i] = stored_pasid;
    assign entry_page[i] = stored_page;
    assign entry_size[i] = stored_size;
    assign entry_frame[i] = stored_frame;
    assign entry_writable[i] = stored_writable;
    assign entry_user[i] = stored_user;
  end

endmodule
