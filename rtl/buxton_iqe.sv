// IOMMU invalidation-queue engine. Each unit registers its own ports, so this level only joins
// the units, makes the register clock and the resets, and fans out the configuration and
// status between the register domain and the engine.
module buxton_iqe #(
  parameter int SB_ENTRIES = 160
) (
  // clocks, resets and test
  input  logic          clk,
  input  logic          rst_n,
  input  logic          lite_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  // AXI4 master
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [63:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [63:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic [2:0]    m_axi_awsize,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  output logic [255:0]  m_axi_wdata,
  output logic [31:0]   m_axi_wstrb,
  output logic          m_axi_wlast,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,
  input  logic [1:0]    m_axi_bresp,
  // AXI4-Lite register slave
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  output logic [1:0]    s_axil_bresp,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  input  logic [11:0]   s_axil_araddr,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          lite_phase,
  // lookup port
  input  logic          lk_req_valid,
  output logic          lk_req_ready,
  input  logic          lk_req_fill,
  input  logic          lk_req_pasid_cache,
  input  logic [3:0]    lk_req_id,
  input  logic [15:0]   lk_req_sid,
  input  logic [19:0]   lk_req_pasid,
  input  logic [15:0]   lk_req_did,
  input  logic [7:0]    lk_req_epoch,
  input  logic [127:0]  lk_req_data,
  output logic          lk_rsp_valid,
  output logic [3:0]    lk_rsp_id,
  output logic          lk_rsp_hit,
  output logic [127:0]  lk_rsp_data,
  output logic [7:0]    lk_rsp_epoch,
  // IOTLB slices
  output logic [7:0]    iotlb_inv_valid,
  input  logic [7:0]    iotlb_inv_ready,
  input  logic [7:0]    iotlb_inv_ack,
  output logic [1:0]    iotlb_inv_gran,
  output logic [15:0]   iotlb_inv_did,
  output logic          iotlb_inv_pasid_en,
  output logic [19:0]   iotlb_inv_pasid,
  output logic [5:0]    iotlb_inv_am,
  output logic          iotlb_inv_ih,
  output logic [51:0]   iotlb_inv_addr,
  input  logic [7:0]    iotlb_flt_valid,
  output logic [7:0]    iotlb_flt_ready,
  input  logic [127:0]  iotlb_flt_sid,
  input  logic [159:0]  iotlb_flt_pasid,
  input  logic [7:0]    iotlb_flt_pasid_en,
  input  logic [7:0]    iotlb_flt_write,
  input  logic [7:0]    iotlb_flt_exec,
  input  logic [7:0]    iotlb_flt_priv,
  input  logic [63:0]   iotlb_flt_reason,
  input  logic [415:0]  iotlb_flt_addr,
  // root ports
  output logic [3:0]    rp_ats_valid,
  input  logic [3:0]    rp_ats_ready,
  output logic [63:0]   rp_ats_devid,
  output logic [19:0]   rp_ats_itag,
  output logic [207:0]  rp_ats_addr,
  output logic [3:0]    rp_ats_size,
  output logic [79:0]   rp_ats_pasid,
  output logic [3:0]    rp_ats_pasid_en,
  output logic [3:0]    rp_ats_global,
  input  logic [3:0]    rp_cpl_valid,
  input  logic [63:0]   rp_cpl_cid,
  input  logic [127:0]  rp_cpl_itags,
  input  logic [3:0]    rp_prq_valid,
  output logic [3:0]    rp_prq_ready,
  input  logic [63:0]   rp_prq_devid,
  input  logic [79:0]   rp_prq_pasid,
  input  logic [3:0]    rp_prq_pasid_en,
  input  logic [3:0]    rp_prq_read,
  input  logic [3:0]    rp_prq_write,
  input  logic [3:0]    rp_prq_exec,
  input  logic [3:0]    rp_prq_priv,
  input  logic [3:0]    rp_prq_last,
  input  logic [35:0]   rp_prq_group,
  input  logic [207:0]  rp_prq_addr,
  output logic [3:0]    rp_prs_valid,
  input  logic [3:0]    rp_prs_ready,
  output logic [63:0]   rp_prs_devid,
  output logic [79:0]   rp_prs_pasid,
  output logic [3:0]    rp_prs_pasid_en,
  output logic [35:0]   rp_prs_group,
  output logic [15:0]   rp_prs_code
);

  // Clocks and resets
  logic          clk_lite;
  logic          core_reset_n;
  logic          lite_reset_core_n;
  logic          lite_reset_n;
  logic          core_reset_seen_n;
  logic          engine_rst_early_n;
  logic          engine_rst_copy_n;
  logic          reset_copy_fetch_n;
  logic          reset_copy_decode_n;
  logic          reset_copy_iotlb_inv_n;
  logic          reset_copy_scoreboard_n;
  logic          reset_copy_ats_issue_n;
  logic          reset_copy_wait_n;
  logic          reset_copy_lookup_port_n;
  logic          reset_copy_ctx_cache_n;
  logic          reset_copy_pasid_cache_n;
  logic          reset_copy_prq_n;
  logic          reset_copy_fault_n;
  logic          reset_copy_event_n;
  logic          reset_copy_axi_wr_n;
  logic          joint_rst_n;
  logic          divider_hold_n;
  logic          quarantine;
  logic          timeout_tick;
  logic          lite_take;
  logic          test_enable;
  logic          fetch_idle;
  logic          write_idle;

  // Configuration
  logic          cfg_iq_en;
  logic          cfg_prq_en;
  logic          cfg_flt_en;
  logic [63:12]  cfg_iq_base;
  logic [3:0]    cfg_iq_size;
  logic [14:0]   cfg_iq_tail;
  logic [6:0]    cfg_ats_timeout;
  logic [31:0]   cfg_rp_first;
  logic [31:0]   cfg_rp_last;
  logic [3:0]    cfg_rp_enable;
  logic [63:12]  cfg_prq_base;
  logic [3:0]    cfg_prq_size;
  logic [14:0]   cfg_prq_head;
  logic [63:12]  cfg_flt_base;
  logic [3:0]    cfg_flt_size;
  logic [14:0]   cfg_flt_head;
  logic [185:0]  cfg_ev_addr;
  logic [95:0]   cfg_ev_data;
  logic [2:0]    cfg_ev_mask;
  logic          wr_iq_head;
  logic [14:0]   wr_iq_head_value;
  logic [5:0]    wr_status_clear;
  logic [2:0]    wr_ev_complete;

  // Status
  logic [2:0]    st_queue_status;
  logic          st_pro;
  logic          st_flto;
  logic          st_wre;
  logic          st_iq_stopped;
  logic [14:0]   st_iq_head;
  logic [18:0]   st_iq_err;
  logic [22:0]   st_to_info;
  logic [63:12]  st_to_addr;
  logic [14:0]   st_prq_tail;
  logic [14:0]   st_flt_tail;
  logic [2:0]    st_ev_pending;
  logic [2:0]    st_ev_in_flight;
  logic [15:0]   st_unmatched;
  logic [15:0]   st_prq_dropped;
  logic [15:0]   st_flt_dropped;

  // Descriptor path
  logic          fetch_run;
  logic          fetch_flush;
  logic [14:0]   fetch_restart_index;
  logic          fetch_empty;
  logic          desc_valid;
  logic          desc_ready;
  logic [127:0]  desc_data;
  logic          desc_reserved;
  logic [14:0]   desc_index;
  logic          desc_fetch_error;

  // Decode dispatch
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
  logic          ev_raise_error;

  // Scoreboard, ATS issue and wait slots
  logic                  issue_push_valid;
  logic [7:0]            issue_push_entry;
  logic [1:0]            issue_push_port;
  logic [15:0]           issue_push_devid;
  logic [51:0]           issue_push_addr;
  logic                  issue_push_size;
  logic [19:0]           issue_push_pasid;
  logic                  issue_push_pasid_en;
  logic                  issue_push_global;
  logic [3:0]            issue_space;
  logic [3:0]            issue_sent_valid;
  logic [31:0]           issue_sent_entry;
  logic                  issue_skip_valid;
  logic [7:0]            issue_skip_entry;
  logic [SB_ENTRIES-1:0] entry_reserved;
  logic                  payload_read_valid;
  logic [7:0]            payload_read_entry;
  logic                  payload_read_done;
  logic [15:0]           payload_read_devid;
  logic [1:0]            payload_read_port;
  logic [51:0]           payload_read_addr;
  logic                  wait_load;
  logic [SB_ENTRIES-1:0] wait_load_pending;
  logic [14:0]           wait_load_index;
  logic                  wait_load_event;
  logic                  wait_load_status_write;
  logic                  wait_load_fence;
  logic [31:0]           wait_load_status_data;
  logic [63:2]           wait_load_status_addr;
  logic                  wait_space;
  logic [SB_ENTRIES-1:0] entry_free;
  logic                  abort_valid;
  logic [SB_ENTRIES-1:0] abort_entry;
  logic                  abort_done;
  logic                  abort_slot_valid;
  logic [14:0]           abort_slot_index;
  logic                  wait_event;

  // IOTLB counts and cache sequence numbers
  logic [47:0]   iotlb_outstanding;
  logic [7:0]    iotlb_ack_taken;
  logic [3:0]    ctx_issued_seq;
  logic [3:0]    ctx_done_seq;
  logic [3:0]    pasid_issued_seq;
  logic [3:0]    pasid_done_seq;

  // Caches
  logic          ctx_req_valid;
  logic          pasid_req_valid;
  logic          cache_req_fill;
  logic [15:0]   cache_req_sid;
  logic [19:0]   cache_req_pasid;
  logic [15:0]   cache_req_did;
  logic [7:0]    cache_req_epoch;
  logic [127:0]  cache_req_data;
  logic          ctx_rsp_hit;
  logic [127:0]  ctx_rsp_data;
  logic [7:0]    ctx_rsp_epoch;
  logic          pasid_rsp_hit;
  logic [127:0]  pasid_rsp_data;
  logic [7:0]    pasid_rsp_epoch;
  logic          ctx_walk_request;
  logic          ctx_walk_busy;
  logic          pasid_walk_request;
  logic          pasid_walk_busy;

  // Memory writes and events
  logic          status_wr_valid;
  logic          status_wr_ready;
  logic [63:0]   status_wr_addr;
  logic [2:0]    status_wr_size;
  logic [31:0]   status_wr_data;
  logic          status_wr_done;
  logic          status_wr_error;
  logic          event_wr_valid;
  logic          event_wr_ready;
  logic [63:0]   event_wr_addr;
  logic [2:0]    event_wr_size;
  logic [31:0]   event_wr_data;
  logic          event_wr_done;
  logic          event_wr_error;
  logic          fault_wr_valid;
  logic          fault_wr_ready;
  logic [63:0]   fault_wr_addr;
  logic [2:0]    fault_wr_size;
  logic [127:0]  fault_wr_data;
  logic          fault_wr_done;
  logic          fault_wr_error;
  logic          prq_wr_valid;
  logic          prq_wr_ready;
  logic [63:0]   prq_wr_addr;
  logic [2:0]    prq_wr_size;
  logic [255:0]  prq_wr_data;
  logic          prq_wr_done;
  logic          prq_wr_error;
  logic          prq_tail_moved;
  logic          flt_tail_moved;
  logic [2:0]    ev_raise;

  // Write responses that no writer takes; errors are reported through STATUS.WRE
  logic          unused_write_responses;
  logic          unused_scan_in;

  assign test_enable = scan_en;

  // Reset synchronizers
  iqe_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  iqe_reset_sync u_lite_reset_core_sync (
    .clk         (clk),
    .reset_n_in  (lite_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (lite_reset_core_n)
  );

  iqe_reset_sync u_lite_reset_sync (
    .clk         (clk_lite),
    .reset_n_in  (lite_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (lite_reset_n)
  );

  iqe_reset_sync u_core_reset_lite_sync (
    .clk         (clk_lite),
    .reset_n_in  (engine_rst_copy_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_seen_n)
  );

  // Reset control and register clock
  iqe_reset_ctl u_reset_ctl (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .lite_reset_core_n  (lite_reset_core_n),
    .fetch_idle         (fetch_idle),
    .write_idle         (write_idle),
    .cfg_ats_timeout    (cfg_ats_timeout),
    .engine_rst_early_n (engine_rst_early_n),
    .engine_rst_copy_n  (engine_rst_copy_n),
    .joint_rst_n        (joint_rst_n),
    .divider_hold_n     (divider_hold_n),
    .quarantine         (quarantine),
    .timeout_tick       (timeout_tick),
    .lite_take          (lite_take)
  );

  // Engine reset copies
  // Each unit takes its own register of the engine reset, so the reset net is split by unit and
  // every unit enters and leaves reset on the same edge as the reset control's engine reset.
  // The copies are equal registers, which synthesis keeps because it keeps every register.
  always_ff @(posedge clk) begin
    reset_copy_fetch_n <= engine_rst_early_n;
    reset_copy_decode_n <= engine_rst_early_n;
    reset_copy_iotlb_inv_n <= engine_rst_early_n;
    reset_copy_scoreboard_n <= engine_rst_early_n;
    reset_copy_ats_issue_n <= engine_rst_early_n;
    reset_copy_wait_n <= engine_rst_early_n;
    reset_copy_lookup_port_n <= engine_rst_early_n;
    reset_copy_ctx_cache_n <= engine_rst_early_n;
    reset_copy_pasid_cache_n <= engine_rst_early_n;
    reset_copy_prq_n <= engine_rst_early_n;
    reset_copy_fault_n <= engine_rst_early_n;
    reset_copy_event_n <= engine_rst_early_n;
    reset_copy_axi_wr_n <= engine_rst_early_n;
  end

  iqe_clk_div u_clk_div (
    .clk        (clk),
    .hold_n     (divider_hold_n),
    .test_mode  (test_mode),
    .clk_lite   (clk_lite),
    .lite_phase (lite_phase)
  );

  // Register file
  iqe_regs #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_regs (
    .clk_lite          (clk_lite),
    .lite_reset_n      (lite_reset_n),
    .core_reset_seen_n (core_reset_seen_n),
    .test_enable       (test_enable),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .cfg_iq_en         (cfg_iq_en),
    .cfg_prq_en        (cfg_prq_en),
    .cfg_flt_en        (cfg_flt_en),
    .cfg_iq_base       (cfg_iq_base),
    .cfg_iq_size       (cfg_iq_size),
    .cfg_iq_tail       (cfg_iq_tail),
    .cfg_ats_timeout   (cfg_ats_timeout),
    .cfg_rp_first      (cfg_rp_first),
    .cfg_rp_last       (cfg_rp_last),
    .cfg_rp_enable     (cfg_rp_enable),
    .cfg_prq_base      (cfg_prq_base),
    .cfg_prq_size      (cfg_prq_size),
    .cfg_prq_head      (cfg_prq_head),
    .cfg_flt_base      (cfg_flt_base),
    .cfg_flt_size      (cfg_flt_size),
    .cfg_flt_head      (cfg_flt_head),
    .cfg_ev_addr       (cfg_ev_addr),
    .cfg_ev_data       (cfg_ev_data),
    .cfg_ev_mask       (cfg_ev_mask),
    .wr_iq_head        (wr_iq_head),
    .wr_iq_head_value  (wr_iq_head_value),
    .wr_status_clear   (wr_status_clear),
    .wr_ev_complete    (wr_ev_complete),
    .st_status         ({st_wre, st_flto, st_pro, st_queue_status}),
    .st_iq_stopped     (st_iq_stopped),
    .st_iq_head        (st_iq_head),
    .st_iq_err         (st_iq_err),
    .st_to_info        (st_to_info),
    .st_to_addr        (st_to_addr),
    .st_prq_tail       (st_prq_tail),
    .st_flt_tail       (st_flt_tail),
    .st_ev_pending     (st_ev_pending),
    .st_ev_in_flight   (st_ev_in_flight),
    .st_unmatched      (st_unmatched),
    .st_prq_dropped    (st_prq_dropped),
    .st_flt_dropped    (st_flt_dropped)
  );

  // Descriptor fetch and decode
  iqe_fetch u_fetch (
    .clk                 (clk),
    .rst_n               (reset_copy_fetch_n),
    .joint_rst_n         (joint_rst_n),
    .test_enable         (test_enable),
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
    .rst_n               (reset_copy_decode_n),
    .lite_reset_core_n   (lite_reset_core_n),
    .test_enable         (test_enable),
    .cfg_iq_en           (cfg_iq_en),
    .cfg_iq_size         (cfg_iq_size),
    .cfg_rp_first        (cfg_rp_first),
    .cfg_rp_last         (cfg_rp_last),
    .cfg_rp_enable       (cfg_rp_enable),
    .lite_take           (lite_take),
    .wr_iq_head          (wr_iq_head),
    .wr_iq_head_value    (wr_iq_head_value),
    .wr_status_clear     (wr_status_clear[2:0]),
    .st_status           (st_queue_status),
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

  // IOTLB broadcast
  iqe_iotlb_inv u_iotlb_inv (
    .clk                (clk),
    .rst_n              (reset_copy_iotlb_inv_n),
    .test_enable        (test_enable),
    .quarantine         (quarantine),
    .iotlb_req_valid    (iotlb_req_valid),
    .iotlb_req_ready    (iotlb_req_ready),
    .iotlb_req_gran     (iotlb_req_gran),
    .iotlb_req_did      (iotlb_req_did),
    .iotlb_req_pasid_en (iotlb_req_pasid_en),
    .iotlb_req_pasid    (iotlb_req_pasid),
    .iotlb_req_am       (iotlb_req_am),
    .iotlb_req_ih       (iotlb_req_ih),
    .iotlb_req_addr     (iotlb_req_addr),
    .iotlb_inv_valid    (iotlb_inv_valid),
    .iotlb_inv_ready    (iotlb_inv_ready),
    .iotlb_inv_ack      (iotlb_inv_ack),
    .iotlb_inv_gran     (iotlb_inv_gran),
    .iotlb_inv_did      (iotlb_inv_did),
    .iotlb_inv_pasid_en (iotlb_inv_pasid_en),
    .iotlb_inv_pasid    (iotlb_inv_pasid),
    .iotlb_inv_am       (iotlb_inv_am),
    .iotlb_inv_ih       (iotlb_inv_ih),
    .iotlb_inv_addr     (iotlb_inv_addr),
    .iotlb_outstanding  (iotlb_outstanding),
    .iotlb_ack_taken    (iotlb_ack_taken)
  );

  // Device-TLB scoreboard, ATS issue and wait slots
  iqe_scoreboard #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_scoreboard (
    .clk                    (clk),
    .rst_n                  (reset_copy_scoreboard_n),
    .lite_reset_core_n      (lite_reset_core_n),
    .test_enable            (test_enable),
    .quarantine             (quarantine),
    .timeout_tick           (timeout_tick),
    .cfg_ats_timeout        (cfg_ats_timeout),
    .alloc_valid            (alloc_valid),
    .alloc_ready            (alloc_ready),
    .alloc_wait             (alloc_wait),
    .alloc_index            (alloc_index),
    .alloc_devid            (alloc_devid),
    .alloc_port             (alloc_port),
    .alloc_addr             (alloc_addr),
    .alloc_size             (alloc_size),
    .alloc_pasid            (alloc_pasid),
    .alloc_pasid_en         (alloc_pasid_en),
    .alloc_global           (alloc_global),
    .alloc_event            (alloc_event),
    .alloc_status_write     (alloc_status_write),
    .alloc_fence            (alloc_fence),
    .alloc_status_data      (alloc_status_data),
    .alloc_status_addr      (alloc_status_addr),
    .decode_flush           (decode_flush),
    .sb_timeout             (sb_timeout),
    .sb_timeout_devid       (sb_timeout_devid),
    .sb_timeout_port        (sb_timeout_port),
    .sb_timeout_itag        (sb_timeout_itag),
    .sb_timeout_addr        (sb_timeout_addr),
    .sb_abort_head_valid    (sb_abort_head_valid),
    .sb_abort_head          (sb_abort_head),
    .rp_cpl_valid           (rp_cpl_valid),
    .rp_cpl_cid             (rp_cpl_cid),
    .rp_cpl_itags           (rp_cpl_itags),
    .st_unmatched           (st_unmatched),
    .issue_push_valid       (issue_push_valid),
    .issue_push_entry       (issue_push_entry),
    .issue_push_port        (issue_push_port),
    .issue_push_devid       (issue_push_devid),
    .issue_push_addr        (issue_push_addr),
    .issue_push_size        (issue_push_size),
    .issue_push_pasid       (issue_push_pasid),
    .issue_push_pasid_en    (issue_push_pasid_en),
    .issue_push_global      (issue_push_global),
    .issue_space            (issue_space),
    .issue_sent_valid       (issue_sent_valid),
    .issue_sent_entry       (issue_sent_entry),
    .issue_skip_valid       (issue_skip_valid),
    .issue_skip_entry       (issue_skip_entry),
    .entry_reserved         (entry_reserved),
    .payload_read_valid     (payload_read_valid),
    .payload_read_entry     (payload_read_entry),
    .payload_read_done      (payload_read_done),
    .payload_read_devid     (payload_read_devid),
    .payload_read_port      (payload_read_port),
    .payload_read_addr      (payload_read_addr),
    .wait_load              (wait_load),
    .wait_load_pending      (wait_load_pending),
    .wait_load_index        (wait_load_index),
    .wait_load_event        (wait_load_event),
    .wait_load_status_write (wait_load_status_write),
    .wait_load_fence        (wait_load_fence),
    .wait_load_status_data  (wait_load_status_data),
    .wait_load_status_addr  (wait_load_status_addr),
    .wait_space             (wait_space),
    .entry_free             (entry_free),
    .abort_valid            (abort_valid),
    .abort_entry            (abort_entry),
    .abort_done             (abort_done),
    .abort_slot_valid       (abort_slot_valid),
    .abort_slot_index       (abort_slot_index)
  );

  iqe_ats_issue #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_ats_issue (
    .clk                 (clk),
    .rst_n               (reset_copy_ats_issue_n),
    .test_enable         (test_enable),
    .quarantine          (quarantine),
    .issue_push_valid    (issue_push_valid),
    .issue_push_entry    (issue_push_entry),
    .issue_push_port     (issue_push_port),
    .issue_push_devid    (issue_push_devid),
    .issue_push_addr     (issue_push_addr),
    .issue_push_size     (issue_push_size),
    .issue_push_pasid    (issue_push_pasid),
    .issue_push_pasid_en (issue_push_pasid_en),
    .issue_push_global   (issue_push_global),
    .issue_space         (issue_space),
    .issue_sent_valid    (issue_sent_valid),
    .issue_sent_entry    (issue_sent_entry),
    .issue_skip_valid    (issue_skip_valid),
    .issue_skip_entry    (issue_skip_entry),
    .entry_reserved      (entry_reserved),
    .payload_read_valid  (payload_read_valid),
    .payload_read_entry  (payload_read_entry),
    .payload_read_done   (payload_read_done),
    .payload_read_devid  (payload_read_devid),
    .payload_read_port   (payload_read_port),
    .payload_read_addr   (payload_read_addr),
    .rp_ats_valid        (rp_ats_valid),
    .rp_ats_ready        (rp_ats_ready),
    .rp_ats_devid        (rp_ats_devid),
    .rp_ats_itag         (rp_ats_itag),
    .rp_ats_addr         (rp_ats_addr),
    .rp_ats_size         (rp_ats_size),
    .rp_ats_pasid        (rp_ats_pasid),
    .rp_ats_pasid_en     (rp_ats_pasid_en),
    .rp_ats_global       (rp_ats_global)
  );

  iqe_wait #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_wait (
    .clk                    (clk),
    .rst_n                  (reset_copy_wait_n),
    .test_enable            (test_enable),
    .wait_load              (wait_load),
    .wait_load_pending      (wait_load_pending),
    .wait_load_index        (wait_load_index),
    .wait_load_event        (wait_load_event),
    .wait_load_status_write (wait_load_status_write),
    .wait_load_fence        (wait_load_fence),
    .wait_load_status_data  (wait_load_status_data),
    .wait_load_status_addr  (wait_load_status_addr),
    .wait_space             (wait_space),
    .entry_free             (entry_free),
    .abort_valid            (abort_valid),
    .abort_entry            (abort_entry),
    .abort_done             (abort_done),
    .abort_slot_valid       (abort_slot_valid),
    .abort_slot_index       (abort_slot_index),
    .iotlb_outstanding      (iotlb_outstanding),
    .iotlb_ack_taken        (iotlb_ack_taken),
    .ctx_issued_seq         (ctx_issued_seq),
    .ctx_done_seq           (ctx_done_seq),
    .pasid_issued_seq       (pasid_issued_seq),
    .pasid_done_seq         (pasid_done_seq),
    .status_wr_valid        (status_wr_valid),
    .status_wr_ready        (status_wr_ready),
    .status_wr_addr         (status_wr_addr),
    .status_wr_size         (status_wr_size),
    .status_wr_data         (status_wr_data),
    .status_wr_done         (status_wr_done),
    .wait_event             (wait_event),
    .fence_retired          (fence_retired)
  );

  // Caches and lookup port
  iqe_lookup_port u_lookup_port (
    .clk                (clk),
    .rst_n              (reset_copy_lookup_port_n),
    .rst_early_n        (engine_rst_early_n),
    .lk_req_valid       (lk_req_valid),
    .lk_req_ready       (lk_req_ready),
    .lk_req_fill        (lk_req_fill),
    .lk_req_pasid_cache (lk_req_pasid_cache),
    .lk_req_id          (lk_req_id),
    .lk_req_sid         (lk_req_sid),
    .lk_req_pasid       (lk_req_pasid),
    .lk_req_did         (lk_req_did),
    .lk_req_epoch       (lk_req_epoch),
    .lk_req_data        (lk_req_data),
    .lk_rsp_valid       (lk_rsp_valid),
    .lk_rsp_id          (lk_rsp_id),
    .lk_rsp_hit         (lk_rsp_hit),
    .lk_rsp_data        (lk_rsp_data),
    .lk_rsp_epoch       (lk_rsp_epoch),
    .ctx_req_valid      (ctx_req_valid),
    .pasid_req_valid    (pasid_req_valid),
    .req_fill           (cache_req_fill),
    .req_sid            (cache_req_sid),
    .req_pasid          (cache_req_pasid),
    .req_did            (cache_req_did),
    .req_epoch          (cache_req_epoch),
    .req_data           (cache_req_data),
    .ctx_rsp_hit        (ctx_rsp_hit),
    .ctx_rsp_data       (ctx_rsp_data),
    .ctx_rsp_epoch      (ctx_rsp_epoch),
    .pasid_rsp_hit      (pasid_rsp_hit),
    .pasid_rsp_data     (pasid_rsp_data),
    .pasid_rsp_epoch    (pasid_rsp_epoch),
    .ctx_walk_request   (ctx_walk_request),
    .ctx_walk_busy      (ctx_walk_busy),
    .pasid_walk_request (pasid_walk_request),
    .pasid_walk_busy    (pasid_walk_busy)
  );

  iqe_ctx_cache u_ctx_cache (
    .clk            (clk),
    .rst_n          (reset_copy_ctx_cache_n),
    .joint_rst_n    (joint_rst_n),
    .req_valid      (ctx_req_valid),
    .req_fill       (cache_req_fill),
    .req_sid        (cache_req_sid),
    .req_did        (cache_req_did),
    .req_epoch      (cache_req_epoch),
    .req_data       (cache_req_data),
    .rsp_hit        (ctx_rsp_hit),
    .rsp_data       (ctx_rsp_data),
    .rsp_epoch      (ctx_rsp_epoch),
    .walk_request   (ctx_walk_request),
    .walk_busy      (ctx_walk_busy),
    .ctx_inv_valid  (ctx_inv_valid),
    .ctx_inv_ready  (ctx_inv_ready),
    .ctx_inv_gran   (ctx_inv_gran),
    .ctx_inv_did    (ctx_inv_did),
    .ctx_inv_sid    (ctx_inv_sid),
    .ctx_issued_seq (ctx_issued_seq),
    .ctx_done_seq   (ctx_done_seq)
  );

  iqe_pasid_cache u_pasid_cache (
    .clk              (clk),
    .rst_n            (reset_copy_pasid_cache_n),
    .joint_rst_n      (joint_rst_n),
    .req_valid        (pasid_req_valid),
    .req_fill         (cache_req_fill),
    .req_sid          (cache_req_sid),
    .req_pasid        (cache_req_pasid),
    .req_did          (cache_req_did),
    .req_epoch        (cache_req_epoch),
    .req_data         (cache_req_data),
    .rsp_hit          (pasid_rsp_hit),
    .rsp_data         (pasid_rsp_data),
    .rsp_epoch        (pasid_rsp_epoch),
    .walk_request     (pasid_walk_request),
    .walk_busy        (pasid_walk_busy),
    .pasid_inv_valid  (pasid_inv_valid),
    .pasid_inv_ready  (pasid_inv_ready),
    .pasid_inv_gran   (pasid_inv_gran),
    .pasid_inv_did    (pasid_inv_did),
    .pasid_inv_pasid  (pasid_inv_pasid),
    .pasid_issued_seq (pasid_issued_seq),
    .pasid_done_seq   (pasid_done_seq)
  );

  // Page requests, faults and events
  iqe_prq u_prq (
    .clk               (clk),
    .rst_n             (reset_copy_prq_n),
    .rst_early_n       (engine_rst_early_n),
    .lite_reset_core_n (lite_reset_core_n),
    .test_enable       (test_enable),
    .lite_take         (lite_take),
    .pro_clear         (wr_status_clear[3]),
    .cfg_prq_en        (cfg_prq_en),
    .cfg_prq_base      (cfg_prq_base),
    .cfg_prq_size      (cfg_prq_size),
    .cfg_prq_head      (cfg_prq_head),
    .rp_prq_valid      (rp_prq_valid),
    .rp_prq_ready      (rp_prq_ready),
    .rp_prq_devid      (rp_prq_devid),
    .rp_prq_pasid      (rp_prq_pasid),
    .rp_prq_pasid_en   (rp_prq_pasid_en),
    .rp_prq_read       (rp_prq_read),
    .rp_prq_write      (rp_prq_write),
    .rp_prq_exec       (rp_prq_exec),
    .rp_prq_priv       (rp_prq_priv),
    .rp_prq_last       (rp_prq_last),
    .rp_prq_group      (rp_prq_group),
    .rp_prq_addr       (rp_prq_addr),
    .rp_prs_valid      (rp_prs_valid),
    .rp_prs_ready      (rp_prs_ready),
    .rp_prs_devid      (rp_prs_devid),
    .rp_prs_pasid      (rp_prs_pasid),
    .rp_prs_pasid_en   (rp_prs_pasid_en),
    .rp_prs_group      (rp_prs_group),
    .rp_prs_code       (rp_prs_code),
    .prs_req_valid     (prs_req_valid),
    .prs_req_ready     (prs_req_ready),
    .prs_req_port      (prs_req_port),
    .prs_req_devid     (prs_req_devid),
    .prs_req_pasid     (prs_req_pasid),
    .prs_req_pasid_en  (prs_req_pasid_en),
    .prs_req_group     (prs_req_group),
    .prs_req_code      (prs_req_code),
    .prq_wr_valid      (prq_wr_valid),
    .prq_wr_ready      (prq_wr_ready),
    .prq_wr_addr       (prq_wr_addr),
    .prq_wr_size       (prq_wr_size),
    .prq_wr_data       (prq_wr_data),
    .prq_wr_done       (prq_wr_done),
    .st_prq_tail       (st_prq_tail),
    .st_prq_dropped    (st_prq_dropped),
    .st_pro            (st_pro),
    .prq_tail_moved    (prq_tail_moved)
  );

  iqe_fault u_fault (
    .clk                (clk),
    .rst_n              (reset_copy_fault_n),
    .rst_early_n        (engine_rst_early_n),
    .lite_reset_core_n  (lite_reset_core_n),
    .test_enable        (test_enable),
    .lite_take          (lite_take),
    .flto_clear         (wr_status_clear[4]),
    .cfg_flt_en         (cfg_flt_en),
    .cfg_flt_base       (cfg_flt_base),
    .cfg_flt_size       (cfg_flt_size),
    .cfg_flt_head       (cfg_flt_head),
    .iotlb_flt_valid    (iotlb_flt_valid),
    .iotlb_flt_ready    (iotlb_flt_ready),
    .iotlb_flt_sid      (iotlb_flt_sid),
    .iotlb_flt_pasid    (iotlb_flt_pasid),
    .iotlb_flt_pasid_en (iotlb_flt_pasid_en),
    .iotlb_flt_write    (iotlb_flt_write),
    .iotlb_flt_exec     (iotlb_flt_exec),
    .iotlb_flt_priv     (iotlb_flt_priv),
    .iotlb_flt_reason   (iotlb_flt_reason),
    .iotlb_flt_addr     (iotlb_flt_addr),
    .fault_wr_valid     (fault_wr_valid),
    .fault_wr_ready     (fault_wr_ready),
    .fault_wr_addr      (fault_wr_addr),
    .fault_wr_size      (fault_wr_size),
    .fault_wr_data      (fault_wr_data),
    .fault_wr_done      (fault_wr_done),
    .st_flt_tail        (st_flt_tail),
    .st_flt_dropped     (st_flt_dropped),
    .st_flto            (st_flto),
    .flt_tail_moved     (flt_tail_moved)
  );

  // Event sources: fault tail or a queue error, page request tail, completed wait
  assign ev_raise = {wait_event, prq_tail_moved, flt_tail_moved || ev_raise_error};

  iqe_event u_event (
    .clk               (clk),
    .rst_n             (reset_copy_event_n),
    .lite_reset_core_n (lite_reset_core_n),
    .lite_take         (lite_take),
    .ev_raise          (ev_raise),
    .cfg_ev_addr       (cfg_ev_addr),
    .cfg_ev_data       (cfg_ev_data),
    .cfg_ev_mask       (cfg_ev_mask),
    .wr_ev_complete    (wr_ev_complete),
    .event_wr_valid    (event_wr_valid),
    .event_wr_ready    (event_wr_ready),
    .event_wr_addr     (event_wr_addr),
    .event_wr_size     (event_wr_size),
    .event_wr_data     (event_wr_data),
    .st_ev_pending     (st_ev_pending),
    .st_ev_in_flight   (st_ev_in_flight)
  );

  // AXI4 write channels
  iqe_axi_wr u_axi_wr (
    .clk               (clk),
    .joint_rst_n       (joint_rst_n),
    .engine_rst_n      (reset_copy_axi_wr_n),
    .lite_reset_core_n (lite_reset_core_n),
    .test_enable       (test_enable),
    .lite_take         (lite_take),
    .wre_clear         (wr_status_clear[5]),
    .status_wr_valid   (status_wr_valid),
    .status_wr_ready   (status_wr_ready),
    .status_wr_addr    (status_wr_addr),
    .status_wr_size    (status_wr_size),
    .status_wr_data    (status_wr_data),
    .status_wr_done    (status_wr_done),
    .status_wr_error   (status_wr_error),
    .event_wr_valid    (event_wr_valid),
    .event_wr_ready    (event_wr_ready),
    .event_wr_addr     (event_wr_addr),
    .event_wr_size     (event_wr_size),
    .event_wr_data     (event_wr_data),
    .event_wr_done     (event_wr_done),
    .event_wr_error    (event_wr_error),
    .fault_wr_valid    (fault_wr_valid),
    .fault_wr_ready    (fault_wr_ready),
    .fault_wr_addr     (fault_wr_addr),
    .fault_wr_size     (fault_wr_size),
    .fault_wr_data     (fault_wr_data),
    .fault_wr_done     (fault_wr_done),
    .fault_wr_error    (fault_wr_error),
    .prq_wr_valid      (prq_wr_valid),
    .prq_wr_ready      (prq_wr_ready),
    .prq_wr_addr       (prq_wr_addr),
    .prq_wr_size       (prq_wr_size),
    .prq_wr_data       (prq_wr_data),
    .prq_wr_done       (prq_wr_done),
    .prq_wr_error      (prq_wr_error),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_bresp       (m_axi_bresp),
    .write_idle        (write_idle),
    .st_wre            (st_wre)
  );

  assign unused_write_responses = ^{status_wr_error, event_wr_done, event_wr_error, fault_wr_error, prq_wr_error};

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;
  assign unused_scan_in = ^scan_in;

endmodule
