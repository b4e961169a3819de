// The register file, the event sources, the reset synchronizers, the reset control and the
// clock divider, joined as in buxton_iqe, with the other units' signals as ports
module iqe_event_cone (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          lite_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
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
  input  logic          fetch_idle,
  input  logic          write_idle,
  output logic          core_reset_n,
  output logic          lite_reset_core_n,
  output logic          engine_rst_early_n,
  output logic          joint_rst_n,
  output logic          quarantine,
  output logic          timeout_tick,
  output logic          lite_take,
  output logic          cfg_iq_en,
  output logic          cfg_prq_en,
  output logic          cfg_flt_en,
  output logic [63:12]  cfg_iq_base,
  output logic [3:0]    cfg_iq_size,
  output logic [14:0]   cfg_iq_tail,
  output logic [6:0]    cfg_ats_timeout,
  output logic [31:0]   cfg_rp_first,
  output logic [31:0]   cfg_rp_last,
  output logic [3:0]    cfg_rp_enable,
  output logic [63:12]  cfg_prq_base,
  output logic [3:0]    cfg_prq_size,
  output logic [14:0]   cfg_prq_head,
  output logic [63:12]  cfg_flt_base,
  output logic [3:0]    cfg_flt_size,
  output logic [14:0]   cfg_flt_head,
  output logic          wr_iq_head,
  output logic [14:0]   wr_iq_head_value,
  output logic [5:0]    wr_status_clear,
  input  logic [5:0]    st_status,
  input  logic          st_iq_stopped,
  input  logic [14:0]   st_iq_head,
  input  logic [18:0]   st_iq_err,
  input  logic [22:0]   st_to_info,
  input  logic [63:12]  st_to_addr,
  input  logic [14:0]   st_prq_tail,
  input  logic [14:0]   st_flt_tail,
  input  logic [15:0]   st_unmatched,
  input  logic [15:0]   st_prq_dropped,
  input  logic [15:0]   st_flt_dropped,
  input  logic [2:0]    ev_raise,
  output logic          event_wr_valid,
  input  logic          event_wr_ready,
  output logic [63:0]   event_wr_addr,
  output logic [2:0]    event_wr_size,
  output logic [31:0]   event_wr_data
);

  logic          clk_lite;
  logic          lite_reset_n;
  logic          core_reset_seen_n;
  logic          engine_rst_copy_n;
  logic          divider_hold_n;
  logic          reset_copy_event_n;
  logic          test_enable;
  logic [185:0]  cfg_ev_addr;
  logic [95:0]   cfg_ev_data;
  logic [2:0]    cfg_ev_mask;
  logic [2:0]    wr_ev_complete;
  logic [2:0]    st_ev_pending;
  logic [2:0]    st_ev_in_flight;

  assign test_enable = scan_en;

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

  always_ff @(posedge clk) begin
    reset_copy_event_n <= engine_rst_early_n;
  end

  iqe_clk_div u_clk_div (
    .clk        (clk),
    .hold_n     (divider_hold_n),
    .test_mode  (test_mode),
    .clk_lite   (clk_lite),
    .lite_phase (lite_phase)
  );

  iqe_regs #(
    .SB_ENTRIES (160)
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
    .st_status         (st_status),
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

endmodule
