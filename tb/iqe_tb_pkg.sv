// Shared state of the buxton_iqe testbench: commands, expectations and bookkeeping
package iqe_tb_pkg;

  // Commands of the case files, as model/iqe_ref.py writes them
  localparam int FORMAT_VERSION = 6;

  localparam byte OP_END          = 8'h00;
  localparam byte OP_WAIT         = 8'h01;
  localparam byte OP_QUIET        = 8'h02;
  localparam byte OP_COUNT        = 8'h03;
  localparam byte OP_MARK         = 8'h04;
  localparam byte OP_CFG          = 8'h05;
  localparam byte OP_HEADER       = 8'h06;
  localparam byte OP_IF_SB        = 8'h07;
  localparam byte OP_PREDICT      = 8'h08;
  localparam byte OP_TIMESTAMP    = 8'h09;
  localparam byte OP_RW           = 8'h10;
  localparam byte OP_RR           = 8'h11;
  localparam byte OP_RPOLL        = 8'h12;
  localparam byte OP_RW_ASYNC     = 8'h13;
  localparam byte OP_LITE_SYNC    = 8'h14;
  localparam byte OP_PROBE_WRITE  = 8'h15;
  localparam byte OP_MEMW         = 8'h20;
  localparam byte OP_AXI_CFG      = 8'h22;
  localparam byte OP_AXI_ERR      = 8'h23;
  localparam byte OP_EXP_ATS      = 8'h30;
  localparam byte OP_EXP_IOTLB    = 8'h31;
  localparam byte OP_EXP_PRS      = 8'h32;
  localparam byte OP_EXP_STATUS   = 8'h33;
  localparam byte OP_EXP_PRQREC   = 8'h34;
  localparam byte OP_EXP_FLTREC   = 8'h35;
  localparam byte OP_RING_CFG     = 8'h36;
  localparam byte OP_EV_CFG       = 8'h37;
  localparam byte OP_EV_COUNT     = 8'h38;
  localparam byte OP_EV_ZERO      = 8'h39;
  localparam byte OP_EXP_EXCLUDE  = 8'h3A;
  localparam byte OP_CPL          = 8'h40;
  localparam byte OP_CPL_SEQS     = 8'h41;
  localparam byte OP_RP_CFG       = 8'h42;
  localparam byte OP_RP_SILENT    = 8'h43;
  localparam byte OP_PRQ          = 8'h44;
  localparam byte OP_PRS_CFG      = 8'h45;
  localparam byte OP_FLT          = 8'h46;
  localparam byte OP_SLICE_CFG    = 8'h47;
  localparam byte OP_CPL_DUP      = 8'h48;
  localparam byte OP_CPL_SAVE     = 8'h49;
  localparam byte OP_CPL_SAVED    = 8'h4A;
  localparam byte OP_CPL_BULK     = 8'h4B;
  localparam byte OP_PRQ_BULK     = 8'h4C;
  localparam byte OP_FLT_BULK     = 8'h4D;
  localparam byte OP_LK           = 8'h50;
  localparam byte OP_LK_READY_FALLS = 8'h51;
  localparam byte OP_RESET        = 8'h60;
  localparam byte OP_RESET_ASSERT = 8'h61;
  localparam byte OP_RESET_RELEASE = 8'h62;
  localparam byte OP_TEST_MODE    = 8'h63;
  localparam byte OP_MEASURE      = 8'h70;

  // Expectation flags
  localparam int XF_MAY_DROP = 1 << 0;
  localparam int XF_FENCE    = 1 << 1;
  localparam int XF_GHOST    = 1 << 2;
  localparam int XF_EVENT    = 1 << 3;
  localparam int XF_LK_IDLE  = 1 << 4;

  // Counters for COUNT
  localparam int CNT_ATS    = 0;
  localparam int CNT_IOTLB  = 1;
  localparam int CNT_STATUS = 2;
  localparam int CNT_PRQREC = 3;
  localparam int CNT_FLTREC = 4;
  localparam int CNT_EVENT  = 5;
  localparam int CNT_PRS    = 6;
  localparam int CNT_ACK    = 7;
  localparam int COUNTERS   = 8;

  // Margins in core cycles around the reset inputs
  localparam int RESET_ACTS = 4;
  localparam int RESET_LEAVES = 4;
  localparam int ENGINE_LEAVES = 5;
  localparam int LITE_RESET_ACTS = 3;

  // Completion timing: an entry is freed after the edge that registers the
  // completion, and a new entry reaches the port at least two edges after allocation
  localparam int CPL_TO_STATUS = 2;
  localparam int CPL_TO_REUSE = 3;

  // Run state
  longint unsigned cycle = 0;
  int unsigned errors = 0;
  bit keep_going = 0;
  bit trace = 0;
  bit armed = 0;
  bit lite_armed = 0;
  int sb_entries = 128;
  int ats_timeout = 16;
  string test_name;

  // Reset state as driven by the bench, in core cycles and in clk_lite edges
  bit core_in_reset = 0;
  bit lite_in_reset = 0;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = 0;
  longint joint_fall_cycle = 0;
  longint joint_rise_cycle = 0;
  longint lite_edges = 0;
  longint lite_fall_edge = 0;
  longint lite_rise_edge = 0;
  longint quarantine_end = 0;
  int joint_reset_count = 0;
  bit test_mode_on = 0;

  // Pseudo-random numbers of the bench's own, so that every simulator draws the same
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  function automatic void seed_rng(int unsigned seed);
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic int unsigned rnd();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'((rng_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic bit chance(int probability_256);
    return (rnd() & 255) < probability_256;
  endfunction

  function automatic int between(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (!keep_going) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void trace_note(string message);
    if (trace)
      $display("[%0d] %s", cycle, message);
  endfunction

  // Reset windows, in which the contract fixes the outputs
  // Their margins are the synchronizers' latencies, which test mode bypasses, so they are not
  // applied there.
  function automatic bit core_quiet_window();
    if (!armed || test_mode_on)
      return 0;
    if (core_in_reset)
      return cycle >= core_fall_cycle + RESET_ACTS;
    return core_rise_cycle > 0 && cycle <= core_rise_cycle + RESET_LEAVES;
  endfunction

  function automatic bit joint_quiet_window();
    if (!armed || test_mode_on)
      return 0;
    if (core_in_reset && lite_in_reset)
      return cycle >= joint_fall_cycle + RESET_ACTS;
    return joint_rise_cycle > 0 && cycle <= joint_rise_cycle + RESET_LEAVES;
  endfunction

  // From a joint reset's assertion until its release has reached the logic
  function automatic bit joint_active();
    if (core_in_reset && lite_in_reset)
      return 1;
    return joint_rise_cycle > 0 && cycle <= joint_rise_cycle + RESET_LEAVES;
  endfunction

  function automatic bit lite_quiet_window();
    if (!lite_armed || test_mode_on)
      return 0;
    if (lite_in_reset)
      return lite_edges >= lite_fall_edge + LITE_RESET_ACTS;
    return lite_rise_edge > 0 && lite_edges <= lite_rise_edge + RESET_LEAVES;
  endfunction

  // Counters and measurements
  longint counters[COUNTERS] = '{default: 0};
  longint snapshot[COUNTERS] = '{default: 0};
  longint ats_times[$];
  longint iotlb_times[$];
  int lookup_latency_max = 0;
  int lookups_checked = 0;

  // Device-TLB requests, by sequence number in decode order
  typedef struct {
    int           port;
    logic [15:0]  devid;
    logic [4:0]   itag;
    bit           itag_any;
    bit           size;
    bit           pasid_en;
    bit           global_bit;
    bit           silent;
    bit           auto_answer;
    logic [51:0]  addr;
    logic [19:0]  pasid;
    int           desc_index;
    bit           may_drop;
    bit           fence;
    int           fence_devtlb;
    int           fence_iotlb;
    bit           ghost;
    longint       push_cycle;
    bit           presented;
    longint       present_cycle;
    bit           accepted;
    longint       accept_cycle;
    bit           completed;
    longint       cpl_cycle;
    logic [15:0]  cpl_cid;
    logic [31:0]  cpl_itags;
    int           cpl_port;
    bit           excluded;
    bit           stale;
    longint       due;
  } request_t;

  request_t requests[int];

  // Allocation from an empty scoreboard, worked out by the bench because it
  // knows SB_ENTRIES: every ITag is exact until the first allocation that waits
  bit predicting = 0;
  bit predicted_used[int];
  bit predicted_held[logic [15:0]][int];
  int request_next = 0;
  int ats_queue[4][$];
  bit ats_truncated[4] = '{default: 0};

  // Prefix of the device-TLB sequence that has completed, with the latest completion in it
  int devtlb_done_upto = 0;
  longint devtlb_done_time[$];

  function automatic bit request_done(int seq);
    if (!requests.exists(seq))
      return 0;
    return requests[seq].completed || requests[seq].excluded || requests[seq].stale;
  endfunction

  function automatic void advance_devtlb_prefix();
    while (devtlb_done_upto < request_next && request_done(devtlb_done_upto)) begin
      longint last;
      last = devtlb_done_time.size() > 0 ? devtlb_done_time[$] : 0;
      if (requests[devtlb_done_upto].completed && !requests[devtlb_done_upto].excluded
          && !requests[devtlb_done_upto].stale && requests[devtlb_done_upto].cpl_cycle > last)
        last = requests[devtlb_done_upto].cpl_cycle;
      devtlb_done_time.push_back(last);
      devtlb_done_upto++;
    end
  endfunction

  // True when every request numbered below count had completed by cycle when
  function automatic bit devtlb_complete_by(int count, longint when);
    advance_devtlb_prefix();
    if (count <= 0)
      return 1;
    if (devtlb_done_upto < count)
      return 0;
    return devtlb_done_time[count - 1] <= when;
  endfunction

  function automatic string devtlb_first_open(int count);
    for (int seq = 0; seq < count; seq++)
      if (!request_done(seq))
        return $sformatf("request %0d (device %04x, ITag %0d)", seq, requests[seq].devid, requests[seq].itag);
    return "none";
  endfunction

  // IOTLB invalidations, by sequence number in decode order
  typedef struct {
    logic [1:0]   gran;
    logic [15:0]  did;
    bit           pasid_en;
    logic [19:0]  pasid;
    logic [5:0]   am;
    bit           ih;
    logic [51:0]  addr;
    bit           check_did;
    bit           check_pasid;
    bit           check_ih;
    int           desc_index;
    bit           may_drop;
    bit           fence;
    int           fence_devtlb;
    int           fence_iotlb;
    logic [7:0]   accepted_mask;
    logic [7:0]   acked_mask;
    bit           stale;
    longint       full_ack_cycle;
  } iotlb_t;

  iotlb_t iotlbs[int];
  int iotlb_next = 0;
  int iotlb_queue[$];
  bit iotlb_truncated = 0;
  int iotlb_acked_upto = 0;
  longint iotlb_ack_time[$];

  function automatic void advance_iotlb_prefix();
    while (iotlb_acked_upto < iotlb_next
           && (iotlbs[iotlb_acked_upto].stale || iotlbs[iotlb_acked_upto].acked_mask == 8'hFF)) begin
      longint last;
      last = iotlb_ack_time.size() > 0 ? iotlb_ack_time[$] : 0;
      if (!iotlbs[iotlb_acked_upto].stale && iotlbs[iotlb_acked_upto].full_ack_cycle > last)
        last = iotlbs[iotlb_acked_upto].full_ack_cycle;
      iotlb_ack_time.push_back(last);
      iotlb_acked_upto++;
    end
  endfunction

  function automatic bit iotlb_acked_by(int count, longint when);
    advance_iotlb_prefix();
    if (count <= 0)
      return 1;
    if (iotlb_acked_upto < count)
      return 0;
    return iotlb_ack_time[count - 1] <= when;
  endfunction

  // Page group responses, by port, from descriptors and automatic ones apart
  typedef struct {
    logic [15:0]  devid;
    logic [3:0]   code;
    bit           pasid_en;
    logic [19:0]  pasid;
    logic [8:0]   group;
    bit           automatic_response;
    bit           may_drop;
    bit           fence;
    int           fence_devtlb;
    int           fence_iotlb;
  } prs_t;

  prs_t prs_queue[4][$];
  prs_t prs_auto_queue[4][$];
  bit prs_truncated[4] = '{default: 0};

  // Status writes in retirement order
  typedef struct {
    logic [63:0]  addr;
    logic [31:0]  data;
    int           devtlb_before;
    int           iotlb_before;
    bit           fence;
    bit           event_flag;
    bit           lk_idle;
    bit           may_drop;
  } status_t;

  status_t status_queue[$];
  bit status_truncated = 0;

  // Records, by source port or slice
  typedef struct {
    logic [255:0] record;
    bit           may_drop;
  } record_t;

  record_t prq_queue[4][$];
  record_t flt_queue[8][$];
  bit prq_truncated[4] = '{default: 0};
  bit flt_truncated[8] = '{default: 0};

  // Rings: 0 page requests, 1 faults, 2 invalidation queue
  logic [63:0] ring_base[3] = '{default: 0};
  int ring_log2[3] = '{default: 4};
  int ring_next[3] = '{default: 0};
  int iq_tail = 0;

  // Events
  logic [63:0] ev_addr[3] = '{default: 0};
  logic [31:0] ev_data[3] = '{default: 0};
  int ev_messages[3] = '{default: 0};

  // Root-port models
  int rp_ready_probability[4] = '{256, 256, 256, 256};
  bit rp_auto[4] = '{1, 1, 1, 1};
  int rp_delay_min[4] = '{8, 8, 8, 8};
  int rp_delay_max[4] = '{64, 64, 64, 64};
  int rp_coalesce[4] = '{0, 0, 0, 0};
  int prs_ready_probability[4] = '{256, 256, 256, 256};
  bit silent_device[logic [15:0]];

  typedef struct {
    bit           raw;
    int           repeats;
    int           port;
    logic [15:0]  cid;
    logic [31:0]  itags;
    int           seqs[$];
    bit           separate;
    int           save_slot;
    bit           from_slot;
  } completion_cmd_t;

  completion_cmd_t completion_cmds[$];
  int completion_cmds_done = 0;
  completion_cmd_t saved_completions[8];

  typedef struct {
    logic [15:0]  devid;
    logic [19:0]  pasid;
    bit           pasid_en;
    bit           read;
    bit           write;
    bit           execute;
    bit           priv;
    bit           last;
    logic [8:0]   group;
    logic [51:0]  addr;
  } page_request_t;

  page_request_t prq_inject[4][$];

  // IOTLB slice models
  int slice_ready_probability[8] = '{256, 256, 256, 256, 256, 256, 256, 256};
  int slice_ack_min[8] = '{1, 1, 1, 1, 1, 1, 1, 1};
  int slice_ack_max[8] = '{8, 8, 8, 8, 8, 8, 8, 8};

  typedef struct {
    logic [15:0]  sid;
    logic [19:0]  pasid;
    bit           pasid_en;
    bit           write;
    bit           execute;
    bit           priv;
    logic [7:0]   reason;
    logic [51:0]  addr;
  } fault_t;

  fault_t flt_inject[8][$];

  // Lookup port model
  typedef struct {
    bit           fill;
    bit           pasid_cache;
    bit           learn;
    bit           background;
    logic [3:0]   id;
    logic [15:0]  sid;
    logic [19:0]  pasid;
    logic [15:0]  did;
    logic [7:0]   epoch;
    logic [127:0] data;
    int           hit_mode;
    logic [7:0]   epoch_low;
    logic [7:0]   epoch_high;
  } lookup_t;

  lookup_t lookup_queue[$];
  int lookup_foreground = 0;
  logic [7:0] epoch_base[2] = '{default: 0};
  longint lookup_idle_until = 0;

  // Register accesses
  localparam int LITE_WRITE = 0;
  localparam int LITE_READ = 1;
  localparam int LITE_PROBE = 2;
  localparam int LITE_POLL = 3;

  typedef struct {
    int           kind;
    logic [11:0]  addr;
    logic [31:0]  data;
    logic [3:0]   strobe;
    int           resp;
    logic [31:0]  mask;
    logic [31:0]  expected;
    longint       timeout;
    int           watch;
  } lite_request_t;

  lite_request_t lite_queue[$];
  int lite_done = 0;

  // IQ_EN as last written with effect, cleared by every reset
  bit iq_enabled = 0;
  int resets_asserted = 0;

  // AXI memory model
  int axi_read_latency_min = 2;
  int axi_read_latency_max = 10;
  int axi_arready_probability = 256;
  int axi_rvalid_probability = 256;
  int axi_awready_probability = 256;
  int axi_wready_probability = 256;
  int axi_b_latency_min = 1;
  int axi_b_latency_max = 8;
  logic [63:0] read_error_low = 0;
  logic [63:0] read_error_high = 0;
  logic [1:0] read_error_resp = 0;
  logic [63:0] write_error_low = 0;
  logic [63:0] write_error_high = 0;
  logic [1:0] write_error_resp = 0;
  logic [255:0] memory[longint unsigned];

  // Activity of the models, for QUIET
  bit axi_busy = 0;
  longint axi_last_active = 0;
  bit rp_busy = 0;
  bit slices_busy = 0;
  bit lookup_busy = 0;
  bit lite_busy = 0;
  bit outputs_active = 0;

  // Expectation queues

  function automatic bit exp_queues_empty();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < ats_queue[p].size(); i++)
        if (!requests[ats_queue[p][i]].may_drop)
          return 0;
      for (int i = 0; i < prs_queue[p].size(); i++)
        if (!prs_queue[p][i].may_drop)
          return 0;
      for (int i = 0; i < prs_auto_queue[p].size(); i++)
        if (!prs_auto_queue[p][i].may_drop)
          return 0;
      for (int i = 0; i < prq_queue[p].size(); i++)
        if (!prq_queue[p][i].may_drop)
          return 0;
    end
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < flt_queue[s].size(); i++)
        if (!flt_queue[s][i].may_drop)
          return 0;
    foreach (iotlb_queue[i])
      if (!iotlbs[iotlb_queue[i]].may_drop)
        return 0;
    foreach (status_queue[i])
      if (!status_queue[i].may_drop)
        return 0;
    return 1;
  endfunction

  function automatic string pending_expectations();
    string text;
    text = "";
    for (int p = 0; p < 4; p++) begin
      if (ats_queue[p].size() > 0)
        text = {text, $sformatf(" ATS port %0d: %0d (next device %04x)", p, ats_queue[p].size(),
                                requests[ats_queue[p][0]].devid)};
      if (prs_queue[p].size() + prs_auto_queue[p].size() > 0)
        text = {text, $sformatf(" PRS port %0d: %0d", p, prs_queue[p].size() + prs_auto_queue[p].size())};
      if (prq_queue[p].size() > 0)
        text = {text, $sformatf(" page request records port %0d: %0d", p, prq_queue[p].size())};
    end
    for (int s = 0; s < 8; s++)
      if (flt_queue[s].size() > 0)
        text = {text, $sformatf(" fault records slice %0d: %0d", s, flt_queue[s].size())};
    if (iotlb_queue.size() > 0)
      text = {text, $sformatf(" IOTLB: %0d", iotlb_queue.size())};
    if (status_queue.size() > 0)
      text = {text, $sformatf(" status: %0d (next %h needs device-TLB %0d: %s, IOTLB %0d)", status_queue.size(),
                              status_queue[0].addr, status_queue[0].devtlb_before,
                              devtlb_first_open(status_queue[0].devtlb_before), status_queue[0].iotlb_before)};
    return text;
  endfunction

  // Leftovers that may never appear are dropped at a barrier
  function automatic void purge_may_drop();
    for (int p = 0; p < 4; p++) begin
      while (ats_queue[p].size() > 0 && requests[ats_queue[p][0]].may_drop) begin
        void'(ats_queue[p].pop_front());
        ats_truncated[p] = 1;
      end
      while (prs_queue[p].size() > 0 && prs_queue[p][0].may_drop)
        void'(prs_queue[p].pop_front());
      while (prs_auto_queue[p].size() > 0 && prs_auto_queue[p][0].may_drop)
        void'(prs_auto_queue[p].pop_front());
      while (prq_queue[p].size() > 0 && prq_queue[p][0].may_drop) begin
        void'(prq_queue[p].pop_front());
        prq_truncated[p] = 1;
      end
    end
    for (int s = 0; s < 8; s++)
      while (flt_queue[s].size() > 0 && flt_queue[s][0].may_drop) begin
        void'(flt_queue[s].pop_front());
        flt_truncated[s] = 1;
      end
    while (iotlb_queue.size() > 0 && iotlbs[iotlb_queue[0]].may_drop) begin
      iotlbs[iotlb_queue[0]].stale = 1;
      void'(iotlb_queue.pop_front());
      iotlb_truncated = 1;
    end
    while (status_queue.size() > 0 && status_queue[0].may_drop) begin
      void'(status_queue.pop_front());
      status_truncated = 1;
    end
  endfunction

  // A core or joint reset ends everything in flight: nothing queued needs to appear any more
  function automatic void core_reset_asserted();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < ats_queue[p].size(); i++)
        requests[ats_queue[p][i]].may_drop = 1;
      for (int i = 0; i < prs_queue[p].size(); i++)
        prs_queue[p][i].may_drop = 1;
      for (int i = 0; i < prs_auto_queue[p].size(); i++)
        prs_auto_queue[p][i].may_drop = 1;
      for (int i = 0; i < prq_queue[p].size(); i++)
        prq_queue[p][i].may_drop = 1;
      ats_truncated[p] = 0;
      prs_truncated[p] = 0;
      prq_truncated[p] = 0;
      prq_inject[p].delete();
    end
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < flt_queue[s].size(); i++)
        flt_queue[s][i].may_drop = 1;
      flt_truncated[s] = 0;
      flt_inject[s].delete();
    end
    foreach (iotlb_queue[i])
      iotlbs[iotlb_queue[i]].may_drop = 1;
    foreach (status_queue[i])
      status_queue[i].may_drop = 1;
    iotlb_truncated = 0;
    status_truncated = 0;
    foreach (requests[seq])
      if (!requests[seq].completed)
        requests[seq].stale = 1;
    for (int seq = 0; seq < iotlb_next; seq++)
      iotlbs[seq].stale = 1;
  endfunction

  // Matching of a seen item against the head of its queue. An item flagged
  // may-drop can be skipped, but once one is skipped no later may-drop item of
  // the same run may appear, so the seen items stay a prefix.
  function automatic bit may_skip(bit may_drop, ref bit truncated);
    if (!may_drop)
      return 0;
    truncated = 1;
    return 1;
  endfunction

endpackage
