// Top-level testbench of buxton_iqe: runs one case file of tests/cases against the models

module buxton_iqe_tb;
  import iqe_tb_pkg::*;

  localparam int MAX_COMMANDS = 16384;

  // Clock and resets
  logic clk;
  logic rst_n;
  logic lite_rst_n;
  logic test_mode;
  real period_ns;
  real high_ns;
  real low_ns;

  // Engine ports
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
  logic          m_axi_awvalid;
  logic          m_axi_awready;
  logic [63:0]   m_axi_awaddr;
  logic [7:0]    m_axi_awlen;
  logic [2:0]    m_axi_awsize;
  logic          m_axi_wvalid;
  logic          m_axi_wready;
  logic [255:0]  m_axi_wdata;
  logic [31:0]   m_axi_wstrb;
  logic          m_axi_wlast;
  logic          m_axi_bvalid;
  logic          m_axi_bready;
  logic [1:0]    m_axi_bresp;
  logic          s_axil_awvalid;
  logic          s_axil_awready;
  logic [11:0]   s_axil_awaddr;
  logic          s_axil_wvalid;
  logic          s_axil_wready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  logic          s_axil_bvalid;
  logic          s_axil_bready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_arvalid;
  logic          s_axil_arready;
  logic [11:0]   s_axil_araddr;
  logic          s_axil_rvalid;
  logic          s_axil_rready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          lite_phase;
  logic          lk_req_valid;
  logic          lk_req_ready;
  logic          lk_req_fill;
  logic          lk_req_pasid_cache;
  logic [3:0]    lk_req_id;
  logic [15:0]   lk_req_sid;
  logic [19:0]   lk_req_pasid;
  logic [15:0]   lk_req_did;
  logic [7:0]    lk_req_epoch;
  logic [127:0]  lk_req_data;
  logic          lk_rsp_valid;
  logic [3:0]    lk_rsp_id;
  logic          lk_rsp_hit;
  logic [127:0]  lk_rsp_data;
  logic [7:0]    lk_rsp_epoch;
  logic [7:0]    iotlb_inv_valid;
  logic [7:0]    iotlb_inv_ready;
  logic [7:0]    iotlb_inv_ack;
  logic [1:0]    iotlb_inv_gran;
  logic [15:0]   iotlb_inv_did;
  logic          iotlb_inv_pasid_en;
  logic [19:0]   iotlb_inv_pasid;
  logic [5:0]    iotlb_inv_am;
  logic          iotlb_inv_ih;
  logic [51:0]   iotlb_inv_addr;
  logic [7:0]    iotlb_flt_valid;
  logic [7:0]    iotlb_flt_ready;
  logic [127:0]  iotlb_flt_sid;
  logic [159:0]  iotlb_flt_pasid;
  logic [7:0]    iotlb_flt_pasid_en;
  logic [7:0]    iotlb_flt_write;
  logic [7:0]    iotlb_flt_exec;
  logic [7:0]    iotlb_flt_priv;
  logic [63:0]   iotlb_flt_reason;
  logic [415:0]  iotlb_flt_addr;
  logic [3:0]    rp_ats_valid;
  logic [3:0]    rp_ats_ready;
  logic [63:0]   rp_ats_devid;
  logic [19:0]   rp_ats_itag;
  logic [207:0]  rp_ats_addr;
  logic [3:0]    rp_ats_size;
  logic [79:0]   rp_ats_pasid;
  logic [3:0]    rp_ats_pasid_en;
  logic [3:0]    rp_ats_global;
  logic [3:0]    rp_cpl_valid;
  logic [63:0]   rp_cpl_cid;
  logic [127:0]  rp_cpl_itags;
  logic [3:0]    rp_prq_valid;
  logic [3:0]    rp_prq_ready;
  logic [63:0]   rp_prq_devid;
  logic [79:0]   rp_prq_pasid;
  logic [3:0]    rp_prq_pasid_en;
  logic [3:0]    rp_prq_read;
  logic [3:0]    rp_prq_write;
  logic [3:0]    rp_prq_exec;
  logic [3:0]    rp_prq_priv;
  logic [3:0]    rp_prq_last;
  logic [35:0]   rp_prq_group;
  logic [207:0]  rp_prq_addr;
  logic [3:0]    rp_prs_valid;
  logic [3:0]    rp_prs_ready;
  logic [63:0]   rp_prs_devid;
  logic [79:0]   rp_prs_pasid;
  logic [3:0]    rp_prs_pasid_en;
  logic [35:0]   rp_prs_group;
  logic [15:0]   rp_prs_code;
  logic [15:0]   scan_out;

  buxton_iqe dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .lite_rst_n         (lite_rst_n),
    .test_mode          (test_mode),
    .scan_en            (1'b0),
    .scan_in            (16'h0000),
    .scan_out           (scan_out),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arsize       (m_axi_arsize),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .m_axi_awvalid      (m_axi_awvalid),
    .m_axi_awready      (m_axi_awready),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_awsize       (m_axi_awsize),
    .m_axi_wvalid       (m_axi_wvalid),
    .m_axi_wready       (m_axi_wready),
    .m_axi_wdata        (m_axi_wdata),
    .m_axi_wstrb        (m_axi_wstrb),
    .m_axi_wlast        (m_axi_wlast),
    .m_axi_bvalid       (m_axi_bvalid),
    .m_axi_bready       (m_axi_bready),
    .m_axi_bresp        (m_axi_bresp),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .lite_phase         (lite_phase),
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
    .rp_ats_valid       (rp_ats_valid),
    .rp_ats_ready       (rp_ats_ready),
    .rp_ats_devid       (rp_ats_devid),
    .rp_ats_itag        (rp_ats_itag),
    .rp_ats_addr        (rp_ats_addr),
    .rp_ats_size        (rp_ats_size),
    .rp_ats_pasid       (rp_ats_pasid),
    .rp_ats_pasid_en    (rp_ats_pasid_en),
    .rp_ats_global      (rp_ats_global),
    .rp_cpl_valid       (rp_cpl_valid),
    .rp_cpl_cid         (rp_cpl_cid),
    .rp_cpl_itags       (rp_cpl_itags),
    .rp_prq_valid       (rp_prq_valid),
    .rp_prq_ready       (rp_prq_ready),
    .rp_prq_devid       (rp_prq_devid),
    .rp_prq_pasid       (rp_prq_pasid),
    .rp_prq_pasid_en    (rp_prq_pasid_en),
    .rp_prq_read        (rp_prq_read),
    .rp_prq_write       (rp_prq_write),
    .rp_prq_exec        (rp_prq_exec),
    .rp_prq_priv        (rp_prq_priv),
    .rp_prq_last        (rp_prq_last),
    .rp_prq_group       (rp_prq_group),
    .rp_prq_addr        (rp_prq_addr),
    .rp_prs_valid       (rp_prs_valid),
    .rp_prs_ready       (rp_prs_ready),
    .rp_prs_devid       (rp_prs_devid),
    .rp_prs_pasid       (rp_prs_pasid),
    .rp_prs_pasid_en    (rp_prs_pasid_en),
    .rp_prs_group       (rp_prs_group),
    .rp_prs_code        (rp_prs_code)
  );

  iqe_tb_axi_memory u_memory (
    .clk     (clk),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bresp   (m_axi_bresp)
  );

  iqe_tb_lite_master u_lite (
    .clk        (clk),
    .lite_phase (lite_phase),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .awaddr     (s_axil_awaddr),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .bresp      (s_axil_bresp),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .araddr     (s_axil_araddr),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp)
  );

  iqe_tb_lite_phase u_lite_phase (
    .clk          (clk),
    .lite_phase   (lite_phase),
    .port_inputs  ({s_axil_awvalid, s_axil_awaddr, s_axil_wvalid, s_axil_wdata, s_axil_wstrb, s_axil_bready,
                    s_axil_arvalid, s_axil_araddr, s_axil_rready}),
    .port_outputs ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                    s_axil_rdata, s_axil_rresp})
  );

  iqe_tb_lookup u_lookup (
    .clk             (clk),
    .req_valid       (lk_req_valid),
    .req_ready       (lk_req_ready),
    .req_fill        (lk_req_fill),
    .req_pasid_cache (lk_req_pasid_cache),
    .req_id          (lk_req_id),
    .req_sid         (lk_req_sid),
    .req_pasid       (lk_req_pasid),
    .req_did         (lk_req_did),
    .req_epoch       (lk_req_epoch),
    .req_data        (lk_req_data),
    .rsp_valid       (lk_rsp_valid),
    .rsp_id          (lk_rsp_id),
    .rsp_hit         (lk_rsp_hit),
    .rsp_data        (lk_rsp_data),
    .rsp_epoch       (lk_rsp_epoch)
  );

  iqe_tb_iotlb_slices u_slices (
    .clk          (clk),
    .inv_valid    (iotlb_inv_valid),
    .inv_ready    (iotlb_inv_ready),
    .inv_ack      (iotlb_inv_ack),
    .inv_gran     (iotlb_inv_gran),
    .inv_did      (iotlb_inv_did),
    .inv_pasid_en (iotlb_inv_pasid_en),
    .inv_pasid    (iotlb_inv_pasid),
    .inv_am       (iotlb_inv_am),
    .inv_ih       (iotlb_inv_ih),
    .inv_addr     (iotlb_inv_addr),
    .flt_valid    (iotlb_flt_valid),
    .flt_ready    (iotlb_flt_ready),
    .flt_sid      (iotlb_flt_sid),
    .flt_pasid    (iotlb_flt_pasid),
    .flt_pasid_en (iotlb_flt_pasid_en),
    .flt_write    (iotlb_flt_write),
    .flt_exec     (iotlb_flt_exec),
    .flt_priv     (iotlb_flt_priv),
    .flt_reason   (iotlb_flt_reason),
    .flt_addr     (iotlb_flt_addr)
  );

  iqe_tb_root_ports u_ports (
    .clk          (clk),
    .ats_valid    (rp_ats_valid),
    .ats_ready    (rp_ats_ready),
    .ats_devid    (rp_ats_devid),
    .ats_itag     (rp_ats_itag),
    .ats_addr     (rp_ats_addr),
    .ats_size     (rp_ats_size),
    .ats_pasid    (rp_ats_pasid),
    .ats_pasid_en (rp_ats_pasid_en),
    .ats_global   (rp_ats_global),
    .cpl_valid    (rp_cpl_valid),
    .cpl_cid      (rp_cpl_cid),
    .cpl_itags    (rp_cpl_itags),
    .prq_valid    (rp_prq_valid),
    .prq_ready    (rp_prq_ready),
    .prq_devid    (rp_prq_devid),
    .prq_pasid    (rp_prq_pasid),
    .prq_pasid_en (rp_prq_pasid_en),
    .prq_read     (rp_prq_read),
    .prq_write    (rp_prq_write),
    .prq_exec     (rp_prq_exec),
    .prq_priv     (rp_prq_priv),
    .prq_last     (rp_prq_last),
    .prq_group    (rp_prq_group),
    .prq_addr     (rp_prq_addr),
    .prs_valid    (rp_prs_valid),
    .prs_ready    (rp_prs_ready),
    .prs_devid    (rp_prs_devid),
    .prs_pasid    (rp_prs_pasid),
    .prs_pasid_en (rp_prs_pasid_en),
    .prs_group    (rp_prs_group),
    .prs_code     (rp_prs_code)
  );

  // Clock
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // Cycle count, clk_lite edges and the divider's phase
  bit lite_phase_seen = 0;
  bit lite_phase_before = 0;
  longint watchdog_cycles;

  always @(posedge clk) begin
    lite_phase_seen = lite_phase === 1'b1;
    if (armed && !(cycle >= joint_fall_cycle && cycle <= joint_fall_cycle + 12)) begin
      if (lite_phase === lite_phase_before || $isunknown(lite_phase))
        fail($sformatf("lite_phase %b does not alternate", lite_phase));
    end
    lite_phase_before = lite_phase;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL cycle %0d: watchdog: the run did not end within %0d cycles", cycle, watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (lite_phase_seen)
      lite_edges++;
    if (cycle == 8)
      armed = 1;
    if (cycle == 24)
      lite_armed = 1;
  end

  // Resets, applied between clock edges
  // The counts are read just after the falling edge, once every process of that edge has run
  task automatic reset_assert(int kind);
    @(negedge clk);
    #0.001;
    note($sformatf("reset %s asserted", kind == 1 ? "core" : kind == 2 ? "register-domain" : "joint"));
    iq_enabled = 0;
    resets_asserted++;
    if (kind == 1 || kind == 3) begin
      rst_n = 0;
      core_in_reset = 1;
      core_fall_cycle = cycle;
      core_reset_asserted();
    end
    if (kind == 2 || kind == 3) begin
      lite_rst_n = 0;
      lite_in_reset = 1;
      lite_fall_edge = lite_edges;
    end
    if (kind == 3) begin
      joint_fall_cycle = cycle;
      joint_reset_count++;
    end
  endtask

  task automatic reset_release(int kind, longint quarantine);
    @(negedge clk);
    #0.001;
    note($sformatf("reset %s released", kind == 1 ? "core" : kind == 2 ? "register-domain" : "joint"));
    if (kind == 1 || kind == 3) begin
      rst_n = 1;
      core_in_reset = 0;
      core_rise_cycle = cycle;
      quarantine_end = kind == 1 ? cycle + ENGINE_LEAVES + quarantine : 0;
    end
    if (kind == 2 || kind == 3) begin
      lite_rst_n = 1;
      lite_in_reset = 0;
      lite_rise_edge = lite_edges;
    end
    if (kind == 3)
      joint_rise_cycle = cycle;
  endtask

  // Test mode, entered and left after the falling clk edge of a cycle that ends on a clk_lite
  // rising edge. The divided clock is low there, so the register clock changes without a pulse,
  // and the register master drives its real inputs in that cycle rather than noise, which the
  // slave would take at the first edge of test mode.
  task automatic set_test_mode(bit on);
    @(negedge clk);
    while (lite_phase !== 1'b1)
      @(negedge clk);
    #0.001;
    note($sformatf("test mode %s", on ? "entered" : "left"));
    test_mode = on;
    test_mode_on = on;
  endtask

  // Register accesses through the AXI4-Lite master
  int lite_issued = 0;
  longint timestamp = 0;
  int completion_issued = 0;

  task automatic lite_access(int kind, logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, int resp,
                             logic [31:0] mask, logic [31:0] expected, longint timeout, int watch, bit wait_done);
    lite_request_t request;
    request.kind = kind;
    request.addr = addr;
    request.data = data;
    request.strobe = strobe;
    request.resp = resp;
    request.mask = mask;
    request.expected = expected;
    request.timeout = timeout;
    request.watch = watch;
    lite_queue.push_back(request);
    lite_issued++;
    if (wait_done) begin
      longint start;
      start = cycle;
      while (lite_done < lite_issued) begin
        @(posedge clk);
        if (cycle > start + timeout + 20000) begin
          fail($sformatf("register access to %03x did not finish", addr));
          break;
        end
      end
    end
  endtask

  // Barrier: every expectation met and every model idle for a while
  task automatic quiet(longint limit, bit activity_only = 0);
    longint start;
    int idle;
    start = cycle;
    idle = 0;
    while (idle < 64) begin
      @(posedge clk);
      #0;
      if ((activity_only || exp_queues_empty()) && !axi_busy && !rp_busy && !slices_busy && !lookup_busy && !lite_busy)
        idle++;
      else
        idle = 0;
      if (cycle > start + limit) begin
        fail($sformatf("barrier not reached after %0d cycles:%s%s%s%s%s%s", limit, pending_expectations(),
                       axi_busy ? " AXI busy" : "", rp_busy ? " root ports busy" : "",
                       slices_busy ? " slices busy" : "", lookup_busy ? " lookup busy" : "",
                       lite_busy ? " register port busy" : ""));
        return;
      end
    end
    if (!activity_only)
      purge_may_drop();
    trace_note($sformatf("barrier reached after %0d cycles", cycle - start));
  endtask

  function automatic void push_request(logic [511:0] w);
    request_t r;
    int port;
    int flags;
    port = int'(w[15:8]);
    flags = int'(w[31:16]);
    r = '{default: 0};
    r.port = port;
    r.devid = w[47:32];
    r.itag = w[52:48];
    r.itag_any = w[53];
    r.size = w[54];
    r.pasid_en = w[55];
    r.global_bit = w[56];
    r.silent = w[57];
    r.auto_answer = w[58];
    r.addr = w[115:64];
    r.pasid = w[147:128];
    r.desc_index = int'(w[190:160]);
    r.may_drop = (flags & XF_MAY_DROP) != 0;
    r.fence = (flags & XF_FENCE) != 0;
    r.ghost = (flags & XF_GHOST) != 0;
    r.fence_devtlb = int'(w[215:192]);
    r.fence_iotlb = int'(w[239:216]);
    r.push_cycle = cycle;
    if (predicting) begin
      int entry;
      entry = -1;
      for (int i = 0; i < sb_entries; i++)
        if (!predicted_used.exists(i) && !predicted_held[r.devid].exists(i % 32)) begin
          entry = i;
          break;
        end
      if (entry < 0)
        predicting = 0;
      else begin
        if (!r.itag_any && r.itag != 5'(entry % 32))
          fail($sformatf("bench: the case file gives ITag %0d where the allocation rule gives %0d", r.itag, entry % 32));
        r.itag = 5'(entry % 32);
        r.itag_any = 0;
        predicted_used[entry] = 1;
        predicted_held[r.devid][entry % 32] = 1;
      end
    end
    requests[request_next] = r;
    if (!r.ghost)
      ats_queue[port].push_back(request_next);
    request_next++;
  endfunction

  function automatic void push_iotlb(logic [511:0] w);
    iotlb_t e;
    int flags;
    flags = int'(w[31:16]);
    e = '{default: 0};
    e.check_did = w[8];
    e.check_pasid = w[9];
    e.check_ih = w[10];
    e.gran = w[33:32];
    e.pasid_en = w[34];
    e.ih = w[35];
    e.am = w[45:40];
    e.did = w[63:48];
    e.addr = w[115:64];
    e.pasid = w[147:128];
    e.desc_index = int'(w[190:160]);
    e.may_drop = (flags & XF_MAY_DROP) != 0;
    e.fence = (flags & XF_FENCE) != 0;
    e.fence_devtlb = int'(w[215:192]);
    e.fence_iotlb = int'(w[239:216]);
    iotlbs[iotlb_next] = e;
    iotlb_queue.push_back(iotlb_next);
    iotlb_next++;
  endfunction

  function automatic void push_prs(logic [511:0] w);
    prs_t e;
    int flags;
    flags = int'(w[31:16]);
    e.devid = w[47:32];
    e.code = w[51:48];
    e.pasid_en = w[52];
    e.automatic_response = w[53];
    e.pasid = w[83:64];
    e.group = w[136:128];
    e.may_drop = (flags & XF_MAY_DROP) != 0;
    e.fence = (flags & XF_FENCE) != 0;
    e.fence_devtlb = int'(w[215:192]);
    e.fence_iotlb = int'(w[239:216]);
    if (e.automatic_response)
      prs_auto_queue[w[15:8]].push_back(e);
    else
      prs_queue[w[15:8]].push_back(e);
  endfunction

  function automatic void push_status(logic [511:0] w);
    status_t e;
    int flags;
    flags = int'(w[31:16]);
    e.addr = w[127:64];
    e.data = w[159:128];
    e.devtlb_before = int'(w[215:192]);
    e.iotlb_before = int'(w[239:216]);
    e.fence = (flags & XF_FENCE) != 0;
    e.event_flag = (flags & XF_EVENT) != 0;
    e.lk_idle = (flags & XF_LK_IDLE) != 0;
    e.may_drop = (flags & XF_MAY_DROP) != 0;
    status_queue.push_back(e);
  endfunction

  function automatic void push_completion(bit raw, int port, logic [15:0] cid, logic [31:0] itags, int count,
                                          logic [255:0] seqs, bit separate, int save_slot, bit from_slot);
    completion_cmd_t command;
    command.raw = raw;
    command.repeats = 1;
    command.port = port;
    command.cid = cid;
    command.itags = itags;
    command.separate = separate;
    command.save_slot = save_slot;
    command.from_slot = from_slot;
    for (int i = 0; i < count; i++)
      command.seqs.push_back(int'(seqs[i*32 +: 32]));
    completion_cmds.push_back(command);
    completion_issued++;
  endfunction

  // Measurements for the figures
  function automatic void measure(int kind, int first, int count);
    real value;
    case (kind)
      0: begin
        // Requests leave in waves of one scoreboard's worth, one wave a round trip, so the
        // window starts at the second wave and spans whole waves
        if (first == 0) begin
          first = sb_entries;
          count = ((ats_times.size() - 1 - first) / sb_entries) * sb_entries;
        end
        if (count <= 0 || ats_times.size() <= first + count) begin
          fail($sformatf("only %0d ATS requests for the device-TLB figure", ats_times.size()));
          return;
        end
        value = real'(ats_times[first + count] - ats_times[first]) / real'(count);
        $display("FIGURE devtlb_cycles_per_inv %.3f", value);
        $display("note: %0d scoreboard entries", sb_entries);
        // Entries over the 2,048-cycle answer plus 32 cycles of the engine's own
        if (value > 2080.0 / real'(sb_entries))
          fail($sformatf("%.3f cycles a device-TLB invalidation, above %.3f for %0d entries", value,
                         2080.0 / real'(sb_entries), sb_entries));
      end
      1: begin
        if (iotlb_times.size() <= first + count) begin
          fail($sformatf("only %0d IOTLB invalidations for the decode figure", iotlb_times.size()));
          return;
        end
        value = real'(iotlb_times[first + count] - iotlb_times[first]) / real'(count);
        $display("FIGURE decode_cycles_per_desc %.3f", value);
        if (value > 1.05)
          fail($sformatf("%.3f cycles a descriptor over buffered descriptors, above 1.05", value));
      end
      default: begin
        if (lookup_latency_max == 0)
          fail("no lookup answered for the latency figure");
        $display("FIGURE lookup_latency_cycles %0d", lookup_latency_max);
      end
    endcase
  endfunction

  // Command interpreter
  logic [511:0] script [MAX_COMMANDS];

  task automatic run_command(logic [511:0] w, output bit finished);
    byte op;
    int unit;
    int flags;
    logic [31:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [63:0] d;
    logic [255:0] data;
    op = w[7:0];
    unit = int'(w[15:8]);
    flags = int'(w[31:16]);
    a = w[63:32];
    b = w[127:64];
    c = w[191:128];
    d = w[255:192];
    data = w[511:256];
    finished = 0;

    // Lookups keep their place among the other stimulus unless sent in the background
    if (!(op == OP_LK || op == OP_MARK || op == OP_HEADER || op == OP_CFG || (op >= OP_EXP_ATS && op <= OP_EXP_EXCLUDE))) begin
      longint start;
      start = cycle;
      while (lookup_foreground > 0) begin
        @(posedge clk);
        if (cycle > start + 100000) begin
          fail("lookups were not accepted");
          break;
        end
      end
    end

    case (op)
      OP_END: finished = 1;
      OP_HEADER: if (int'(a) != FORMAT_VERSION) fail($sformatf("case file format %0d, bench reads %0d", a, FORMAT_VERSION));
      OP_WAIT: begin
        if (flags[0])
          while (cycle < timestamp + longint'(a))
            @(posedge clk);
        else
          repeat (int'(a)) @(posedge clk);
      end
      OP_TIMESTAMP: timestamp = cycle;
      OP_QUIET: quiet(longint'(a), flags[0]);
      OP_COUNT: begin
        if (flags & 1)
          snapshot = counters;
        else begin
          longint start;
          start = cycle;
          while (counters[unit] < snapshot[unit] + longint'(a)) begin
            @(posedge clk);
            if (cycle > start + longint'(b)) begin
              fail($sformatf("counter %0d reached %0d of %0d within %0d cycles", unit, counters[unit] - snapshot[unit], a, b));
              break;
            end
          end
        end
      end
      OP_MARK: note($sformatf("mark %h", a));
      OP_PREDICT: begin
        predicting = a[0];
        predicted_used.delete();
        predicted_held.delete();
      end
      OP_CFG: begin
        if (unit == 1)
          ats_timeout = int'(a);
        else if (unit == 2)
          watchdog_cycles = cycle + longint'(a);
      end
      // c, if not 0, reads STATUS alongside the write, c - 1 clk_lite cycles after the write is taken
      OP_RW: lite_access(LITE_WRITE, a[11:0], b[31:0], 4'(unit), flags, '0, '0, 0, int'(c[7:0]) - 1, 1);
      OP_RR: lite_access(LITE_READ, a[11:0], '0, 4'hF, 0, b[31:0], c[31:0], 0, -1, 1);
      OP_RPOLL: lite_access(LITE_POLL, a[11:0], '0, 4'hF, 0, b[31:0], c[31:0], longint'(d), -1, 1);
      // c holds the write's response for that many clk_lite cycles
      OP_RW_ASYNC: lite_access(LITE_WRITE, a[11:0], b[31:0], 4'hF, flags, '0, '0, longint'(c), -1, 0);
      OP_LITE_SYNC: wait_until_lite(200000);
      OP_PROBE_WRITE: lite_access(LITE_PROBE, a[11:0], b[31:0], 4'hF, 0, '0, '0, 0, -1, 1);
      OP_MEMW: memory[longint'(b >> 5)] = data;
      OP_AXI_CFG: begin
        case (int'(a))
          0: begin axi_read_latency_min = int'(b); axi_read_latency_max = int'(c); end
          1: axi_arready_probability = int'(b);
          2: axi_rvalid_probability = int'(b);
          3: axi_awready_probability = int'(b);
          4: axi_wready_probability = int'(b);
          5: begin axi_b_latency_min = int'(b); axi_b_latency_max = int'(c); end
          default: ;
        endcase
      end
      OP_AXI_ERR: begin
        if (unit == 0) begin
          read_error_low = b;
          read_error_high = c;
          read_error_resp = a[1:0];
        end else begin
          write_error_low = b;
          write_error_high = c;
          write_error_resp = a[1:0];
        end
      end
      OP_EXP_ATS: push_request(w);
      OP_EXP_IOTLB: push_iotlb(w);
      OP_EXP_PRS: push_prs(w);
      OP_EXP_STATUS: push_status(w);
      OP_EXP_PRQREC: begin
        record_t e;
        e.record = data;
        e.may_drop = (flags & XF_MAY_DROP) != 0;
        prq_queue[unit].push_back(e);
      end
      OP_EXP_FLTREC: begin
        record_t e;
        e.record = {128'b0, data[127:0]};
        e.may_drop = (flags & XF_MAY_DROP) != 0;
        flt_queue[unit].push_back(e);
      end
      OP_RING_CFG: begin
        ring_log2[unit] = int'(a);
        ring_base[unit] = b;
        ring_next[unit] = int'(c);
        // A ring set up again with nothing outstanding starts a new stream of records
        for (int k = 0; k < 8; k++) begin
          if (unit == 0 && k < 4 && prq_queue[k].size() == 0)
            prq_truncated[k] = 0;
          if (unit == 1 && flt_queue[k].size() == 0)
            flt_truncated[k] = 0;
        end
      end
      OP_EV_CFG: begin
        ev_addr[unit] = b;
        ev_data[unit] = c[31:0];
      end
      OP_EV_COUNT: if (ev_messages[unit] != int'(a))
        fail($sformatf("event source %0d sent %0d messages, expected %0d", unit, ev_messages[unit], a));
      OP_EV_ZERO: for (int s = 0; s < 3; s++) ev_messages[s] = 0;
      OP_EXP_EXCLUDE: requests[int'(a)].excluded = 1;
      OP_CPL: begin
        push_completion(1, unit, a[15:0], b[31:0], 0, '0, 0, -1, 0);
        wait_completions();
      end
      OP_CPL_SEQS: begin
        push_completion(0, 0, '0, '0, int'(a), data, flags[0], -1, 0);
        wait_completions();
      end
      OP_CPL_DUP: begin
        request_t r;
        r = requests[int'(a)];
        if (!r.completed)
          fail($sformatf("bench: no completion of request %0d to repeat", a));
        push_completion(1, r.cpl_port, r.cpl_cid, r.cpl_itags, 0, '0, 0, -1, 0);
        wait_completions();
      end
      OP_CPL_SAVE: begin
        push_completion(0, 0, '0, '0, int'(a), data, 0, unit, 0);
        wait_completions();
      end
      OP_CPL_SAVED: begin
        push_completion(0, 0, '0, '0, 0, '0, 0, unit, 1);
        wait_completions();
      end
      OP_RP_CFG: begin
        for (int p = 0; p < 4; p++)
          if (unit == 255 || unit == p)
            case (int'(a))
              0: rp_ready_probability[p] = int'(b);
              1: rp_auto[p] = b[0];
              2: begin rp_delay_min[p] = int'(b[15:0]); rp_delay_max[p] = int'(b[31:16]); end
              3: rp_coalesce[p] = int'(b);
              default: ;
            endcase
      end
      OP_RP_SILENT: begin
        if (b[0])
          silent_device[a[15:0]] = 1;
        else if (silent_device.exists(a[15:0]))
          silent_device.delete(a[15:0]);
      end
      OP_PRQ: begin
        page_request_t e;
        e.devid = a[15:0];
        e.pasid_en = a[16];
        e.read = a[17];
        e.write = a[18];
        e.execute = a[19];
        e.priv = a[20];
        e.last = a[21];
        e.addr = b[51:0];
        e.pasid = c[19:0];
        e.group = d[8:0];
        prq_inject[unit].push_back(e);
      end
      OP_PRS_CFG: prs_ready_probability[unit] = int'(a);
      OP_PRQ_BULK: begin
        page_request_t e;
        e.devid = a[15:0];
        e.pasid_en = 0;
        e.read = 1;
        e.write = 0;
        e.execute = 0;
        e.priv = 0;
        e.last = 0;
        e.pasid = '0;
        for (int i = 0; i < int'(b); i++) begin
          e.group = 9'(i);
          e.addr = 52'(i);
          prq_inject[unit].push_back(e);
        end
      end
      OP_FLT_BULK: begin
        fault_t e;
        e.sid = a[15:0];
        e.pasid_en = 0;
        e.pasid = '0;
        e.write = 0;
        e.execute = 0;
        e.priv = 0;
        for (int i = 0; i < int'(b); i++) begin
          e.reason = 8'(i);
          e.addr = 52'(i);
          flt_inject[unit].push_back(e);
        end
      end
      OP_CPL_BULK: begin
        push_completion(1, unit, a[15:0], b[31:0], 0, '0, 0, -1, 0);
        completion_cmds[$].repeats = int'(c);
        wait_completions();
      end
      OP_FLT: begin
        fault_t e;
        e.sid = a[15:0];
        e.pasid_en = a[16];
        e.write = a[17];
        e.execute = a[18];
        e.priv = a[19];
        e.reason = a[31:24];
        e.addr = b[51:0];
        e.pasid = c[19:0];
        flt_inject[unit].push_back(e);
      end
      OP_SLICE_CFG: begin
        for (int s = 0; s < 8; s++)
          if (unit == 255 || unit == s)
            case (int'(a))
              0: slice_ready_probability[s] = int'(b);
              1: begin slice_ack_min[s] = int'(b[15:0]); slice_ack_max[s] = int'(b[31:16]); end
              default: ;
            endcase
      end
      OP_LK: begin
        lookup_t e;
        while (lookup_queue.size() > 1024)
          @(posedge clk);
        e.fill = unit[0];
        e.pasid_cache = unit[1];
        e.learn = flags[0];
        e.background = flags[1];
        if (!e.background)
          lookup_foreground++;
        e.sid = a[15:0];
        e.id = a[19:16];
        e.pasid = b[19:0];
        e.did = b[47:32];
        e.epoch = c[7:0];
        e.hit_mode = int'(c[1:0]);
        e.epoch_low = c[15:8];
        e.epoch_high = c[23:16];
        e.data = data[127:0];
        lookup_queue.push_back(e);
      end
      OP_LK_READY_FALLS: begin
        longint start;
        start = cycle;
        while (lk_req_ready !== 1'b0) begin
          @(posedge clk);
          if (cycle > start + longint'(a)) begin
            fail($sformatf("lk_req_ready still high %0d cycles after a walk became due", a));
            break;
          end
        end
        // A global walk writes every set once, so the port stays closed at least that long
        trace_note("lk_req_ready fell for a walk");
        start = cycle;
        while (cycle < start + longint'(b)) begin
          @(posedge clk);
          if (lk_req_ready === 1'b1) begin
            fail($sformatf("lk_req_ready rose %0d cycles into a walk of %0d sets", cycle - start, b));
            break;
          end
        end
      end
      OP_RESET: begin
        reset_assert(unit);
        repeat (int'(a)) @(posedge clk);
        reset_release(unit, longint'(b));
      end
      OP_RESET_ASSERT: reset_assert(unit);
      OP_RESET_RELEASE: reset_release(unit, longint'(b));
      OP_TEST_MODE: set_test_mode(unit[0]);
      OP_MEASURE: measure(unit, int'(a), int'(b));
      default: fail($sformatf("unknown command %h", op));
    endcase
  endtask

  task automatic wait_completions();
    longint start;
    start = cycle;
    while (completion_cmds_done < completion_issued) begin
      @(posedge clk);
      if (cycle > start + 100000) begin
        fail("bench: completion commands did not finish");
        return;
      end
    end
  endtask

  task automatic wait_until_lite(longint limit);
    longint start;
    start = cycle;
    while (lite_done < lite_issued) begin
      @(posedge clk);
      if (cycle > start + limit) begin
        fail("register accesses did not finish");
        return;
      end
    end
  endtask

  initial begin
    string path;
    int seed;
    int count;
    bit finished;
    rst_n = 0;
    lite_rst_n = 0;
    test_mode = 0;
    core_in_reset = 1;
    lite_in_reset = 1;
    core_fall_cycle = 0;
    joint_fall_cycle = 0;
    lite_fall_edge = 0;
    watchdog_cycles = 600000;
    keep_going = $test$plusargs("keep_going");
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    seed_rng(seed);
    if (test_name == "random")
      path = $sformatf("tests/cases/random_%0d.hex", seed);
    else
      path = $sformatf("tests/cases/%s.hex", test_name);
    for (int i = 0; i < MAX_COMMANDS; i++)
      script[i] = '0;
    $readmemh(path, script);
    $display("run %s, seed %0d, period %.3f ns, case file %s", test_name, seed, period_ns, path);
    if (script[0][7:0] != OP_HEADER) begin
      fail($sformatf("case file %s is missing or has no header", path));
      $finish;
    end

    // Power-on reset, at least 32 cycles with the clock running
    repeat (40) @(posedge clk);
    reset_release(3, 0);
    repeat (40) @(posedge clk);

    count = 0;
    for (int i = 0; i < MAX_COMMANDS; i++) begin
      // A block that needs more scoreboard entries than the engine has is left out
      if (script[i][7:0] == OP_IF_SB) begin
        if (sb_entries < int'(script[i][63:32])) begin
          note($sformatf("%0d commands left out: they need %0d scoreboard entries", script[i][127:64],
                         script[i][63:32]));
          i += int'(script[i][127:64]);
        end
        continue;
      end
      run_command(script[i], finished);
      count++;
      if (finished)
        break;
    end
    quiet(100000);
    if (!exp_queues_empty())
      fail($sformatf("expected outcomes never appeared:%s", pending_expectations()));
    $display("%0d commands, %0d cycles: %0d ATS requests, %0d IOTLB invalidations, %0d acknowledgments, %0d status writes, %0d page request and %0d fault records, %0d events, %0d page group responses, %0d lookups checked",
             count, cycle, counters[CNT_ATS], counters[CNT_IOTLB], counters[CNT_ACK], counters[CNT_STATUS],
             counters[CNT_PRQREC], counters[CNT_FLTREC], counters[CNT_EVENT], counters[CNT_PRS], lookups_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
