// Port miss, fill and invalidation control

module atu_port_control (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         crossing_reset_n,
  input  logic         test_enable,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [1:0]   fill_type,
  input  logic [3:0]   fill_status,
  // Only the fields that select entries are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] fill_descriptor,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         miss,
  input  logic         miss_translation,
  input  logic [23:0]  miss_key_index,
  input  logic [19:0]  miss_pasid,
  input  logic [35:0]  miss_page,

  input  logic         advance,
  input  logic         stage3_busy,
  input  logic         response_busy,
  output logic         squash,
  output logic         issue_enable,
  output logic         hold_requests,
  output logic         inject,
  output logic [3:0]   inject_status,

  output logic         key_write,
  output logic         clear_select,
  output logic         key_clear,
  output logic [23:0]  clear_key_index,
  output logic         tlb_write,
  output logic         tlb_clear,
  output logic         tlb_clear_by_range,
  output logic [19:0]  clear_pasid,
  output logic [35:0]  clear_page,
  output logic [5:0]   clear_order,
  output logic         purge,

  output logic         miss_fifo_valid,
  input  logic         miss_fifo_ready,
  output logic [56:0]  miss_fifo_data,

  output logic         ack_fifo_valid,
  input  logic         ack_fifo_ready
);

  localparam logic [1:0] KIND_KEY = 2'd0;
  localparam logic [1:0] KIND_RANGE = 2'd2;

  logic        active;
  logic        parked;
  logic        stale;
  logic        affected;
  logic [23:0] parked_key_index;
  logic        miss_squash;
  logic        miss_pending;
  logic        miss_message_translation;
  logic [55:0] miss_message;
  logic        invalidating;
  logic        invalidation_squash;
  logic        ack_pending;
  logic [1:0]  clear_kind;
  logic        descriptor_clock;

  logic        fill_is_invalidation;
  logic        fill_is_fault;
  logic        take_invalidation;
  logic        take_fill;
  logic        fill_answer;
  logic        drained;
  logic        purge_step;

  // Stand still while the crossing is in reset
  assign active = crossing_reset_n;
  assign purge = !crossing_reset_n;
  assign hold_requests = !crossing_reset_n;

  // Classify the fill at the head of the crossing
  assign fill_is_invalidation = fill_type[1];
  assign fill_is_fault = fill_status != 4'd0;

  // Take an invalidation once the previous acknowledge has left
  assign take_invalidation = fill_valid && fill_is_invalidation
                          && !invalidating && !ack_pending;

  // Take a fill once its miss is parked, and a fault fill only when S3 is free.
  // A fill with no parked miss is dropped.
  assign take_fill = fill_valid && !fill_is_invalidation && !invalidating && !miss_squash
                  && (!parked || stale || !fill_is_fault || advance);
  assign fill_answer = take_fill && parked;

  assign fill_ready = take_invalidation || take_fill;

  // Write an OK fill, or complete the parked request with a fault
  assign key_write = fill_answer && !fill_is_fault && !fill_type[0];
  assign tlb_write = fill_answer && !fill_is_fault && fill_type[0];
  assign inject = fill_answer && fill_is_fault && !stale;
  assign inject_status = fill_status;

  // Park the missing request until its fill arrives
  always_ff @(posedge clock) begin
    if (!reset_n || !active) begin
      parked <= 1'b0;
      stale <= 1'b0;
      miss_squash <= 1'b0;
    end else begin
      miss_squash <= miss;
      if (miss) begin
        parked <= 1'b1;
        stale <= 1'b0;
      end else if (fill_answer) begin
        parked <= 1'b0;
        stale <= 1'b0;
      end else if (purge_step && parked && affected) begin
        stale <= 1'b1;
      end
    end
  end

  // Send the miss message once
  always_ff @(posedge clock) begin
    if (!reset_n || !active) begin
      miss_pending <= 1'b0;
    end else if (miss) begin
      miss_pending <= 1'b1;
    end else if (miss_fifo_ready) begin
      miss_pending <= 1'b0;
    end
  end

  // Load the message with a plain enable, because the miss is decided late in S2
  always_ff @(posedge clock) begin
    if (miss) begin
      miss_message_translation <= miss_translation;
      if (miss_translation) begin
        miss_message <= {miss_page, miss_pasid};
      end else begin
        miss_message <= {miss_page[35:4], miss_key_index};
      end
    end
  end

  // Keep the key index of a translation miss too, for stale marking
  always_ff @(posedge clock) begin
    if (miss) begin
      parked_key_index <= miss_key_index;
    end
  end

  assign miss_fifo_valid = miss_pending;
  assign miss_fifo_data = {miss_message_translation, miss_message};

  // Hold the invalidation descriptor
  atu_clock_gate u_descriptor_gate (
    .clock       (clock),
    .enable      (take_invalidation),
    .test_enable (test_enable),
    .gated_clock (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    clear_kind <= fill_descriptor[1:0];
    clear_order <= fill_descriptor[7:2];
    clear_pasid <= fill_descriptor[51:32];
    clear_page <= fill_descriptor[87:52];
    clear_key_index <= fill_descriptor[119:96];
  end

  // Purge once the formed responses have left through the port
  assign drained = !stage3_busy && !response_busy;
  assign purge_step = invalidating && drained;

  always_ff @(posedge clock) begin
    if (!reset_n || !active) begin
      invalidating <= 1'b0;
      invalidation_squash <= 1'b0;
      ack_pending <= 1'b0;
    end else begin
      invalidation_squash <= take_invalidation;
      if (take_invalidation) begin
        invalidating <= 1'b1;
      end else if (purge_step) begin
        invalidating <= 1'b0;
      end
      if (purge_step) begin
        ack_pending <= 1'b1;
      end else if (ack_fifo_ready) begin
        ack_pending <= 1'b0;
      end
    end
  end

  // Match the descriptor against the parked miss
  // A key descriptor names either miss type through the request's key index,
  // a PASID or range descriptor only a translation miss of its PASID.
  always_comb begin
    if (clear_kind == KIND_KEY) begin
      affected = parked_key_index == clear_key_index;
    end else begin
      affected = miss_message_translation && miss_message[19:0] == clear_pasid;
    end
  end

  assign clear_select = invalidating;
  assign key_clear = purge_step && (clear_kind == KIND_KEY);
  assign tlb_clear = purge_step && (clear_kind != KIND_KEY);
  assign tlb_clear_by_range = clear_kind == KIND_RANGE;

  // Acknowledge after the purge
  assign ack_fifo_valid = ack_pending;

  // Replay from the queue head after a miss, an invalidation or a crossing reset
  assign squash = !active || miss_squash || invalidation_squash;
  assign issue_enable = active && !parked && !invalidating;

endmodule
