// Descriptor fetch for the invalidation queue. Reads run from the fetch pointer to the tail in
// bursts that stay inside one aligned block of 16 descriptors, so that no burst crosses 4 KB or
// the ring's end, with at most four bursts in flight and a buffer slot reserved for every beat.
// Beats go straight into the four-entry queue ahead of decode while the prefetch macro is empty
// and into the macro otherwise, and a macro read that refills the queue takes the single port
// ahead of a write. The macro keeps whole descriptors, and a word reaches the queue through a
// register beside its sources, from which its reserved bits are checked into its entry.
// The AR and R channel registers are reset only by the joint reset, so that through the
// engine's reset they finish a presented AR and sink every owed beat.
module iqe_fetch (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          joint_rst_n,
  input  logic          test_enable,
  // configuration
  input  logic [63:12]  cfg_iq_base,
  input  logic [3:0]    cfg_iq_size,
  input  logic [14:0]   cfg_iq_tail,
  // decode control
  input  logic          fetch_run,
  input  logic          fetch_flush,
  input  logic [14:0]   fetch_restart_index,
  output logic          fetch_idle,
  output logic          fetch_empty,
  // descriptors to decode
  output logic          desc_valid,
  input  logic          desc_ready,
  output logic [127:0]  desc_data,
  output logic          desc_reserved,
  output logic [14:0]   desc_index,
  output logic          desc_fetch_error,
  // AXI4 read address and data
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [63:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast
);

  // Four queue entries and 64 macro words
  localparam logic [6:0] BUFFER_SLOTS = 7'd68;

  // Reserved bits of each known type
  function automatic logic [255:0] bit_range(input int high, input int low);
    logic [255:0] mask;
    for (int bit_index = 0; bit_index < 256; bit_index++)
      mask[bit_index] = (bit_index >= low) && (bit_index <= high);
    return mask;
  endfunction

  localparam logic [255:0] RESERVED_CONTEXT =
      bit_range(15, 6) | bit_range(255, 48);
  localparam logic [255:0] RESERVED_IOTLB =
      bit_range(15, 6) | bit_range(63, 32) | bit_range(75, 71) | bit_range(255, 128);
  localparam logic [255:0] RESERVED_DEVICE_TLB =
      bit_range(15, 4) | bit_range(63, 32) | bit_range(75, 65) | bit_range(255, 128);
  localparam logic [255:0] RESERVED_WAIT =
      bit_range(31, 7) | bit_range(65, 64) | bit_range(255, 128);
  localparam logic [255:0] RESERVED_PASID_IOTLB =
      bit_range(15, 6) | bit_range(63, 52) | bit_range(75, 71) | bit_range(255, 128);
  localparam logic [255:0] RESERVED_PASID_CACHE =
      bit_range(15, 6) | bit_range(255, 52);
  localparam logic [255:0] RESERVED_PASID_DEVICE_TLB =
      bit_range(15, 5) | bit_range(63, 52) | bit_range(75, 65) | bit_range(255, 128);
  localparam logic [255:0] RESERVED_PAGE_RESPONSE =
      bit_range(15, 4) | bit_range(59, 53) | bit_range(255, 73);

  // Ring arithmetic
  logic [14:0]  ring_mask;
  logic [14:0]  fetch_pointer;
  logic [14:0]  tail;
  logic [14:0]  ring_available;
  logic [4:0]   block_room;
  logic [4:0]   burst_beats;
  logic [8:0]   page_low_sum;
  logic [63:20] base_high_next;
  logic [63:12] burst_page;

  // Burst candidate
  logic         candidate_fresh;
  logic [4:0]   candidate_beats;
  logic         candidate_credit;

  // Channel state, joint reset
  logic         arvalid_q;
  logic [63:5]  araddr_q;
  logic [3:0]   arlen_q;
  logic         rready_q;
  logic         r_beat_q;
  logic [255:0] r_data_q;
  logic         r_error_q;
  logic         r_last_q;
  logic [6:0]   owed_beats;
  logic [6:0]   owed_beats_next;
  logic [6:0]   owed_beats_less;
  logic [6:0]   owed_beats_loaded;
  logic [6:0]   sink_beats;
  logic [2:0]   bursts_outstanding;
  logic         fetch_idle_q;

  // Engine state
  logic         ar_load;
  logic [6:0]   credit;
  logic [6:0]   credit_loaded;
  logic [6:0]   credit_after_load;
  logic [6:0]   credit_after_load_pop;
  logic [14:0]  out_index;
  logic         beat_keep;
  logic [1:0]   stage_count;
  logic [1:0]   stage_count_next;
  logic [256:0] stage_word0;
  logic [256:0] stage_word1;
  logic         source_valid;
  logic [256:0] source_word;
  logic         source_from_stage;
  logic         stage_pop;
  logic         stage_push;
  logic         stage0_load;
  logic         stage1_load;
  logic [256:0] stage0_input;
  logic [6:0]   macro_count;
  logic [5:0]   macro_write_pointer;
  logic [5:0]   macro_read_pointer;
  logic         macro_read;
  logic         macro_write;
  logic         read_inflight;
  logic         direct_write;
  logic         write_taken;
  logic [255:0] macro_read_data;
  logic [63:0]  macro_error;
  logic         read_error;
  logic [2:0]   queue_count;
  logic [2:0]   queue_held;
  logic         entry_valid;
  logic [256:0] entry_word;
  logic [255:0] entry_reserved_mask;
  logic         entry_reserved;
  logic         entry_clock;
  logic [1:0]   queue_write_pointer;
  logic [1:0]   queue_read_pointer;
  logic         queue_push;
  logic         queue_pop;
  logic [256:0] queue_input;
  logic [129:0] queue_head;
  logic [3:0]   queue_clock;
  logic [1:0]   stage_clock;
  logic         fetch_empty_q;
  logic         unused_response_bit;

  // Ring mask, at least 16 descriptors
  always_comb begin
    for (int bit_index = 0; bit_index < 15; bit_index++)
      ring_mask[bit_index] = (bit_index < 4) || (4'(bit_index) < cfg_iq_size);
  end

  // Burst candidate
  // The tail is copied into the core domain first. A tail that is one cycle late only delays
  // the next burst.
  always_ff @(posedge clk) begin
    if (!rst_n)
      tail <= 15'd0;
    else
      tail <= cfg_iq_tail;
  end

  assign ring_available = (tail - fetch_pointer) & ring_mask;
  assign block_room = 5'd16 - {1'b0, fetch_pointer[3:0]};

  // The descriptor offset adds into base bits 19:12, and a carry out selects the incremented
  // upper base, which is registered because the base changes only while the queue is idle.
  assign page_low_sum = {1'b0, cfg_iq_base[19:12]} + {1'b0, fetch_pointer[14:7]};
  assign burst_page = {page_low_sum[8] ? base_high_next : cfg_iq_base[63:20], page_low_sum[7:0]};

  always_ff @(posedge clk) begin
    base_high_next <= cfg_iq_base[63:20] + 44'd1;
  end

  always_comb begin
    if ((|ring_available[14:4]) || ({1'b0, ring_available[3:0]} >= block_room))
      burst_beats = block_room;
    else
      burst_beats = {1'b0, ring_available[3:0]};
  end

  // The candidate is one cycle behind the pointer, so a cycle that moves the pointer makes
  // the next cycle's candidate stale. A burst needs 16 free slots whatever its length, and
  // credit only grows between loads, so a check made a cycle early still holds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_fresh <= 1'b0;
      candidate_beats <= 5'd0;
      candidate_credit <= 1'b0;
    end else begin
      candidate_fresh <= !ar_load && !fetch_flush;
      candidate_beats <= burst_beats;
      candidate_credit <= (credit >= 7'd16);
    end
  end

  // Burst issue
  assign ar_load = rst_n
                && fetch_run
                && !fetch_flush
                && candidate_fresh
                && (candidate_beats != 5'd0)
                && candidate_credit
                && (bursts_outstanding != 3'd4)
                && !arvalid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pointer <= 15'd0;
    end else if (fetch_flush) begin
      fetch_pointer <= fetch_restart_index;
    end else if (ar_load) begin
      fetch_pointer <= (fetch_pointer + 15'(candidate_beats)) & ring_mask;
    end
  end

  // AR channel
  always_ff @(posedge clk) begin
    if (!joint_rst_n) begin
      arvalid_q <= 1'b0;
      araddr_q <= '0;
      arlen_q <= 4'd0;
    end else begin
      if (ar_load) begin
        arvalid_q <= 1'b1;
        araddr_q <= {burst_page, fetch_pointer[6:0]};
        arlen_q <= 4'(candidate_beats - 5'd1);
      end else if (m_axi_arready) begin
        arvalid_q <= 1'b0;
      end
    end
  end

  assign m_axi_arvalid = arvalid_q;
  assign m_axi_araddr = {araddr_q, 5'b00000};
  assign m_axi_arlen = {4'b0000, arlen_q};
  assign m_axi_arsize = 3'd5;

  // R channel capture
  always_ff @(posedge clk) begin
    if (!joint_rst_n) begin
      r_beat_q <= 1'b0;
      r_last_q <= 1'b0;
    end else begin
      r_beat_q <= m_axi_rvalid && rready_q;
      r_last_q <= m_axi_rlast;
    end
  end

  always_ff @(posedge clk) begin
    r_data_q <= m_axi_rdata;
    r_error_q <= m_axi_rresp[1];
  end

  assign unused_response_bit = m_axi_rresp[0];

  // Owed and sunk beats
  // Beats owed at a flush or during the engine's reset are sunk as they arrive. No burst is
  // loaded in those cycles.
  assign owed_beats_less = owed_beats - {6'd0, r_beat_q};
  assign owed_beats_loaded = owed_beats_less + {2'b00, candidate_beats};
  assign owed_beats_next = ar_load ? owed_beats_loaded : owed_beats_less;
  assign beat_keep = r_beat_q && (sink_beats == 7'd0) && rst_n && !fetch_flush;

  always_ff @(posedge clk) begin
    if (!joint_rst_n) begin
      owed_beats <= 7'd0;
      sink_beats <= 7'd0;
      bursts_outstanding <= 3'd0;
      fetch_idle_q <= 1'b1;
    end else begin
      owed_beats <= owed_beats_next;
      if (!rst_n || fetch_flush)
        sink_beats <= owed_beats_less;
      else if (r_beat_q && (sink_beats != 7'd0))
        sink_beats <= sink_beats - 7'd1;
      bursts_outstanding <= bursts_outstanding + {2'b00, ar_load} - {2'b00, r_beat_q && r_last_q};
      fetch_idle_q <= (owed_beats_next == 7'd0);
    end
  end

  assign fetch_idle = fetch_idle_q;

  // rready falls once the staging slots could overflow. A beat captured now still lands in the
  // capture register next cycle, so the rule counts the slots in use after this cycle plus the
  // beat that the present rready may bring.
  always_ff @(posedge clk) begin
    if (!joint_rst_n)
      rready_q <= 1'b0;
    else if (!rst_n)
      rready_q <= 1'b1;
    else
      rready_q <= ({1'b0, stage_count_next} + {2'b00, rready_q}) <= 3'd1;
  end

  assign m_axi_rready = rready_q;

  // Write source
  // Two staging slots hold beats that could not be written in their first cycle.
  assign source_from_stage = (stage_count != 2'd0);
  assign source_valid = source_from_stage || beat_keep;
  assign source_word = source_from_stage ? stage_word0 : {r_error_q, r_data_q};

  // Macro port
  // A refill read wins. A beat waits while the last macro read is in flight, so that it lands
  // behind that read's word, and goes to the macro only when the queue is full. The queue is
  // never full while a read is in flight, since a read is issued only into free space.
  assign macro_read = (macro_count != 7'd0)
                   && (({1'b0, queue_held} + {3'd0, read_inflight}) < 4'd4)
                   && !fetch_flush;
  assign direct_write = source_valid
                     && (macro_count == 7'd0)
                     && !read_inflight
                     && (queue_held != 3'd4)
                     && !fetch_flush;
  assign macro_write = source_valid
                    && !macro_read
                    && (macro_count != 7'd64)
                    && ((macro_count != 7'd0) || (queue_held == 3'd4))
                    && !fetch_flush;
  assign write_taken = direct_write || macro_write;

  iqe_sram_64x256 u_prefetch (
    .clk        (clk),
    .enable     (macro_read || macro_write),
    .write      (macro_write),
    .address    (macro_write ? macro_write_pointer : macro_read_pointer),
    .write_data (source_word[255:0]),
    .read_data  (macro_read_data)
  );

  // Error flags of the macro words
  // The flag of a read is registered with the read, so that it arrives with the macro's data.
  always_ff @(posedge clk) begin
    if (macro_write)
      macro_error[macro_write_pointer] <= source_word[256];
    if (macro_read)
      read_error <= macro_error[macro_read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fetch_flush) begin
      macro_count <= 7'd0;
      macro_write_pointer <= 6'd0;
      macro_read_pointer <= 6'd0;
      read_inflight <= 1'b0;
    end else begin
      if (macro_write && !macro_read)
        macro_count <= macro_count + 7'd1;
      else if (macro_read && !macro_write)
        macro_count <= macro_count - 7'd1;
      if (macro_write)
        macro_write_pointer <= macro_write_pointer + 6'd1;
      if (macro_read)
        macro_read_pointer <= macro_read_pointer + 6'd1;
      read_inflight <= macro_read;
    end
  end

  // Staging slots
  assign stage_pop = source_from_stage && write_taken;
  assign stage_push = beat_keep && (source_from_stage || !write_taken);
  assign stage_count_next = stage_count + {1'b0, stage_push} - {1'b0, stage_pop};
  assign stage0_load = stage_pop || (stage_push && (stage_count == 2'd0));
  assign stage1_load = stage_push && ((stage_count == 2'd2) || ((stage_count == 2'd1) && !stage_pop));
  assign stage0_input = (stage_count == 2'd2) ? stage_word1 : {r_error_q, r_data_q};

  always_ff @(posedge clk) begin
    if (!rst_n || fetch_flush)
      stage_count <= 2'd0;
    else
      stage_count <= stage_count_next;
  end

  iqe_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (stage0_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clock[0])
  );

  iqe_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clock[1])
  );

  always_ff @(posedge stage_clock[0]) begin
    stage_word0 <= stage0_input;
  end

  always_ff @(posedge stage_clock[1]) begin
    stage_word1 <= {r_error_q, r_data_q};
  end

  // Queue ahead of decode
  // A word for the queue is first registered beside the macro and the read channel, and
  // written into its entry in the next cycle, so that the wide select and the wire to the
  // queue do not share a cycle. The word in that register counts as held by the queue.
  assign queue_push = (read_inflight && !fetch_flush) || direct_write;
  assign queue_input = read_inflight ? {read_error, macro_read_data} : source_word;
  assign queue_pop = (queue_count != 3'd0) && desc_ready && !fetch_flush;
  assign queue_held = queue_count + {2'b00, entry_valid};

  always_ff @(posedge clk) begin
    if (!rst_n || fetch_flush)
      entry_valid <= 1'b0;
    else
      entry_valid <= queue_push;
  end

  iqe_clock_gate u_entry_word_gate (
    .clk         (clk),
    .enable      (queue_push || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_word <= queue_input;
  end

  // Reserved-bit check
  // The check runs from the register beside the sources into the queue entry, so decode reads
  // its result from a flop. Decode reports an unknown type by the type alone.
  always_comb begin
    case (entry_word[3:0])
      4'h1: entry_reserved_mask = RESERVED_CONTEXT;
      4'h2: entry_reserved_mask = RESERVED_IOTLB;
      4'h3: entry_reserved_mask = RESERVED_DEVICE_TLB;
      4'h5: entry_reserved_mask = RESERVED_WAIT;
      4'h6: entry_reserved_mask = RESERVED_PASID_IOTLB;
      4'h7: entry_reserved_mask = RESERVED_PASID_CACHE;
      4'h8: entry_reserved_mask = RESERVED_PASID_DEVICE_TLB;
      4'h9: entry_reserved_mask = RESERVED_PAGE_RESPONSE;
      default: entry_reserved_mask = '0;
    endcase
  end

  assign entry_reserved = |(entry_word[255:0] & entry_reserved_mask);

  always_ff @(posedge clk) begin
    if (!rst_n || fetch_flush) begin
      queue_count <= 3'd0;
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
    end else begin
      if (entry_valid && !queue_pop)
        queue_count <= queue_count + 3'd1;
      else if (queue_pop && !entry_valid)
        queue_count <= queue_count - 3'd1;
      if (entry_valid)
        queue_write_pointer <= queue_write_pointer + 2'd1;
      if (queue_pop)
        queue_read_pointer <= queue_read_pointer + 2'd1;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    iqe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((entry_valid && (queue_write_pointer == 2'(entry))) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (queue_clock[entry])
    );

    logic [129:0] word;

    always_ff @(posedge queue_clock[entry]) begin
      word <= {entry_reserved, entry_word[256], entry_word[127:0]};
    end
  end

  always_comb begin
    case (queue_read_pointer)
      2'd0: queue_head = g_queue[0].word;
      2'd1: queue_head = g_queue[1].word;
      2'd2: queue_head = g_queue[2].word;
      default: queue_head = g_queue[3].word;
    endcase
  end

  assign desc_valid = (queue_count != 3'd0);
  assign desc_data = queue_head[127:0];
  assign desc_fetch_error = queue_head[128];
  assign desc_reserved = queue_head[129];
  assign desc_index = out_index;

  // Descriptor index and buffer credit
  // Both sums are formed from registers, so the late load and pop only select.
  assign credit_loaded = credit - {2'b00, candidate_beats};
  assign credit_after_load = ar_load ? credit_loaded : credit;
  assign credit_after_load_pop = ar_load ? credit_loaded + 7'd1 : credit + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_index <= 15'd0;
      credit <= BUFFER_SLOTS;
    end else if (fetch_flush) begin
      out_index <= fetch_restart_index;
      credit <= BUFFER_SLOTS;
    end else begin
      if (queue_pop)
        out_index <= (out_index + 15'd1) & ring_mask;
      credit <= queue_pop ? credit_after_load_pop : credit_after_load;
    end
  end

  // Nothing buffered or owed
  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_empty_q <= 1'b1;
    else
      fetch_empty_q <= (owed_beats == 7'd0)
                    && (stage_count == 2'd0)
                    && (macro_count == 7'd0)
                    && !read_inflight
                    && !entry_valid
                    && (queue_count == 3'd0);
  end

  assign fetch_empty = fetch_empty_q;

endmodule
