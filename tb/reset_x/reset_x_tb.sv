// Four-state reset check: no control output of the block is unknown once the power-on reset
// has acted, with every input idle and every register starting unknown.
`timescale 1ns/1ps
module reset_x_tb;

  logic clk;
  logic rst_n;
  logic lite_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [63:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [63:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [1:0] m_axi_bresp;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic lite_phase;
  logic lk_req_valid;
  logic lk_req_ready;
  logic lk_req_fill;
  logic lk_req_pasid_cache;
  logic [3:0] lk_req_id;
  logic [15:0] lk_req_sid;
  logic [19:0] lk_req_pasid;
  logic [15:0] lk_req_did;
  logic [7:0] lk_req_epoch;
  logic [127:0] lk_req_data;
  logic lk_rsp_valid;
  logic [3:0] lk_rsp_id;
  logic lk_rsp_hit;
  logic [127:0] lk_rsp_data;
  logic [7:0] lk_rsp_epoch;
  logic [7:0] iotlb_inv_valid;
  logic [7:0] iotlb_inv_ready;
  logic [7:0] iotlb_inv_ack;
  logic [1:0] iotlb_inv_gran;
  logic [15:0] iotlb_inv_did;
  logic iotlb_inv_pasid_en;
  logic [19:0] iotlb_inv_pasid;
  logic [5:0] iotlb_inv_am;
  logic iotlb_inv_ih;
  logic [51:0] iotlb_inv_addr;
  logic [7:0] iotlb_flt_valid;
  logic [7:0] iotlb_flt_ready;
  logic [127:0] iotlb_flt_sid;
  logic [159:0] iotlb_flt_pasid;
  logic [7:0] iotlb_flt_pasid_en;
  logic [7:0] iotlb_flt_write;
  logic [7:0] iotlb_flt_exec;
  logic [7:0] iotlb_flt_priv;
  logic [63:0] iotlb_flt_reason;
  logic [415:0] iotlb_flt_addr;
  logic [3:0] rp_ats_valid;
  logic [3:0] rp_ats_ready;
  logic [63:0] rp_ats_devid;
  logic [19:0] rp_ats_itag;
  logic [207:0] rp_ats_addr;
  logic [3:0] rp_ats_size;
  logic [79:0] rp_ats_pasid;
  logic [3:0] rp_ats_pasid_en;
  logic [3:0] rp_ats_global;
  logic [3:0] rp_cpl_valid;
  logic [63:0] rp_cpl_cid;
  logic [127:0] rp_cpl_itags;
  logic [3:0] rp_prq_valid;
  logic [3:0] rp_prq_ready;
  logic [63:0] rp_prq_devid;
  logic [79:0] rp_prq_pasid;
  logic [3:0] rp_prq_pasid_en;
  logic [3:0] rp_prq_read;
  logic [3:0] rp_prq_write;
  logic [3:0] rp_prq_exec;
  logic [3:0] rp_prq_priv;
  logic [3:0] rp_prq_last;
  logic [35:0] rp_prq_group;
  logic [207:0] rp_prq_addr;
  logic [3:0] rp_prs_valid;
  logic [3:0] rp_prs_ready;
  logic [63:0] rp_prs_devid;
  logic [79:0] rp_prs_pasid;
  logic [3:0] rp_prs_pasid_en;
  logic [35:0] rp_prs_group;
  logic [15:0] rp_prs_code;

  int errors;
  int checked;

  buxton_iqe dut (.*);

  // Clock and idle inputs
  initial clk = 1'b0;
  always #0.4545 clk = ~clk;

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    {m_axi_arready, m_axi_rvalid, m_axi_rlast, m_axi_awready, m_axi_wready, m_axi_bvalid} = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_bresp = '0;
    {s_axil_awvalid, s_axil_wvalid, s_axil_bready, s_axil_arvalid, s_axil_rready} = '0;
    s_axil_awaddr = '0;
    s_axil_araddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    {lk_req_valid, lk_req_fill, lk_req_pasid_cache} = '0;
    lk_req_id = '0;
    lk_req_sid = '0;
    lk_req_pasid = '0;
    lk_req_did = '0;
    lk_req_epoch = '0;
    lk_req_data = '0;
    iotlb_inv_ready = '0;
    iotlb_inv_ack = '0;
    iotlb_flt_valid = '0;
    iotlb_flt_sid = '0;
    iotlb_flt_pasid = '0;
    iotlb_flt_pasid_en = '0;
    iotlb_flt_write = '0;
    iotlb_flt_exec = '0;
    iotlb_flt_priv = '0;
    iotlb_flt_reason = '0;
    iotlb_flt_addr = '0;
    rp_ats_ready = '0;
    rp_cpl_valid = '0;
    rp_cpl_cid = '0;
    rp_cpl_itags = '0;
    rp_prq_valid = '0;
    rp_prq_devid = '0;
    rp_prq_pasid = '0;
    rp_prq_pasid_en = '0;
    rp_prq_read = '0;
    rp_prq_write = '0;
    rp_prq_exec = '0;
    rp_prq_priv = '0;
    rp_prq_last = '0;
    rp_prq_group = '0;
    rp_prq_addr = '0;
    rp_prs_ready = '0;
  end

  // Control outputs
  // Valids, readies, the phase and the scan outputs; data outputs may stay unknown while
  // their valid is low.
  task automatic check_controls();
    logic [63:0] controls;
    controls = {m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_wlast,
                m_axi_bready, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                s_axil_rvalid, lite_phase, lk_req_ready, lk_rsp_valid, iotlb_inv_valid,
                iotlb_flt_ready, rp_ats_valid, rp_prq_ready, rp_prs_valid, scan_out};
    checked++;
    if ($isunknown(controls)) begin
      errors++;
      if (errors <= 10)
        $display("unknown control output at %0t: %b", $time, controls);
    end
  endtask

  // Power-on reset, then a core reset alone and a register-domain reset alone
  initial begin
    errors = 0;
    checked = 0;
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    repeat (2000) begin
      @(negedge clk);
      check_controls();
    end
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    lite_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    lite_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    repeat (1000) begin
      @(negedge clk);
      check_controls();
    end
    if (errors == 0)
      $display("1 passed, 0 failed (%0d cycles checked)", checked);
    else
      $display("0 passed, 1 failed (%0d of %0d cycles with an unknown control output)", errors, checked);
    if (errors != 0)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
