// Wait slots. A wait leaving the allocation pipeline takes the next of four slots in order,
// with the scoreboard entries then pending, each slice's unacknowledged IOTLB count and
// each cache's last issued walk. Entry completions clear pending bits and acknowledgments
// count down. The oldest slot retires once all are done, writes its status and raises its
// event. A timeout aborts the oldest slot that holds the timed-out entry and all behind it.
module iqe_wait #(
  parameter int SB_ENTRIES = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // From the scoreboard
  input  logic                  wait_load,
  input  logic [SB_ENTRIES-1:0] wait_load_pending,
  input  logic [14:0]           wait_load_index,
  input  logic                  wait_load_event,
  input  logic                  wait_load_status_write,
  input  logic                  wait_load_fence,
  input  logic [31:0]           wait_load_status_data,
  input  logic [63:2]           wait_load_status_addr,
  output logic                  wait_space,
  input  logic [SB_ENTRIES-1:0] entry_free,
  input  logic                  abort_valid,
  input  logic [SB_ENTRIES-1:0] abort_entry,
  output logic                  abort_done,
  output logic                  abort_slot_valid,
  output logic [14:0]           abort_slot_index,

  // IOTLB unit and caches
  input  logic [47:0]           iotlb_outstanding,
  input  logic [7:0]            iotlb_ack_taken,
  input  logic [3:0]            ctx_issued_seq,
  input  logic [3:0]            ctx_done_seq,
  input  logic [3:0]            pasid_issued_seq,
  input  logic [3:0]            pasid_done_seq,

  // Status writer
  output logic                  status_wr_valid,
  input  logic                  status_wr_ready,
  output logic [63:0]           status_wr_addr,
  output logic [2:0]            status_wr_size,
  output logic [31:0]           status_wr_data,
  input  logic                  status_wr_done,

  // Completion event and fence
  output logic                  wait_event,
  output logic                  fence_retired
);

  typedef enum logic [1:0] {
    RETIRE_CHECK,
    RETIRE_WRITE,
    RETIRE_RESPONSE
  } retire_state_t;

  // Slots
  logic [3:0]            busy;
  logic [1:0]            head;
  logic [2:0]            count;
  logic                  full;
  logic [1:0]            tail;
  logic [5:0]            iotlb_left [4][8];
  logic [3:0]            ctx_seq [4];
  logic [3:0]            pasid_seq [4];
  logic [3:0]            ctx_finished;
  logic [3:0]            pasid_finished;
  logic [14:0]           slot_index [4];
  logic [3:0]            slot_event;
  logic [3:0]            slot_status_write;
  logic [3:0]            slot_fence;
  logic [31:0]           slot_status_data [4];
  logic [63:2]           slot_status_addr [4];

  logic [3:0]            slot_load;
  logic [3:0]            slot_clk;
  logic [3:0]            pending_zero;
  logic                  load_empty;
  localparam int BLOCKS = (SB_ENTRIES + 15) / 16;

  logic [3:0]            abort_match_q;
  logic [3:0]            iotlb_zero;
  logic [3:0]            iotlb_drained_q;
  logic [3:0]            ctx_done_q;
  logic [3:0]            pasid_done_q;
  logic [3:0]            ctx_open;
  logic [3:0]            pasid_open;
  logic [5:0]            iotlb_snapshot [8];

  // Retirement
  retire_state_t         retire_state;
  logic                  head_complete;
  logic                  finish;
  logic                  status_clk;

  // Abort
  logic                  abort_stage;
  logic [3:0]            held;
  logic [3:0]            held_q;
  logic [3:0]            aborted;
  logic [2:0]            abort_keep;
  logic                  abort_any;
  logic [1:0]            abort_first;

  assign wait_space = ~count[2];
  assign load_empty = ~|wait_load_pending;

  // Counts at the load, less this cycle's acknowledgments
  for (genvar s = 0; s < 8; s++) begin : g_snapshot
    assign iotlb_snapshot[s] = iotlb_outstanding[s*6 +: 6] - 6'(iotlb_ack_taken[s] & (iotlb_outstanding[s*6 +: 6] != 6'd0));
  end

  for (genvar w = 0; w < 4; w++) begin : g_slot
    logic [SB_ENTRIES-1:0] pending;
    logic [SB_ENTRIES-1:0] pending_next;
    logic                  keep_empty;
    logic                  empty;
    logic [3:0]            ctx_ahead;
    logic [3:0]            pasid_ahead;
    logic                  fields_clk;
    logic [3:0]            ctx_value;
    logic [3:0]            pasid_value;
    logic [14:0]           index_value;
    logic                  event_value;
    logic                  status_write_value;
    logic                  fence_value;
    logic [31:0]           data_value;
    logic [63:2]           addr_value;

    assign slot_load[w] = wait_load & (tail == 2'(w));

    // Pending vector, on its own clock gate
    // Its emptiness is registered from the next value, so the oldest slot still sees an
    // entry's completion in the cycle after the entry clears, without the wide OR. The
    // loaded vector's emptiness is formed once for all slots.
    iqe_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (slot_load[w] | busy[w]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[w])
    );

    assign pending_next = slot_load[w] ? wait_load_pending : pending & ~entry_free;
    assign keep_empty = ~|(pending & ~entry_free);

    always_ff @(posedge slot_clk[w]) begin
      pending <= pending_next;
      empty <= slot_load[w] ? load_empty : keep_empty;
    end

    assign pending_zero[w] = empty;

    // The timed-out entry is held from the take until the abort, and no wait takes a slot
    // meanwhile, so the match is gathered over two registered steps, by blocks of 16
    // entries and then for the slot.
    logic [16*BLOCKS-1:0] abort_hits;
    logic [BLOCKS-1:0]    abort_block_q;

    assign abort_hits = (16*BLOCKS)'(pending & abort_entry);

    always_ff @(posedge clk) begin
      for (int b = 0; b < BLOCKS; b++) begin
        abort_block_q[b] <= |abort_hits[b*16 +: 16];
      end
      abort_match_q[w] <= |abort_block_q;
    end

    assign held[w] = busy[w] & abort_match_q[w];

    // Cache walks: open while the slot's number is 1 to 3 ahead of done
    assign ctx_ahead = ctx_seq[w] - ctx_done_seq;
    assign pasid_ahead = pasid_seq[w] - pasid_done_seq;
    assign ctx_open[w] = (ctx_ahead[3:2] == 2'd0) & (ctx_ahead[1:0] != 2'd0);
    assign pasid_open[w] = (pasid_ahead[3:2] == 2'd0) & (pasid_ahead[1:0] != 2'd0);

    // The drained counts are registered, a cycle behind the counts. A load clears the flag,
    // and the cache flags below take as long to come up.
    logic drained;

    always_comb begin
      drained = 1'b1;
      for (int s = 0; s < 8; s++) begin
        drained = drained & (iotlb_left[w][s] == 6'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        iotlb_zero[w] <= 1'b0;
      end else begin
        iotlb_zero[w] <= drained & ~slot_load[w];
      end
    end

    // Descriptor fields, loaded once behind their own clock gate
    iqe_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (slot_load[w]),
      .test_enable (test_enable),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      ctx_value <= ctx_issued_seq;
      pasid_value <= pasid_issued_seq;
      index_value <= wait_load_index;
      event_value <= wait_load_event;
      status_write_value <= wait_load_status_write;
      fence_value <= wait_load_fence;
      data_value <= wait_load_status_data;
      addr_value <= wait_load_status_addr;
    end

    assign ctx_seq[w] = ctx_value;
    assign pasid_seq[w] = pasid_value;
    assign slot_index[w] = index_value;
    assign slot_event[w] = event_value;
    assign slot_status_write[w] = status_write_value;
    assign slot_fence[w] = fence_value;
    assign slot_status_data[w] = data_value;
    assign slot_status_addr[w] = addr_value;

    always_ff @(posedge clk) begin
      if (slot_load[w]) begin
        for (int s = 0; s < 8; s++) begin
          iotlb_left[w][s] <= iotlb_snapshot[s];
        end
      end else begin
        for (int s = 0; s < 8; s++) begin
          if (iotlb_ack_taken[s] & (iotlb_left[w][s] != 6'd0)) begin
            iotlb_left[w][s] <= iotlb_left[w][s] - 6'd1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctx_finished[w] <= 1'b0;
        pasid_finished[w] <= 1'b0;
      end else if (slot_load[w]) begin
        ctx_finished[w] <= 1'b0;
        pasid_finished[w] <= 1'b0;
      end else begin
        ctx_finished[w] <= ctx_finished[w] | ~ctx_open[w];
        pasid_finished[w] <= pasid_finished[w] | ~pasid_open[w];
      end
    end
  end

  // Oldest slot
  // The IOTLB and cache flags are formed beside the IOTLB unit and the caches, and are
  // registered again here before they meet the head, at the cost of a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iotlb_drained_q <= '0;
      ctx_done_q <= '0;
      pasid_done_q <= '0;
    end else begin
      iotlb_drained_q <= iotlb_zero & ~slot_load;
      ctx_done_q <= ctx_finished & ~slot_load;
      pasid_done_q <= pasid_finished & ~slot_load;
    end
  end

  assign head_complete = busy[head] & pending_zero[head] & iotlb_drained_q[head] & ctx_done_q[head] & pasid_done_q[head];
  assign finish = ((retire_state == RETIRE_CHECK) & head_complete & ~slot_status_write[head])
                | ((retire_state == RETIRE_RESPONSE) & status_wr_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_state <= RETIRE_CHECK;
      status_wr_valid <= 1'b0;
    end else begin
      case (retire_state)
        RETIRE_CHECK: begin
          if (head_complete & slot_status_write[head]) begin
            status_wr_valid <= 1'b1;
            retire_state <= RETIRE_WRITE;
          end
        end
        RETIRE_WRITE: begin
          if (status_wr_ready) begin
            status_wr_valid <= 1'b0;
            retire_state <= RETIRE_RESPONSE;
          end
        end
        default: begin
          if (status_wr_done) begin
            retire_state <= RETIRE_CHECK;
          end
        end
      endcase
    end
  end

  iqe_clock_gate u_status_gate (
    .clk         (clk),
    .enable      ((retire_state == RETIRE_CHECK) & head_complete & slot_status_write[head]),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_wr_addr <= {slot_status_addr[head], 2'b00};
    status_wr_data <= slot_status_data[head];
  end

  assign status_wr_size = 3'd2;

  // Abort: the oldest slot holding the entry and every slot behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_stage <= 1'b0;
      held_q <= '0;
    end else begin
      abort_stage <= abort_valid;
      if (abort_valid) begin
        held_q <= held;
      end
    end
  end

  always_comb begin
    abort_any = 1'b0;
    abort_first = head;
    abort_keep = count;
    for (int k = 3; k >= 0; k--) begin
      if (held_q[2'(head + 2'(k))] & (3'(k) < count)) begin
        abort_any = 1'b1;
        abort_first = 2'(head + 2'(k));
        abort_keep = 3'(k);
      end
    end
    aborted = '0;
    for (int k = 0; k < 4; k++) begin
      if (abort_any & (3'(k) >= abort_keep) & (3'(k) < count)) begin
        aborted[2'(head + 2'(k))] = 1'b1;
      end
    end
  end

  // Slot occupancy
  // The tail and a full flag are kept in registers and the count is formed from them, so a
  // load selects its slot straight from a register and a retirement only clears the flag.
  // An abort leaves the tail behind the last slot kept.
  assign count = full ? 3'd4 : {1'b0, tail - head};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      full <= 1'b0;
    end else if (abort_stage & abort_any) begin
      tail <= head + abort_keep[1:0];
      full <= 1'b0;
    end else begin
      if (wait_load) begin
        tail <= tail + 2'd1;
      end
      full <= full ? ~finish : wait_load & ~finish & (tail - head == 2'd3);
    end
  end

  // Only a retiring fenced wait releases decode. An aborted one gives no pulse, because decode
  // drops its fence hold on the timeout report itself. The event and fence pulses are
  // registered here and again for their far ends, in the event unit and decode.
  logic retired_event_q;
  logic retired_fence_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      head <= '0;
      retired_event_q <= 1'b0;
      retired_fence_q <= 1'b0;
      wait_event <= 1'b0;
      fence_retired <= 1'b0;
      abort_done <= 1'b0;
      abort_slot_valid <= 1'b0;
    end else begin
      busy <= (busy | slot_load) & ~({3'd0, finish} << head) & ~(abort_stage ? aborted : 4'd0);
      if (finish) begin
        head <= head + 2'd1;
      end
      retired_event_q <= finish & slot_event[head];
      retired_fence_q <= finish & slot_fence[head];
      wait_event <= retired_event_q;
      fence_retired <= retired_fence_q;
      abort_done <= abort_stage;
      abort_slot_valid <= abort_stage & abort_any;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_stage) begin
      abort_slot_index <= slot_index[abort_first];
    end
  end

endmodule
