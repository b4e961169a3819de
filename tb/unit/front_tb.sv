// Fetch and decode against an AXI4 memory model, target models and a reference decoder
module front_tb;

  // Clock and resets
  logic clk;
  logic rst_n;
  logic joint_rst_n;
  int unsigned cycle;

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Configuration and strobes
  logic          cfg_iq_en;
  logic [63:12]  cfg_iq_base;
  logic [3:0]    cfg_iq_size;
  logic [14:0]   cfg_iq_tail;
  logic [31:0]   cfg_rp_first;
  logic [31:0]   cfg_rp_last;
  logic [3:0]    cfg_rp_enable;
  logic          lite_take;
  logic          lite_reset_core_n;
  logic          wr_iq_head;
  logic [14:0]   wr_iq_head_value;
  logic [2:0]    wr_status_clear;

  // Fetch to decode
  logic          fetch_run;
  logic          fetch_flush;
  logic [14:0]   fetch_restart_index;
  logic          fetch_idle;
  logic          fetch_empty;
  logic          desc_valid;
  logic          desc_ready;
  logic [127:0]  desc_data;
  logic          desc_reserved;
  logic [14:0]   desc_index;
  logic          desc_fetch_error;

  // AXI4 read channels
  logic          m_axi_arvalid;
  logic          m_axi_arready;
  logic [63:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic          m_axi_rvalid;
  logic          m_axi_rready;
  logic [255:0]  m_axi_rdata;
  logic [1:0]    m_axi_rresp;
  logic          m_axi_rlast;

  // Decode status
  logic [2:0]    st_status;
  logic          st_iq_stopped;
  logic [14:0]   st_iq_head;
  logic [18:0]   st_iq_err;
  logic [22:0]   st_to_info;
  logic [63:12]  st_to_addr;
  logic          ev_raise_error;

  // Fence and timeout
  logic          fence_retired;
  logic          sb_timeout;
  logic [15:0]   sb_timeout_devid;
  logic [1:0]    sb_timeout_port;
  logic [4:0]    sb_timeout_itag;
  logic [51:0]   sb_timeout_addr;
  logic          sb_abort_head_valid;
  logic [14:0]   sb_abort_head;
  logic          decode_flush;

  // Targets
  logic          ctx_inv_valid;
  logic          ctx_inv_ready;
  logic [1:0]    ctx_inv_gran;
  logic [15:0]   ctx_inv_did;
  logic [15:0]   ctx_inv_sid;
  logic          pasid_inv_valid;
  logic          pasid_inv_ready;
  logic [1:0]    pasid_inv_gran;
  logic [15:0]   pasid_inv_did;
  logic [19:0]   pasid_inv_pasid;
  logic          iotlb_req_valid;
  logic          iotlb_req_ready;
  logic [1:0]    iotlb_req_gran;
  logic [15:0]   iotlb_req_did;
  logic          iotlb_req_pasid_en;
  logic [19:0]   iotlb_req_pasid;
  logic [5:0]    iotlb_req_am;
  logic          iotlb_req_ih;
  logic [51:0]   iotlb_req_addr;
  logic          alloc_valid;
  logic          alloc_ready;
  logic          alloc_wait;
  logic [14:0]   alloc_index;
  logic [15:0]   alloc_devid;
  logic [1:0]    alloc_port;
  logic [51:0]   alloc_addr;
  logic          alloc_size;
  logic [19:0]   alloc_pasid;
  logic          alloc_pasid_en;
  logic          alloc_global;
  logic          alloc_event;
  logic          alloc_status_write;
  logic          alloc_fence;
  logic [31:0]   alloc_status_data;
  logic [63:2]   alloc_status_addr;
  logic          prs_req_valid;
  logic          prs_req_ready;
  logic [1:0]    prs_req_port;
  logic [15:0]   prs_req_devid;
  logic [19:0]   prs_req_pasid;
  logic          prs_req_pasid_en;
  logic [8:0]    prs_req_group;
  logic [3:0]    prs_req_code;

  iqe_fetch u_fetch (
    .clk                 (clk),
    .rst_n               (rst_n),
    .joint_rst_n         (joint_rst_n),
    .test_enable         (1'b0),
    .cfg_iq_base         (cfg_iq_base),
    .cfg_iq_size         (cfg_iq_size),
    .cfg_iq_tail         (cfg_iq_tail),
    .fetch_run           (fetch_run),
    .fetch_flush         (fetch_flush),
    .fetch_restart_index (fetch_restart_index),
    .fetch_idle          (fetch_idle),
    .fetch_empty         (fetch_empty),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .desc_reserved       (desc_reserved),
    .desc_index          (desc_index),
    .desc_fetch_error    (desc_fetch_error),
    .m_axi_arvalid       (m_axi_arvalid),
    .m_axi_arready       (m_axi_arready),
    .m_axi_araddr        (m_axi_araddr),
    .m_axi_arlen         (m_axi_arlen),
    .m_axi_arsize        (m_axi_arsize),
    .m_axi_rvalid        (m_axi_rvalid),
    .m_axi_rready        (m_axi_rready),
    .m_axi_rdata         (m_axi_rdata),
    .m_axi_rresp         (m_axi_rresp),
    .m_axi_rlast         (m_axi_rlast)
  );

  iqe_decode u_decode (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lite_reset_core_n   (lite_reset_core_n),
    .test_enable         (1'b0),
    .cfg_iq_en           (cfg_iq_en),
    .cfg_iq_size         (cfg_iq_size),
    .cfg_rp_first        (cfg_rp_first),
    .cfg_rp_last         (cfg_rp_last),
    .cfg_rp_enable       (cfg_rp_enable),
    .lite_take           (lite_take),
    .wr_iq_head          (wr_iq_head),
    .wr_iq_head_value    (wr_iq_head_value),
    .wr_status_clear     (wr_status_clear),
    .st_status           (st_status),
    .st_iq_stopped       (st_iq_stopped),
    .st_iq_head          (st_iq_head),
    .st_iq_err           (st_iq_err),
    .st_to_info          (st_to_info),
    .st_to_addr          (st_to_addr),
    .ev_raise_error      (ev_raise_error),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .desc_reserved       (desc_reserved),
    .desc_index          (desc_index),
    .desc_fetch_error    (desc_fetch_error),
    .fetch_empty         (fetch_empty),
    .fetch_run           (fetch_run),
    .fetch_flush         (fetch_flush),
    .fetch_restart_index (fetch_restart_index),
    .fence_retired       (fence_retired),
    .sb_timeout          (sb_timeout),
    .sb_timeout_devid    (sb_timeout_devid),
    .sb_timeout_port     (sb_timeout_port),
    .sb_timeout_itag     (sb_timeout_itag),
    .sb_timeout_addr     (sb_timeout_addr),
    .sb_abort_head_valid (sb_abort_head_valid),
    .sb_abort_head       (sb_abort_head),
    .decode_flush        (decode_flush),
    .ctx_inv_valid       (ctx_inv_valid),
    .ctx_inv_ready       (ctx_inv_ready),
    .ctx_inv_gran        (ctx_inv_gran),
    .ctx_inv_did         (ctx_inv_did),
    .ctx_inv_sid         (ctx_inv_sid),
    .pasid_inv_valid     (pasid_inv_valid),
    .pasid_inv_ready     (pasid_inv_ready),
    .pasid_inv_gran      (pasid_inv_gran),
    .pasid_inv_did       (pasid_inv_did),
    .pasid_inv_pasid     (pasid_inv_pasid),
    .iotlb_req_valid     (iotlb_req_valid),
    .iotlb_req_ready     (iotlb_req_ready),
    .iotlb_req_gran      (iotlb_req_gran),
    .iotlb_req_did       (iotlb_req_did),
    .iotlb_req_pasid_en  (iotlb_req_pasid_en),
    .iotlb_req_pasid     (iotlb_req_pasid),
    .iotlb_req_am        (iotlb_req_am),
    .iotlb_req_ih        (iotlb_req_ih),
    .iotlb_req_addr      (iotlb_req_addr),
    .alloc_valid         (alloc_valid),
    .alloc_ready         (alloc_ready),
    .alloc_wait          (alloc_wait),
    .alloc_index         (alloc_index),
    .alloc_devid         (alloc_devid),
    .alloc_port          (alloc_port),
    .alloc_addr          (alloc_addr),
    .alloc_size          (alloc_size),
    .alloc_pasid         (alloc_pasid),
    .alloc_pasid_en      (alloc_pasid_en),
    .alloc_global        (alloc_global),
    .alloc_event         (alloc_event),
    .alloc_status_write  (alloc_status_write),
    .alloc_fence         (alloc_fence),
    .alloc_status_data   (alloc_status_data),
    .alloc_status_addr   (alloc_status_addr),
    .prs_req_valid       (prs_req_valid),
    .prs_req_ready       (prs_req_ready),
    .prs_req_port        (prs_req_port),
    .prs_req_devid       (prs_req_devid),
    .prs_req_pasid       (prs_req_pasid),
    .prs_req_pasid_en    (prs_req_pasid_en),
    .prs_req_group       (prs_req_group),
    .prs_req_code        (prs_req_code)
  );

  // Results
  int passed;
  int failed;

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", name, cycle);
    end
  endtask

  // Memory model
  // The ring holds up to 32,768 descriptors at cfg_iq_base; a marked index answers SLVERR.
  logic [255:0] ring [32768];
  bit           ring_error [32768];
  int           read_latency;
  int           rvalid_percent;
  int           arready_percent;
  int           protocol_errors;
  int           bursts_in_flight;
  int           max_bursts_in_flight;
  int           beats_accepted;

  typedef struct {
    logic [63:0] address;
    int          beats;
    int unsigned ready_cycle;
  } burst_t;

  burst_t       bursts [$];
  int           beat_in_burst;
  logic [63:0]  held_araddr;
  logic [7:0]   held_arlen;
  bit           ar_waiting;

  function automatic int ring_slot(input logic [63:0] address);
    logic [63:0] offset;
    offset = address - {cfg_iq_base, 12'h000};
    return int'(offset[19:5]);
  endfunction

  always @(posedge clk) begin
    burst_t burst;
    int     slot;

    // AR channel
    if (m_axi_arvalid && ar_waiting && ((m_axi_araddr != held_araddr) || (m_axi_arlen != held_arlen))) begin
      protocol_errors++;
      $display("FAIL AR changed while waiting (cycle %0d)", cycle);
    end
    if (m_axi_arvalid && m_axi_arready) begin
      if ((m_axi_araddr[4:0] != 5'd0) || (m_axi_arsize != 3'd5) || (m_axi_arlen > 8'd15)
          || ((32'(m_axi_araddr[8:5]) + 32'(m_axi_arlen)) > 15)) begin
        protocol_errors++;
        $display("FAIL burst shape %h len %0d (cycle %0d)", m_axi_araddr, m_axi_arlen, cycle);
      end
      burst.address = m_axi_araddr;
      burst.beats = int'(m_axi_arlen) + 1;
      burst.ready_cycle = cycle + read_latency;
      bursts.push_back(burst);
      bursts_in_flight++;
      if (bursts_in_flight > max_bursts_in_flight)
        max_bursts_in_flight = bursts_in_flight;
      ar_waiting = 1'b0;
    end else if (m_axi_arvalid) begin
      ar_waiting = 1'b1;
      held_araddr = m_axi_araddr;
      held_arlen = m_axi_arlen;
    end
    m_axi_arready <= ($urandom_range(99) < arready_percent);

    // R channel
    if (m_axi_rvalid && m_axi_rready) begin
      beats_accepted++;
      beat_in_burst++;
      if (beat_in_burst == bursts[0].beats) begin
        void'(bursts.pop_front());
        bursts_in_flight--;
        beat_in_burst = 0;
      end
    end
    if (((!m_axi_rvalid) || m_axi_rready) && (bursts.size() != 0) && (cycle >= bursts[0].ready_cycle)
        && ($urandom_range(99) < rvalid_percent)) begin
      slot = ring_slot(bursts[0].address + 64'(beat_in_burst * 32));
      m_axi_rvalid <= 1'b1;
      m_axi_rdata <= ring[slot];
      m_axi_rresp <= ring_error[slot] ? 2'd2 : 2'd0;
      m_axi_rlast <= (beat_in_burst == bursts[0].beats - 1);
    end else if (m_axi_rready) begin
      m_axi_rvalid <= 1'b0;
      m_axi_rdata <= 'x;
    end
  end

  // Target models
  // Each ready is 1, 0 or random with ready_percent; a fenced wait retires fence_delay cycles
  // after it is taken.
  int ready_percent;
  bit alloc_blocked;
  int fence_delay;
  int fence_countdown;
  int dispatch_count;
  int unsigned first_dispatch_cycle;
  int unsigned last_dispatch_cycle;

  function automatic logic pick_ready();
    return ($urandom_range(99) < ready_percent);
  endfunction

  always @(posedge clk) begin
    ctx_inv_ready <= pick_ready();
    pasid_inv_ready <= pick_ready();
    iotlb_req_ready <= pick_ready();
    alloc_ready <= pick_ready() && !alloc_blocked;
    prs_req_ready <= pick_ready();
    fence_retired <= 1'b0;
    if (fence_countdown > 0) begin
      fence_countdown--;
      if (fence_countdown == 0)
        fence_retired <= 1'b1;
    end
    if (alloc_valid && alloc_ready && alloc_wait && alloc_fence)
      fence_countdown = fence_delay;
  end

  // Reference decoder
  // Targets: 0 context, 1 PASID, 2 IOTLB, 3 allocation, 4 page group response.
  typedef struct {
    int           target;
    logic [191:0] record;
    int           index;
  } dispatch_t;

  dispatch_t expected [$];
  bit        ignore_dispatch;
  int        decode_flush_pulses;
  int        expected_cause;
  int        expected_error_index;
  int        mismatches;

  function automatic int reference_port(input logic [7:0] bus);
    for (int port = 0; port < 4; port++) begin
      if (cfg_rp_enable[port] && (bus >= cfg_rp_first[port*8 +: 8]) && (bus <= cfg_rp_last[port*8 +: 8]))
        return port;
    end
    return -1;
  endfunction

  // Bits that the descriptor table lists for each known type, with the type itself
  function automatic logic [255:0] field_bits(input logic [3:0] kind);
    logic [255:0] used;
    used = '0;
    used[3:0] = '1;
    case (kind)
      4'h1: begin
        used[5:4] = '1;
        used[47:16] = '1;
      end
      4'h2: begin
        used[5:4] = '1;
        used[31:16] = '1;
        used[70:64] = '1;
        used[127:76] = '1;
      end
      4'h3: begin
        used[31:16] = '1;
        used[64] = 1'b1;
        used[127:76] = '1;
      end
      4'h5: begin
        used[6:4] = '1;
        used[63:32] = '1;
        used[127:66] = '1;
      end
      4'h6: begin
        used[5:4] = '1;
        used[51:16] = '1;
        used[70:64] = '1;
        used[127:76] = '1;
      end
      4'h7: begin
        used[5:4] = '1;
        used[51:16] = '1;
      end
      4'h8: begin
        used[4] = 1'b1;
        used[51:16] = '1;
        used[64] = 1'b1;
        used[127:76] = '1;
      end
      4'h9: begin
        used[52:16] = '1;
        used[72:60] = '1;
      end
      default: used = '1;
    endcase
    return used;
  endfunction

  function automatic bit known_type(input logic [3:0] kind);
    return kind inside {4'h1, 4'h2, 4'h3, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9};
  endfunction

  // Returns the error cause, 0 when the descriptor is dispatched
  function automatic int reference_decode(input logic [255:0] d, input int index, input bit fetch_error,
                                          output dispatch_t dispatch);
    int          port;
    logic [1:0]  gran;
    logic [3:0]  kind;
    gran = d[5:4];
    kind = d[3:0];
    dispatch.index = index;
    dispatch.record = '0;
    dispatch.target = -1;
    if (fetch_error)
      return 4;
    if (!known_type(kind))
      return 1;
    if ((d & ~field_bits(kind)) != '0)
      return 6;
    port = reference_port(d[31:24]);
    case (kind)
      4'h1: begin
        if (gran == 2'd0)
          return 2;
        dispatch.target = 0;
        dispatch.record = {gran, d[31:16], d[47:32]};
      end
      4'h7: begin
        if (gran == 2'd0)
          return 2;
        dispatch.target = 1;
        dispatch.record = {gran, d[31:16], d[51:32]};
      end
      4'h2: begin
        if ((gran == 2'd0) || ((gran == 2'd3) && (d[69:64] > 6'd52)))
          return 2;
        dispatch.target = 2;
        if (gran == 2'd3)
          dispatch.record = {2'd3, d[31:16], 1'b0, 20'd0, d[69:64], d[70], d[127:76]};
        else
          dispatch.record = {gran, d[31:16], 1'b0, 20'd0, 6'd0, d[70], 52'd0};
      end
      4'h6: begin
        if ((gran == 2'd0) || (gran == 2'd2) || ((gran == 2'd3) && (d[69:64] > 6'd52)))
          return 2;
        dispatch.target = 2;
        if (gran == 2'd3)
          dispatch.record = {2'd3, d[31:16], 1'b1, d[51:32], d[69:64], d[70], d[127:76]};
        else
          dispatch.record = {2'd1, d[31:16], 1'b1, d[51:32], 6'd0, d[70], 52'd0};
      end
      4'h3: begin
        if (port < 0)
          return 3;
        dispatch.target = 3;
        dispatch.record = {1'b0, 15'(index), d[31:16], 2'(port), d[127:76], d[64], 20'd0, 1'b0, 1'b0};
      end
      4'h8: begin
        if (port < 0)
          return 3;
        dispatch.target = 3;
        dispatch.record = {1'b0, 15'(index), d[31:16], 2'(port), d[127:76], d[64], d[51:32], 1'b1, d[4]};
      end
      4'h5: begin
        dispatch.target = 3;
        dispatch.record = {1'b1, 15'(index), d[4], d[5], d[6], d[63:32], d[127:66]};
      end
      // page group response, the last known type
      default: begin
        if (port < 0)
          return 3;
        dispatch.target = 4;
        dispatch.record = {2'(port), d[31:16], d[51:32], d[52], d[72:64], d[63:60]};
      end
    endcase
    return 0;
  endfunction

  // Expect descriptors from first up to the tail, stopping at the first error
  task automatic expect_range(input int first, input int count);
    dispatch_t dispatch;
    int        cause;
    int        index;
    int        size_mask;
    size_mask = (1 << ((cfg_iq_size < 4) ? 4 : cfg_iq_size)) - 1;
    for (int step = 0; step < count; step++) begin
      index = (first + step) & size_mask;
      cause = reference_decode(ring[index], index, ring_error[index], dispatch);
      if (cause != 0) begin
        expected_cause = cause;
        expected_error_index = index;
        return;
      end
      expected.push_back(dispatch);
    end
  endtask

  // Dispatch observer
  always @(posedge clk) begin
    dispatch_t seen;
    dispatch_t want;
    bit        taken;
    taken = 1'b1;
    seen.index = 0;
    if (ctx_inv_valid && ctx_inv_ready) begin
      seen.target = 0;
      seen.record = {ctx_inv_gran, ctx_inv_did, ctx_inv_sid};
    end else if (pasid_inv_valid && pasid_inv_ready) begin
      seen.target = 1;
      seen.record = {pasid_inv_gran, pasid_inv_did, pasid_inv_pasid};
    end else if (iotlb_req_valid && iotlb_req_ready) begin
      seen.target = 2;
      seen.record = {iotlb_req_gran, iotlb_req_did, iotlb_req_pasid_en,
                     iotlb_req_pasid_en ? iotlb_req_pasid : 20'd0,
                     iotlb_req_am, iotlb_req_ih, iotlb_req_addr};
    end else if (alloc_valid && alloc_ready) begin
      seen.target = 3;
      if (alloc_wait)
        seen.record = {1'b1, alloc_index, alloc_event, alloc_status_write, alloc_fence,
                       alloc_status_data, alloc_status_addr};
      else
        seen.record = {1'b0, alloc_index, alloc_devid, alloc_port, alloc_addr, alloc_size,
                       alloc_pasid_en ? alloc_pasid : 20'd0, alloc_pasid_en, alloc_global};
    end else if (prs_req_valid && prs_req_ready) begin
      seen.target = 4;
      seen.record = {prs_req_port, prs_req_devid, prs_req_pasid, prs_req_pasid_en, prs_req_group,
                     prs_req_code};
    end else begin
      taken = 1'b0;
    end
    if (taken && ignore_dispatch)
      taken = 1'b0;
    if (taken) begin
      if (dispatch_count == 0)
        first_dispatch_cycle = cycle;
      last_dispatch_cycle = cycle;
      dispatch_count++;
      if (expected.size() == 0) begin
        mismatches++;
        $display("FAIL unexpected dispatch to target %0d (cycle %0d)", seen.target, cycle);
      end else begin
        want = expected.pop_front();
        if ((want.target != seen.target) || (want.record != seen.record)) begin
          mismatches++;
          $display("FAIL dispatch of index %0d: target %0d record %h, expected target %0d record %h (cycle %0d)",
                   want.index, seen.target, seen.record, want.target, want.record, cycle);
        end
      end
    end
  end

  // Descriptor builders
  function automatic logic [255:0] random_bits();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[word*32 +: 32] = $urandom();
    return value;
  endfunction

  // A random descriptor of one known type that dispatches, with its reserved bits clear and
  // device buses inside the configured ranges
  function automatic logic [255:0] random_descriptor_of(input logic [3:0] kind, input bit allow_fence);
    logic [255:0] d;
    d = random_bits();
    d[3:0] = kind;
    d[31:24] = 8'($urandom_range(16'h00, 16'h5f));
    case (kind)
      4'h1, 4'h7: d[5:4] = 2'($urandom_range(1, 3));
      4'h2: begin
        d[5:4] = 2'($urandom_range(1, 3));
        d[69:64] = 6'($urandom_range(0, 52));
      end
      4'h6: begin
        d[5:4] = ($urandom_range(1) == 0) ? 2'd1 : 2'd3;
        d[69:64] = 6'($urandom_range(0, 52));
      end
      4'h5: begin
        if (!allow_fence)
          d[6] = 1'b0;
      end
      default: ;
    endcase
    return d & field_bits(kind);
  endfunction

  function automatic logic [255:0] random_good_descriptor(input bit allow_fence);
    case ($urandom_range(8))
      0: return random_descriptor_of(4'h1, allow_fence);
      1: return random_descriptor_of(4'h7, allow_fence);
      2, 3: return random_descriptor_of(4'h2, allow_fence);
      4: return random_descriptor_of(4'h6, allow_fence);
      5: return random_descriptor_of(4'h3, allow_fence);
      6: return random_descriptor_of(4'h8, allow_fence);
      7: return random_descriptor_of(4'h5, allow_fence);
      default: return random_descriptor_of(4'h9, allow_fence);
    endcase
  endfunction

  // Sequencing helpers
  task automatic step(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic configure(input logic [63:12] base, input logic [3:0] size);
    cfg_iq_base <= base;
    cfg_iq_size <= size;
    cfg_iq_tail <= 15'd0;
    cfg_iq_en <= 1'b0;
    // ports 0..2 take buses 0x00-0x1f, 0x20-0x3f, 0x30-0x5f (overlap goes to port 1); port 3 off
    cfg_rp_first <= {8'h60, 8'h30, 8'h20, 8'h00};
    cfg_rp_last <= {8'h7f, 8'h5f, 8'h3f, 8'h1f};
    cfg_rp_enable <= 4'b0111;
  endtask

  task automatic full_reset();
    rst_n <= 1'b0;
    joint_rst_n <= 1'b0;
    step(6);
    rst_n <= 1'b1;
    joint_rst_n <= 1'b1;
    step(2);
    expected.delete();
    expected_cause = 0;
    dispatch_count = 0;
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (((expected.size() != 0) || !fetch_idle) && (waited < limit)) begin
      step(1);
      waited++;
    end
    step(20);
  endtask

  // Head and status strobes last two cycles, taken in the cycle with lite_take high
  task automatic write_head(input int value);
    @(posedge clk);
    while (lite_take) @(posedge clk);
    wr_iq_head <= 1'b1;
    wr_iq_head_value <= 15'(value);
    step(2);
    wr_iq_head <= 1'b0;
  endtask

  task automatic clear_status(input logic [2:0] bits);
    @(posedge clk);
    while (lite_take) @(posedge clk);
    wr_status_clear <= bits;
    step(2);
    wr_status_clear <= 3'd0;
  endtask

  always @(posedge clk) lite_take <= !lite_take;

  always @(posedge clk) begin
    if (decode_flush)
      decode_flush_pulses++;
  end

  int macro_writes;

  always @(posedge clk) begin
    if (u_fetch.macro_write)
      macro_writes++;
  end

  // Tests
  real cycles_per_desc;
  int  count;
  int  head_before;
  int  idle_seen;
  int  stale_found;
  int  macro_writes_before;
  int  wrong_stops;
  int  waited;
  logic [255:0] fields;

  initial begin
    passed = 0;
    failed = 0;
    ignore_dispatch = 1'b0;
    decode_flush_pulses = 0;
    cycle = 0;
    rst_n = 1'b0;
    joint_rst_n = 1'b0;
    lite_take = 1'b0;
    lite_reset_core_n = 1'b1;
    wr_iq_head = 1'b0;
    wr_iq_head_value = 15'd0;
    wr_status_clear = 3'd0;
    sb_timeout = 1'b0;
    sb_timeout_devid = 16'd0;
    sb_timeout_port = 2'd0;
    sb_timeout_itag = 5'd0;
    sb_timeout_addr = 52'd0;
    sb_abort_head_valid = 1'b0;
    sb_abort_head = 15'd0;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_rdata = '0;
    m_axi_rresp = 2'd0;
    m_axi_rlast = 1'b0;
    read_latency = 30;
    rvalid_percent = 100;
    arready_percent = 100;
    ready_percent = 100;
    alloc_blocked = 1'b0;
    fence_delay = 40;
    fence_countdown = 0;
    for (int index = 0; index < 32768; index++) begin
      ring[index] = '0;
      ring_error[index] = 1'b0;
    end
    configure(52'h000AB_CDEF0, 4'd12);
    full_reset();

    // Buffered decode rate
    // Targets hold ready low while fetch fills the queue and the macro, then take one
    // descriptor a cycle while the memory streams one beat a cycle.
    for (int index = 0; index < 4096; index++)
      ring[index] = random_good_descriptor(1'b0);
    count = 2000;
    expect_range(0, count);
    ready_percent = 0;
    cfg_iq_tail <= 15'(count);
    cfg_iq_en <= 1'b1;
    step(400);
    check("four full bursts are buffered while decode is held", beats_accepted == 64);
    ready_percent = 100;
    wait_drained(20000);
    cycles_per_desc = real'(last_dispatch_cycle - first_dispatch_cycle) / real'(dispatch_count - 1);
    $display("decode_cycles_per_desc %0.4f over %0d buffered descriptors", cycles_per_desc, dispatch_count);
    check("buffered run dispatched every descriptor", (dispatch_count == count) && (expected.size() == 0));
    check("buffered decode rate at most 1.05 cycles per descriptor", cycles_per_desc <= 1.05);
    check("head follows decode", st_iq_head == 15'(count));
    check("at most four bursts in flight", max_bursts_in_flight <= 4);

    // Streaming decode rate from an empty buffer, one beat a cycle
    dispatch_count = 0;
    expect_range(count, 1000);
    cfg_iq_tail <= 15'(count + 1000);
    wait_drained(20000);
    cycles_per_desc = real'(last_dispatch_cycle - first_dispatch_cycle) / real'(dispatch_count - 1);
    $display("streaming decode: %0.4f cycles per descriptor over %0d descriptors", cycles_per_desc, dispatch_count);
    check("streaming decode rate at most 1.05 cycles per descriptor", cycles_per_desc <= 1.05);

    // Short bursts: the tail moves one descriptor at a time, so only the burst limit holds
    // the reads in flight to four
    dispatch_count = 0;
    max_bursts_in_flight = 0;
    read_latency = 80;
    expect_range(count + 1000, 60);
    for (int added = 1; added <= 60; added++) begin
      cfg_iq_tail <= 15'(count + 1000 + added);
      step(3);
    end
    wait_drained(5000);
    check("single-descriptor bursts dispatched in order", (expected.size() == 0) && (dispatch_count == 60));
    check("no more than four single-beat bursts in flight", max_bursts_in_flight == 4);
    read_latency = 30;

    // Random back-pressure on every side, fences, ring wrap at 64 descriptors
    configure(52'h00000_12345, 4'd6);
    full_reset();
    for (int index = 0; index < 64; index++)
      ring[index] = random_good_descriptor(1'b1);
    ready_percent = 60;
    rvalid_percent = 70;
    arready_percent = 50;
    read_latency = 7;
    fence_delay = 12;
    write_head(50);
    step(4);
    expect_range(50, 63);
    cfg_iq_tail <= 15'd49;
    cfg_iq_en <= 1'b1;
    wait_drained(20000);
    check("random run over the ring end dispatched in order", (expected.size() == 0) && (mismatches == 0));
    check("head wrapped to the tail", st_iq_head == 15'd49);
    check("no error in a good ring", st_status == 3'd0);
    ready_percent = 100;
    rvalid_percent = 100;
    arready_percent = 100;

    // Fence holds decode until the fenced wait retires
    configure(52'h00000_20000, 4'd8);
    full_reset();
    for (int index = 0; index < 8; index++)
      ring[index] = random_good_descriptor(1'b0);
    ring[2] = '0;
    ring[2][3:0] = 4'h5;
    ring[2][6] = 1'b1;
    fence_delay = 300;
    expect_range(0, 8);
    cfg_iq_tail <= 15'd8;
    cfg_iq_en <= 1'b1;
    step(150);
    check("decode stops after a fenced wait", (dispatch_count == 3) && (st_iq_head == 15'd3));
    step(250);
    check("decode resumes when the fence retires", (dispatch_count == 8) && (expected.size() == 0));
    fence_delay = 12;

    // Unknown type stops decode with IQE, then a head write past it and a clear restart
    configure(52'h00000_30000, 4'd8);
    full_reset();
    for (int index = 0; index < 40; index++)
      ring[index] = random_good_descriptor(1'b0);
    ring[20][3:0] = 4'hB;
    expect_range(0, 40);
    cfg_iq_tail <= 15'd40;
    cfg_iq_en <= 1'b1;
    wait_drained(5000);
    check("unknown type: dispatches before it only", (expected.size() == 0) && (dispatch_count == 20));
    check("unknown type: IQE set", st_status == 3'b001);
    check("unknown type: IQ_ERR index and cause", st_iq_err == {3'd1, 1'b0, 15'd20});
    check("unknown type: head at the descriptor", st_iq_head == 15'd20);
    check("unknown type: queue reports stopped", st_iq_stopped);
    write_head(21);
    step(4);
    check("head write accepted while stopped", st_iq_head == 15'd21);
    expect_range(21, 19);
    clear_status(3'b001);
    wait_drained(5000);
    check("restart after clearing IQE", (expected.size() == 0) && (st_iq_head == 15'd40) && (st_status == 3'd0));

    // Malformed granularity, address mask and unroutable device
    configure(52'h00000_40000, 4'd8);
    full_reset();
    for (int index = 0; index < 30; index++)
      ring[index] = random_good_descriptor(1'b0);
    ring[5] = random_descriptor_of(4'h6, 1'b0);
    ring[5][5:4] = 2'd2;
    ring[12] = random_descriptor_of(4'h2, 1'b0);
    ring[12][5:4] = 2'd3;
    ring[12][69:64] = 6'd53;
    ring[18] = random_descriptor_of(4'h3, 1'b0);
    ring[18][31:24] = 8'h70;
    expect_range(0, 30);
    cfg_iq_tail <= 15'd30;
    cfg_iq_en <= 1'b1;
    wait_drained(5000);
    check("malformed PASID-IOTLB granularity: IQ_ERR", st_iq_err == {3'd2, 1'b0, 15'd5});
    ring[5] = random_good_descriptor(1'b0);
    expect_range(5, 25);
    clear_status(3'b001);
    wait_drained(5000);
    check("address mask above 52 is malformed", (st_iq_err == {3'd2, 1'b0, 15'd12}) && (st_iq_head == 15'd12));
    ring[12] = random_good_descriptor(1'b0);
    expect_range(12, 18);
    clear_status(3'b001);
    wait_drained(5000);
    check("device on no root port: IQ_ERR cause 3", (st_iq_err == {3'd3, 1'b0, 15'd18}) && (st_status == 3'b001));
    cfg_rp_enable <= 4'b1111;
    step(1);
    expect_range(18, 12);
    clear_status(3'b001);
    wait_drained(5000);
    check("port 3 enabled: the device routes and the queue drains", (expected.size() == 0) && (st_iq_head == 15'd30));

    // Fetch error
    configure(52'h00000_50000, 4'd8);
    full_reset();
    for (int index = 0; index < 40; index++)
      ring[index] = random_good_descriptor(1'b0);
    ring_error[33] = 1'b1;
    expect_range(0, 40);
    cfg_iq_tail <= 15'd40;
    cfg_iq_en <= 1'b1;
    wait_drained(5000);
    check("fetch error: IFE and IQ_ERR cause 4", (st_status == 3'b100) && (st_iq_err == {3'd4, 1'b0, 15'd33}));
    check("fetch error: descriptors before it dispatched", (expected.size() == 0) && (dispatch_count == 33));
    ring_error[33] = 1'b0;
    expect_range(33, 7);
    clear_status(3'b100);
    wait_drained(5000);
    check("refetch after clearing IFE", (expected.size() == 0) && (st_iq_head == 15'd40));

    // Reserved bits stop decode with IQE and cause 6, with nothing of the descriptor sent. Bit
    // 140 is read back from the macro while the targets hold decode, and bits 40 and 200 go
    // straight into the queue after a restart.
    configure(52'h00000_58000, 4'd8);
    full_reset();
    for (int index = 0; index < 160; index++)
      ring[index] = random_good_descriptor(1'b0);
    ring[30] = random_descriptor_of(4'h3, 1'b0);
    ring[30][140] = 1'b1;
    expect_range(0, 160);
    ready_percent = 0;
    cfg_iq_tail <= 15'd160;
    cfg_iq_en <= 1'b1;
    step(400);
    check("reserved bit 140: descriptor 30 waits in the macro", u_fetch.macro_count >= 7'd50);
    ready_percent = 100;
    wait_drained(5000);
    check("reserved bit 140 from the macro: IQE and cause 6 at 30",
          (st_status == 3'b001) && (st_iq_err == {3'd6, 1'b0, 15'd30}) && (st_iq_head == 15'd30));
    check("reserved bit 140: only the descriptors before it dispatched", (expected.size() == 0) && (dispatch_count == 30));

    macro_writes_before = macro_writes;
    ring[30] = random_good_descriptor(1'b0);
    ring[33] = random_descriptor_of(4'h2, 1'b0);
    ring[33][40] = 1'b1;
    dispatch_count = 0;
    expect_range(30, 130);
    clear_status(3'b001);
    wait_drained(5000);
    check("reserved bit 40 straight into the queue: cause 6 at 33",
          (st_status == 3'b001) && (st_iq_err == {3'd6, 1'b0, 15'd33}) && (st_iq_head == 15'd33) && (dispatch_count == 3));
    ring[33] = random_good_descriptor(1'b0);
    ring[40] = random_descriptor_of(4'h9, 1'b0);
    ring[40][200] = 1'b1;
    expect_range(33, 127);
    clear_status(3'b001);
    wait_drained(5000);
    check("reserved bit 200 straight into the queue: cause 6 at 40",
          (st_status == 3'b001) && (st_iq_err == {3'd6, 1'b0, 15'd40}) && (st_iq_head == 15'd40) && (dispatch_count == 10));
    check("bits 40 and 200 did not pass through the macro", macro_writes == macro_writes_before);

    // A fetch error and then a fenced wait with bit 64 set, each read back from the macro. The
    // wait takes no wait slot and sets no fence.
    ring[40] = random_good_descriptor(1'b0);
    ring_error[90] = 1'b1;
    ring[115] = '0;
    ring[115][3:0] = 4'h5;
    ring[115][6] = 1'b1;
    ring[115][64] = 1'b1;
    dispatch_count = 0;
    expect_range(40, 120);
    ready_percent = 0;
    clear_status(3'b001);
    step(400);
    check("fetch error 90 waits in the macro", u_fetch.macro_count >= 7'd50);
    ready_percent = 100;
    wait_drained(5000);
    check("fetch error from the macro: IFE and cause 4 at 90",
          (st_status == 3'b100) && (st_iq_err == {3'd4, 1'b0, 15'd90}) && (st_iq_head == 15'd90) && (dispatch_count == 50));
    ring_error[90] = 1'b0;
    dispatch_count = 0;
    expect_range(90, 70);
    ready_percent = 0;
    clear_status(3'b100);
    step(400);
    check("fenced wait 115 waits in the macro", u_fetch.macro_count >= 7'd50);
    ready_percent = 100;
    wait_drained(5000);
    check("fenced wait with bit 64 from the macro: cause 6 at 115, no fence held",
          (st_status == 3'b001) && (st_iq_err == {3'd6, 1'b0, 15'd115}) && (st_iq_head == 15'd115) && !u_decode.fence_hold);
    check("fenced wait with bit 64: only the descriptors before it dispatched", (expected.size() == 0) && (dispatch_count == 25));

    // Precedence: a reserved bit comes after a fetch error and before malformed and no root port
    ring[115] = random_good_descriptor(1'b0);
    ring[120] = random_descriptor_of(4'h1, 1'b0);
    ring[120][5:4] = 2'd0;
    ring[120][255] = 1'b1;
    expect_range(115, 45);
    clear_status(3'b001);
    wait_drained(5000);
    check("granularity 0 and bit 255: cause 6, not 2", (st_status == 3'b001) && (st_iq_err == {3'd6, 1'b0, 15'd120}));
    ring[120] = random_good_descriptor(1'b0);
    ring[125] = random_descriptor_of(4'h8, 1'b0);
    ring[125][31:24] = 8'h70;
    ring[125][10] = 1'b1;
    expect_range(120, 40);
    clear_status(3'b001);
    wait_drained(5000);
    check("no root port and bit 10: cause 6, not 3", (st_status == 3'b001) && (st_iq_err == {3'd6, 1'b0, 15'd125}));
    ring[125] = random_good_descriptor(1'b0);
    ring[130] = random_descriptor_of(4'h7, 1'b0);
    ring[130][60] = 1'b1;
    ring_error[130] = 1'b1;
    expect_range(125, 35);
    clear_status(3'b001);
    wait_drained(5000);
    check("fetch error and bit 60: IFE and cause 4", (st_status == 3'b100) && (st_iq_err == {3'd4, 1'b0, 15'd130}));
    ring_error[130] = 1'b0;
    expect_range(130, 30);
    clear_status(3'b100);
    wait_drained(5000);
    check("read again without the error: IQE and cause 6", (st_status == 3'b001) && (st_iq_err == {3'd6, 1'b0, 15'd130}));
    ring[130] = random_good_descriptor(1'b0);
    expect_range(130, 30);
    clear_status(3'b001);
    wait_drained(5000);
    check("corrected ring drains", (expected.size() == 0) && (st_status == 3'd0) && (st_iq_head == 15'd160) && (mismatches == 0));

    // Every reserved bit of every known type, one descriptor each. Decode stops at each one,
    // and a head write moves past it.
    configure(52'h00000_5C000, 4'd12);
    full_reset();
    count = 0;
    for (int kind = 1; kind < 10; kind++) begin
      if (known_type(4'(kind))) begin
        fields = field_bits(4'(kind));
        for (int position = 0; position < 256; position++) begin
          if (!fields[position]) begin
            ring[count] = random_descriptor_of(4'(kind), 1'b0);
            ring[count][position] = 1'b1;
            count++;
          end
        end
      end
    end
    $display("reserved-bit sweep over %0d descriptors", count);
    wrong_stops = 0;
    cfg_iq_tail <= 15'(count);
    cfg_iq_en <= 1'b1;
    for (int index = 0; index < count; index++) begin
      waited = 0;
      while ((st_status == 3'd0) && (waited < 2000)) begin
        step(1);
        waited++;
      end
      if ((st_status != 3'b001) || (st_iq_err != {3'd6, 1'b0, 15'(index)}) || (st_iq_head != 15'(index))) begin
        wrong_stops++;
        if (wrong_stops <= 5)
          $display("FAIL sweep: descriptor %0d (type %h) gave status %b IQ_ERR %h head %0d",
                   index, ring[index][3:0], st_status, st_iq_err, st_iq_head);
      end
      write_head(index + 1);
      clear_status(3'b001);
      step(3);
    end
    wait_drained(5000);
    check("every reserved bit of every type stops decode with cause 6", wrong_stops == 0);
    check("no descriptor of the sweep dispatched", (dispatch_count == 0) && (mismatches == 0));

    // Every field bit set: no field is reserved. Types 0x2 and 0x6 come twice, at page
    // granularity with an address mask of 52 and at granularity 1 with the mask all ones.
    configure(52'h00000_5E000, 4'd8);
    full_reset();
    cfg_rp_last[31:24] <= 8'hff;
    cfg_rp_enable <= 4'b1111;
    count = 0;
    for (int kind = 1; kind < 10; kind++) begin
      if (known_type(4'(kind))) begin
        ring[count] = field_bits(4'(kind));
        ring[count][3:0] = 4'(kind);
        if ((kind == 2) || (kind == 6)) begin
          ring[count][69:64] = 6'd52;
          count++;
          ring[count] = field_bits(4'(kind));
          ring[count][3:0] = 4'(kind);
          ring[count][5:4] = 2'd1;
        end
        count++;
      end
    end
    step(1);
    expect_range(0, count);
    cfg_iq_tail <= 15'(count);
    cfg_iq_en <= 1'b1;
    wait_drained(5000);
    check("descriptors with every field bit set dispatch",
          (expected.size() == 0) && (dispatch_count == count) && (st_status == 3'd0) && (mismatches == 0));

    // Head write with reads in flight: owed beats are sunk
    configure(52'h00000_60000, 4'd10);
    full_reset();
    for (int index = 0; index < 1024; index++)
      ring[index] = random_good_descriptor(1'b0);
    read_latency = 60;
    ready_percent = 0;
    cfg_iq_tail <= 15'd600;
    cfg_iq_en <= 1'b1;
    step(40);
    cfg_iq_en <= 1'b0;
    step(2);
    check("reads in flight before the head write", !fetch_idle);
    write_head(700);
    ready_percent = 100;
    expect_range(700, 100);
    cfg_iq_tail <= 15'd800;
    cfg_iq_en <= 1'b1;
    wait_drained(5000);
    check("after a head write only the new head's descriptors dispatch",
          (expected.size() == 0) && (mismatches == 0) && (st_iq_head == 15'd800));
    read_latency = 30;

    // Timeout with an aborted wait in the scoreboard: head moves back, fetch restarts there
    configure(52'h00000_70000, 4'd10);
    full_reset();
    for (int index = 0; index < 1024; index++)
      ring[index] = random_good_descriptor(1'b0);
    expect_range(0, 100);
    cfg_iq_tail <= 15'd100;
    cfg_iq_en <= 1'b1;
    while (dispatch_count < 60) step(1);
    ignore_dispatch = 1'b1;
    decode_flush_pulses = 0;
    sb_timeout <= 1'b1;
    sb_timeout_devid <= 16'h1234;
    sb_timeout_port <= 2'd2;
    sb_timeout_itag <= 5'd17;
    sb_timeout_addr <= 52'hABCDE_12345678;
    sb_abort_head_valid <= 1'b1;
    sb_abort_head <= 15'd41;
    step(1);
    sb_timeout <= 1'b0;
    sb_abort_head_valid <= 1'b0;
    step(100);
    check("one decode_flush pulse follows a timeout", decode_flush_pulses == 1);
    check("timeout: ITE set and queue stopped", (st_status == 3'b010) && st_iq_stopped);
    check("timeout: head at the aborted wait", st_iq_head == 15'd41);
    check("timeout: IQ_ERR cause 5", st_iq_err == {3'd5, 1'b0, 15'd41});
    check("timeout: TO_INFO and TO_ADDR", (st_to_info == {5'd17, 2'd2, 16'h1234}) && (st_to_addr == 52'hABCDE_12345678));
    // A second timeout moves the head but keeps the first IQ_ERR and TO_INFO
    sb_timeout <= 1'b1;
    sb_timeout_devid <= 16'h5555;
    sb_timeout_itag <= 5'd3;
    sb_abort_head_valid <= 1'b1;
    sb_abort_head <= 15'd7;
    step(1);
    sb_timeout <= 1'b0;
    sb_abort_head_valid <= 1'b0;
    step(5);
    check("second timeout: head moves to the older wait", (st_iq_head == 15'd7) && (st_status == 3'b010));
    check("second timeout: first IQ_ERR and TO_INFO kept",
          (st_iq_err == {3'd5, 1'b0, 15'd41}) && (st_to_info == {5'd17, 2'd2, 16'h1234}));

    dispatch_count = 0;
    expected.delete();
    ignore_dispatch = 1'b0;
    expect_range(7, 93);
    clear_status(3'b010);
    wait_drained(5000);
    check("restart from the aborted wait after clearing ITE", (expected.size() == 0) && (st_iq_head == 15'd100));


    // A timeout drops a fenced wait still held for the scoreboard, clears the fence hold and
    // moves the head to that wait
    configure(52'h00000_78000, 4'd8);
    full_reset();
    for (int index = 0; index < 40; index++)
      ring[index] = random_good_descriptor(1'b0);
    for (int index = 0; index < 10; index++) begin
      ring[index] = random_descriptor_of(4'h1, 1'b0);
      ring[index][5:4] = 2'd2;
    end
    ring[10] = '0;
    ring[10][3:0] = 4'h5;
    ring[10][6] = 1'b1;
    alloc_blocked = 1'b1;
    expect_range(0, 11);
    cfg_iq_tail <= 15'd40;
    cfg_iq_en <= 1'b1;
    step(200);
    check("fenced wait held for the scoreboard", alloc_valid && alloc_wait && (alloc_index == 15'd10) && (dispatch_count == 10));
    expected.delete();
    sb_timeout <= 1'b1;
    step(1);
    sb_timeout <= 1'b0;
    step(3);
    alloc_blocked = 1'b0;
    step(50);
    check("held wait dropped at the timeout", (dispatch_count == 10) && (mismatches == 0));
    check("head at the dropped wait", (st_iq_head == 15'd10) && (st_iq_err == {3'd5, 1'b0, 15'd10}));
    expect_range(10, 30);
    clear_status(3'b010);
    wait_drained(5000);
    check("restart runs the wait again and passes its fence", (expected.size() == 0) && (st_iq_head == 15'd40));

    // Disabling the queue reports it stopped once the fetched descriptors are used up
    check("running queue not reported stopped", !st_iq_stopped);
    cfg_iq_en <= 1'b0;
    step(10);
    check("disabled and drained queue reported stopped", st_iq_stopped && (st_status == 3'd0));

    // A fenced wait that the scoreboard has taken holds decode, and a timeout during a
    // register-domain reset still releases the hold, though the reset keeps ITE clear. No
    // fence pulse comes for the aborted wait.
    configure(52'h00000_7A000, 4'd8);
    full_reset();
    for (int index = 0; index < 40; index++)
      ring[index] = random_good_descriptor(1'b0);
    ring[4] = '0;
    ring[4][3:0] = 4'h5;
    ring[4][6] = 1'b1;
    fence_delay = 100000;
    expect_range(0, 5);
    cfg_iq_tail <= 15'd40;
    cfg_iq_en <= 1'b1;
    step(200);
    check("fenced wait taken and decode held", u_decode.fence_hold && (dispatch_count == 5) && (expected.size() == 0));
    lite_reset_core_n <= 1'b0;
    cfg_iq_en <= 1'b0;
    cfg_iq_tail <= 15'd0;
    step(5);
    sb_timeout <= 1'b1;
    step(1);
    sb_timeout <= 1'b0;
    fence_countdown = 0;
    step(5);
    check("timeout during a register reset releases the fence hold", !u_decode.fence_hold && (st_status == 3'd0));
    step(20);
    lite_reset_core_n <= 1'b1;
    fence_delay = 12;
    dispatch_count = 0;
    expect_range(0, 40);
    cfg_iq_tail <= 15'd40;
    cfg_iq_en <= 1'b1;
    wait_drained(5000);
    check("after the register reset the queue runs through the fenced wait again",
          (expected.size() == 0) && (dispatch_count == 40) && (st_iq_head == 15'd40));

    // Register-domain reset seen in the core domain: the queue's registers clear, fetched
    // descriptors are dropped and owed beats sunk, and dispatched work still goes out
    configure(52'h00000_7C000, 4'd10);
    full_reset();
    for (int index = 0; index < 1024; index++)
      ring[index] = random_good_descriptor(1'b0);
    ring[30][3:0] = 4'hC;
    read_latency = 40;
    expect_range(0, 30);
    cfg_iq_tail <= 15'd600;
    cfg_iq_en <= 1'b1;
    wait_drained(3000);
    check("register reset: stopped with IQE at 30 before the reset", (st_status == 3'b001) && (st_iq_head == 15'd30));
    ring[30] = random_good_descriptor(1'b0);
    dispatch_count = 0;
    expect_range(30, 400);
    clear_status(3'b001);
    while (dispatch_count < 5) step(1);
    ready_percent = 0;
    step(10);
    check("register reset: a descriptor held in decode and one in dispatch", u_decode.d1_valid && (u_decode.out_valid != 5'd0));
    head_before = dispatch_count;
    lite_reset_core_n <= 1'b0;
    cfg_iq_en <= 1'b0;
    cfg_iq_tail <= 15'd0;
    step(5);
    ready_percent = 100;
    check("register reset: head, status and IQ_ERR cleared", (st_iq_head == 15'd0) && (st_status == 3'd0) && (st_iq_err == 19'd0));
    step(200);
    lite_reset_core_n <= 1'b1;
    check("register reset: owed beats sunk", fetch_idle);
    step(50);
    check("register reset: only the dispatched descriptor went out", dispatch_count == head_before + 1);
    expected.delete();
    ignore_dispatch = 1'b0;
    dispatch_count = 0;
    expect_range(0, 100);
    cfg_iq_tail <= 15'd100;
    cfg_iq_en <= 1'b1;
    wait_drained(5000);
    check("after a register reset the queue runs again from index 0", (expected.size() == 0) && (dispatch_count == 100) && (st_iq_head == 15'd100));
    read_latency = 30;

    // Engine reset in mid-burst: the channel finishes, sinks owed beats, then reports idle
    configure(52'h00000_80000, 4'd10);
    full_reset();
    for (int index = 0; index < 1024; index++)
      ring[index] = random_good_descriptor(1'b0);
    read_latency = 80;
    arready_percent = 30;
    cfg_iq_tail <= 15'd500;
    cfg_iq_en <= 1'b1;
    expect_range(0, 500);
    step(30);
    rst_n <= 1'b0;
    step(2);
    check("reads outstanding when the engine reset starts", !fetch_idle);
    idle_seen = 0;
    count = 0;
    while (!fetch_idle && (count < 2000)) begin
      step(1);
      count++;
    end
    check("channel drains owed beats during the engine reset", fetch_idle && (bursts.size() == 0));
    check("decode output quiet during the engine reset", !alloc_valid && !ctx_inv_valid && !iotlb_req_valid);
    expected.delete();
    dispatch_count = 0;
    read_latency = 10;
    arready_percent = 100;
    step(5);
    rst_n <= 1'b1;
    expect_range(0, 500);
    wait_drained(10000);
    $display("after engine reset: %0d dispatched, %0d still expected", dispatch_count, expected.size());
    check("after the engine reset decode starts cleanly from index 0",
          (expected.size() == 0) && (dispatch_count == 500) && (mismatches == 0));

    // Summary
    check("AXI read protocol held", protocol_errors == 0);
    check("every dispatch matched the reference decoder", mismatches == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
