// Unit test of the page request, fault, event and memory write units
`timescale 1ns/1ps
module records_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // clock, resets and register-domain phase

  logic clk = 1'b0;
  logic joint_rst_n = 1'b0;
  logic engine_rst_early_n = 1'b0;
  logic engine_rst_n = 1'b0;
  logic lite_reset_core_n = 1'b1;
  logic lite_take = 1'b0;
  int   cycle = 0;

  always #0.5 clk = !clk;

  // The test drives the early engine reset, and each unit takes a registered copy, as in the top.
  always @(posedge clk) begin
    lite_take <= !lite_take;
    cycle <= cycle + 1;
    engine_rst_n <= engine_rst_early_n;
  end

  // Stimulus changes and checks sample 0.1 ns after a rising edge.
  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // Register-domain strobes last one clk_lite cycle, two core cycles, and
  // start where lite_take is low.
  task automatic lite_strobe(ref logic [2:0] strobe, input logic [2:0] bits);
    while (lite_take) next_cycle();
    strobe = bits;
    wait_cycles(2);
    strobe = '0;
  endtask

  // configuration and register-domain strobes

  logic         cfg_prq_en = 1'b0;
  logic [63:12] cfg_prq_base = '0;
  logic [3:0]   cfg_prq_size = 4'd4;
  logic [14:0]  cfg_prq_head = '0;
  logic         cfg_flt_en = 1'b0;
  logic [63:12] cfg_flt_base = '0;
  logic [3:0]   cfg_flt_size = 4'd4;
  logic [14:0]  cfg_flt_head = '0;
  logic [185:0] cfg_ev_addr = '0;
  logic [95:0]  cfg_ev_data = '0;
  logic [2:0]   cfg_ev_mask = 3'b111;
  logic [2:0]   wr_ev_complete = '0;
  logic [2:0]   status_clear = '0;
  logic [2:0]   tb_raise = '0;

  // unit outputs

  logic [14:0]  st_prq_tail;
  logic [15:0]  st_prq_dropped;
  logic         st_pro;
  logic         prq_tail_moved;
  logic [14:0]  st_flt_tail;
  logic [15:0]  st_flt_dropped;
  logic         st_flto;
  logic         flt_tail_moved;
  logic [2:0]   st_ev_pending;
  logic [2:0]   st_ev_in_flight;
  logic         st_wre;
  logic         write_idle;

  // root ports

  typedef struct packed {
    logic [15:0] devid;
    logic [19:0] pasid;
    logic        pasid_en;
    logic        read;
    logic        write;
    logic        exec;
    logic        priv;
    logic        last;
    logic [8:0]  group;
    logic [51:0] addr;
  } page_request_t;

  typedef struct packed {
    logic [15:0] devid;
    logic [19:0] pasid;
    logic        pasid_en;
    logic [8:0]  group;
    logic [3:0]  code;
  } response_t;

  logic [3:0]    rp_prq_valid = '0;
  logic [3:0]    rp_prq_ready;
  page_request_t prq_drive [4];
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
  logic [3:0]    rp_prs_ready = 4'hf;
  logic [63:0]   rp_prs_devid;
  logic [79:0]   rp_prs_pasid;
  logic [3:0]    rp_prs_pasid_en;
  logic [35:0]   rp_prs_group;
  logic [15:0]   rp_prs_code;

  for (genvar p = 0; p < 4; p++) begin : gen_port_bus
    assign rp_prq_devid[p*16 +: 16] = prq_drive[p].devid;
    assign rp_prq_pasid[p*20 +: 20] = prq_drive[p].pasid;
    assign rp_prq_pasid_en[p] = prq_drive[p].pasid_en;
    assign rp_prq_read[p] = prq_drive[p].read;
    assign rp_prq_write[p] = prq_drive[p].write;
    assign rp_prq_exec[p] = prq_drive[p].exec;
    assign rp_prq_priv[p] = prq_drive[p].priv;
    assign rp_prq_last[p] = prq_drive[p].last;
    assign rp_prq_group[p*9 +: 9] = prq_drive[p].group;
    assign rp_prq_addr[p*52 +: 52] = prq_drive[p].addr;
  end

  page_request_t prq_to_send [4][$];
  page_request_t prq_taken [4][$];
  response_t     responses [4][$];
  bit            prq_hold = 1'b0;

  // Each port sends its queue in order; a request counts as taken on its handshake.
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rp_prq_valid[p] && rp_prq_ready[p]) begin
        prq_taken[p].push_back(prq_drive[p]);
      end
      if (!rp_prq_valid[p] || rp_prq_ready[p]) begin
        if (!prq_hold && prq_to_send[p].size() > 0) begin
          rp_prq_valid[p] <= 1'b1;
          prq_drive[p] <= prq_to_send[p].pop_front();
        end else begin
          rp_prq_valid[p] <= 1'b0;
        end
      end
      if (rp_prs_valid[p] && rp_prs_ready[p]) begin
        responses[p].push_back({rp_prs_devid[p*16 +: 16], rp_prs_pasid[p*20 +: 20],
                                rp_prs_pasid_en[p], rp_prs_group[p*9 +: 9], rp_prs_code[p*4 +: 4]});
      end
    end
  end

  // Port handshakes against the engine reset as the units sample it at each edge: entry is the
  // first edge sampled in reset and exit the first edge sampled out of it again.
  int  accepts_in_reset = 0;
  int  reset_entry_edge = 0;
  int  reset_exit_edge = 0;
  bit  reset_sampled_before = 1'b0;
  int  prq_accept_edges [$];
  int  flt_accept_edges [$];

  always @(posedge clk) begin
    if (!engine_rst_n && reset_sampled_before) begin
      reset_entry_edge = cycle;
    end
    if (engine_rst_n && !reset_sampled_before) begin
      reset_exit_edge = cycle;
    end
    reset_sampled_before = engine_rst_n;
    if (|(rp_prq_valid & rp_prq_ready)) begin
      prq_accept_edges.push_back(cycle);
    end
    if (|(iotlb_flt_valid & iotlb_flt_ready)) begin
      flt_accept_edges.push_back(cycle);
    end
    if (!engine_rst_n && (|(rp_prq_valid & rp_prq_ready) || |(iotlb_flt_valid & iotlb_flt_ready))) begin
      accepts_in_reset++;
    end
  end

  // Tail moves, counted for the register-domain reset test
  int prq_moves = 0;
  int flt_moves = 0;

  always @(posedge clk) begin
    if (prq_tail_moved) begin
      prq_moves++;
    end
    if (flt_tail_moved) begin
      flt_moves++;
    end
  end

  // descriptor page group responses

  logic          prs_req_valid = 1'b0;
  logic          prs_req_ready;
  logic [1:0]    prs_req_port = '0;
  response_t     prs_req = '0;

  task automatic send_prs(input logic [1:0] port, input response_t response);
    prs_req_valid = 1'b1;
    prs_req_port = port;
    prs_req = response;
    do begin
      @(posedge clk);
    end while (!prs_req_ready);
    #0.1;
    prs_req_valid = 1'b0;
  endtask

  // IOTLB slices

  typedef struct packed {
    logic [15:0] sid;
    logic [19:0] pasid;
    logic        pasid_en;
    logic        write;
    logic        exec;
    logic        priv;
    logic [7:0]  reason;
    logic [51:0] addr;
  } fault_t;

  logic [7:0]   iotlb_flt_valid = '0;
  logic [7:0]   iotlb_flt_ready;
  fault_t       flt_drive [8];
  logic [127:0] iotlb_flt_sid;
  logic [159:0] iotlb_flt_pasid;
  logic [7:0]   iotlb_flt_pasid_en;
  logic [7:0]   iotlb_flt_write;
  logic [7:0]   iotlb_flt_exec;
  logic [7:0]   iotlb_flt_priv;
  logic [63:0]  iotlb_flt_reason;
  logic [415:0] iotlb_flt_addr;

  for (genvar s = 0; s < 8; s++) begin : gen_slice_bus
    assign iotlb_flt_sid[s*16 +: 16] = flt_drive[s].sid;
    assign iotlb_flt_pasid[s*20 +: 20] = flt_drive[s].pasid;
    assign iotlb_flt_pasid_en[s] = flt_drive[s].pasid_en;
    assign iotlb_flt_write[s] = flt_drive[s].write;
    assign iotlb_flt_exec[s] = flt_drive[s].exec;
    assign iotlb_flt_priv[s] = flt_drive[s].priv;
    assign iotlb_flt_reason[s*8 +: 8] = flt_drive[s].reason;
    assign iotlb_flt_addr[s*52 +: 52] = flt_drive[s].addr;
  end

  fault_t flt_to_send [8][$];
  fault_t flt_taken [8][$];
  bit     flt_hold = 1'b0;

  always @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (iotlb_flt_valid[s] && iotlb_flt_ready[s]) begin
        flt_taken[s].push_back(flt_drive[s]);
      end
      if (!iotlb_flt_valid[s] || iotlb_flt_ready[s]) begin
        if (!flt_hold && flt_to_send[s].size() > 0) begin
          iotlb_flt_valid[s] <= 1'b1;
          flt_drive[s] <= flt_to_send[s].pop_front();
        end else begin
          iotlb_flt_valid[s] <= 1'b0;
        end
      end
    end
  end

  // wait status writer, driven by the test

  logic         status_wr_valid = 1'b0;
  logic         status_wr_ready;
  logic [63:0]  status_wr_addr = '0;
  logic [31:0]  status_wr_data = '0;
  logic         status_wr_done;
  logic         status_wr_error;
  int           status_error_count = 0;

  always @(posedge clk) begin
    if (status_wr_done && status_wr_error) begin
      status_error_count++;
    end
  end

  task automatic status_write(input logic [63:0] addr, input logic [31:0] data);
    status_wr_valid = 1'b1;
    status_wr_addr = addr;
    status_wr_data = data;
    do begin
      @(posedge clk);
    end while (!status_wr_ready);
    #0.1;
    status_wr_valid = 1'b0;
  endtask

  // writer channels between the units

  logic         event_wr_valid;
  logic         event_wr_ready;
  logic [63:0]  event_wr_addr;
  logic [2:0]   event_wr_size;
  logic [31:0]  event_wr_data;
  logic         fault_wr_valid;
  logic         fault_wr_ready;
  logic [63:0]  fault_wr_addr;
  logic [2:0]   fault_wr_size;
  logic [127:0] fault_wr_data;
  logic         fault_wr_done;
  logic         prq_wr_valid;
  logic         prq_wr_ready;
  logic [63:0]  prq_wr_addr;
  logic [2:0]   prq_wr_size;
  logic [255:0] prq_wr_data;
  logic         prq_wr_done;

  // AXI4 write channels

  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp = '0;

  // units under test

  iqe_prq u_prq (
    .clk              (clk),
    .rst_n            (engine_rst_n),
    .rst_early_n      (engine_rst_early_n),
    .lite_reset_core_n (lite_reset_core_n),
    .test_enable      (1'b0),
    .lite_take        (lite_take),
    .pro_clear        (status_clear[0]),
    .cfg_prq_en       (cfg_prq_en),
    .cfg_prq_base     (cfg_prq_base),
    .cfg_prq_size     (cfg_prq_size),
    .cfg_prq_head     (cfg_prq_head),
    .rp_prq_valid     (rp_prq_valid),
    .rp_prq_ready     (rp_prq_ready),
    .rp_prq_devid     (rp_prq_devid),
    .rp_prq_pasid     (rp_prq_pasid),
    .rp_prq_pasid_en  (rp_prq_pasid_en),
    .rp_prq_read      (rp_prq_read),
    .rp_prq_write     (rp_prq_write),
    .rp_prq_exec      (rp_prq_exec),
    .rp_prq_priv      (rp_prq_priv),
    .rp_prq_last      (rp_prq_last),
    .rp_prq_group     (rp_prq_group),
    .rp_prq_addr      (rp_prq_addr),
    .rp_prs_valid     (rp_prs_valid),
    .rp_prs_ready     (rp_prs_ready),
    .rp_prs_devid     (rp_prs_devid),
    .rp_prs_pasid     (rp_prs_pasid),
    .rp_prs_pasid_en  (rp_prs_pasid_en),
    .rp_prs_group     (rp_prs_group),
    .rp_prs_code      (rp_prs_code),
    .prs_req_valid    (prs_req_valid),
    .prs_req_ready    (prs_req_ready),
    .prs_req_port     (prs_req_port),
    .prs_req_devid    (prs_req.devid),
    .prs_req_pasid    (prs_req.pasid),
    .prs_req_pasid_en (prs_req.pasid_en),
    .prs_req_group    (prs_req.group),
    .prs_req_code     (prs_req.code),
    .prq_wr_valid     (prq_wr_valid),
    .prq_wr_ready     (prq_wr_ready),
    .prq_wr_addr      (prq_wr_addr),
    .prq_wr_size      (prq_wr_size),
    .prq_wr_data      (prq_wr_data),
    .prq_wr_done      (prq_wr_done),
    .st_prq_tail      (st_prq_tail),
    .st_prq_dropped   (st_prq_dropped),
    .st_pro           (st_pro),
    .prq_tail_moved   (prq_tail_moved)
  );

  iqe_fault u_fault (
    .clk                (clk),
    .rst_n              (engine_rst_n),
    .rst_early_n        (engine_rst_early_n),
    .lite_reset_core_n  (lite_reset_core_n),
    .test_enable        (1'b0),
    .lite_take          (lite_take),
    .flto_clear         (status_clear[1]),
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

  iqe_event u_event (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .lite_reset_core_n (lite_reset_core_n),
    .lite_take       (lite_take),
    .ev_raise        ({tb_raise[2], tb_raise[1] | prq_tail_moved, tb_raise[0] | flt_tail_moved}),
    .cfg_ev_addr     (cfg_ev_addr),
    .cfg_ev_data     (cfg_ev_data),
    .cfg_ev_mask     (cfg_ev_mask),
    .wr_ev_complete  (wr_ev_complete),
    .event_wr_valid  (event_wr_valid),
    .event_wr_ready  (event_wr_ready),
    .event_wr_addr   (event_wr_addr),
    .event_wr_size   (event_wr_size),
    .event_wr_data   (event_wr_data),
    .st_ev_pending   (st_ev_pending),
    .st_ev_in_flight (st_ev_in_flight)
  );

  iqe_axi_wr u_axi_wr (
    .clk             (clk),
    .joint_rst_n     (joint_rst_n),
    .engine_rst_n    (engine_rst_n),
    .lite_reset_core_n (lite_reset_core_n),
    .test_enable     (1'b0),
    .lite_take       (lite_take),
    .wre_clear       (status_clear[2]),
    .status_wr_valid (status_wr_valid),
    .status_wr_ready (status_wr_ready),
    .status_wr_addr  (status_wr_addr),
    .status_wr_size  (3'd2),
    .status_wr_data  (status_wr_data),
    .status_wr_done  (status_wr_done),
    .status_wr_error (status_wr_error),
    .event_wr_valid  (event_wr_valid),
    .event_wr_ready  (event_wr_ready),
    .event_wr_addr   (event_wr_addr),
    .event_wr_size   (event_wr_size),
    .event_wr_data   (event_wr_data),
    .event_wr_done   (),
    .event_wr_error  (),
    .fault_wr_valid  (fault_wr_valid),
    .fault_wr_ready  (fault_wr_ready),
    .fault_wr_addr   (fault_wr_addr),
    .fault_wr_size   (fault_wr_size),
    .fault_wr_data   (fault_wr_data),
    .fault_wr_done   (fault_wr_done),
    .fault_wr_error  (),
    .prq_wr_valid    (prq_wr_valid),
    .prq_wr_ready    (prq_wr_ready),
    .prq_wr_addr     (prq_wr_addr),
    .prq_wr_size     (prq_wr_size),
    .prq_wr_data     (prq_wr_data),
    .prq_wr_done     (prq_wr_done),
    .prq_wr_error    (),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bresp     (m_axi_bresp),
    .write_idle      (write_idle),
    .st_wre          (st_wre)
  );

  // memory slave: AW and W ready by mode (0 ready, 1 held low, 2 random),
  // a write lands when both halves have arrived, B follows after a delay

  typedef struct packed {
    logic [63:0] addr;
    logic [2:0]  size;
  } address_beat_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strobe;
  } data_beat_t;

  typedef struct packed {
    int          due;
    logic [1:0]  resp;
  } response_beat_t;

  logic [7:0]     memory [logic [63:0]];
  address_beat_t  aw_queue [$];
  data_beat_t     w_queue [$];
  response_beat_t b_queue [$];
  address_beat_t  write_log [$];
  int             aw_mode = 0;
  int             w_mode = 0;
  int             b_delay = 4;
  int             error_writes = 0;
  int             protocol_errors = 0;
  int             writes_landed = 0;

  function automatic bit ready_for(input int mode);
    case (mode)
      0: return 1'b1;
      1: return 1'b0;
      default: return 1'($urandom_range(0, 1));
    endcase
  endfunction

  always @(posedge clk) begin
    if (m_axi_awvalid && m_axi_awready) begin
      aw_queue.push_back({m_axi_awaddr, m_axi_awsize});
      write_log.push_back({m_axi_awaddr, m_axi_awsize});
    end
    if (m_axi_wvalid && m_axi_wready) begin
      w_queue.push_back({m_axi_wdata, m_axi_wstrb});
    end
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      address_beat_t a;
      data_beat_t w;
      logic [63:0] line;
      a = aw_queue.pop_front();
      w = w_queue.pop_front();
      line = {a.addr[63:5], 5'd0};
      for (int i = 0; i < 32; i++) begin
        if (w.strobe[i]) begin
          memory[line + 64'(i)] = w.data[i*8 +: 8];
        end
      end
      writes_landed++;
      if (error_writes > 0) begin
        error_writes--;
        b_queue.push_back('{cycle + b_delay, 2'b10});
      end else begin
        b_queue.push_back('{cycle + b_delay, 2'b00});
      end
    end
    if (m_axi_bvalid && m_axi_bready) begin
      void'(b_queue.pop_front());
    end
    m_axi_awready <= ready_for(aw_mode);
    m_axi_wready <= ready_for(w_mode);
    if (b_queue.size() > 0 && b_queue[0].due <= cycle && !(m_axi_bvalid && !m_axi_bready)) begin
      m_axi_bvalid <= 1'b1;
      m_axi_bresp <= b_queue[0].resp;
    end else if (m_axi_bvalid && m_axi_bready) begin
      m_axi_bvalid <= 1'b0;
    end
  end

  // AXI rules: a valid without a handshake holds its content, AW and W of a
  // write are presented together, and strobes match the size and address.
  logic         aw_stalled = 1'b0;
  logic         w_stalled = 1'b0;
  logic [66:0]  aw_held;
  logic [287:0] w_held;
  logic         aw_seen = 1'b0;
  logic         w_seen = 1'b0;

  always @(posedge clk) begin
    if (joint_rst_n) begin
      if (aw_stalled && (!m_axi_awvalid || {m_axi_awaddr, m_axi_awsize} != aw_held)) begin
        protocol_errors++;
        $display("AW changed without a handshake at %0t", $time);
      end
      if (w_stalled && (!m_axi_wvalid || {m_axi_wdata, m_axi_wstrb} != w_held)) begin
        protocol_errors++;
        $display("W changed without a handshake at %0t", $time);
      end
      if (m_axi_wlast != m_axi_wvalid || m_axi_awlen != 8'd0) begin
        protocol_errors++;
      end
      if (m_axi_awvalid && !aw_seen && !(m_axi_wvalid && !w_seen)) begin
        protocol_errors++;
        $display("AW presented without its W at %0t", $time);
      end
      if (m_axi_awvalid && !aw_seen) begin
        logic [31:0] expected;
        case (m_axi_awsize)
          3'd2: expected = 32'h0000_000f << {m_axi_awaddr[4:2], 2'b00};
          3'd4: expected = 32'h0000_ffff << {m_axi_awaddr[4], 4'b0000};
          3'd5: expected = 32'hffff_ffff;
          default: expected = 32'h0;
        endcase
        if (m_axi_wstrb != expected || m_axi_awaddr[1:0] != 2'b00) begin
          protocol_errors++;
          $display("strobe %h does not fit size %0d at %h", m_axi_wstrb, m_axi_awsize, m_axi_awaddr);
        end
      end
      aw_seen = m_axi_awvalid && !m_axi_awready;
      w_seen = m_axi_wvalid && !m_axi_wready;
      aw_stalled = m_axi_awvalid && !m_axi_awready;
      w_stalled = m_axi_wvalid && !m_axi_wready;
      aw_held = {m_axi_awaddr, m_axi_awsize};
      w_held = {m_axi_wdata, m_axi_wstrb};
    end
  end

  // memory reads for the checks

  function automatic logic [255:0] read_memory(input logic [63:0] addr, input int bytes);
    logic [255:0] value = '0;
    for (int i = 0; i < bytes; i++) begin
      if (memory.exists(addr + 64'(i))) begin
        value[i*8 +: 8] = memory[addr + 64'(i)];
      end else begin
        value[i*8 +: 8] = 8'hxx;
      end
    end
    return value;
  endfunction

  function automatic logic [255:0] prq_record(input page_request_t r, input int port);
    logic [255:0] value = '0;
    value[15:0] = r.devid;
    value[35:16] = r.pasid;
    value[36] = r.pasid_en;
    value[37] = r.read;
    value[38] = r.write;
    value[39] = r.exec;
    value[40] = r.priv;
    value[41] = r.last;
    value[50:42] = r.group;
    value[53:52] = 2'(port);
    value[127:76] = r.addr;
    return value;
  endfunction

  function automatic logic [127:0] fault_record(input fault_t f, input int slice);
    logic [127:0] value = '0;
    value[15:0] = f.sid;
    value[35:16] = f.pasid;
    value[36] = f.pasid_en;
    value[37] = f.write;
    value[38] = f.exec;
    value[39] = f.priv;
    value[47:40] = f.reason;
    value[50:48] = 3'(slice);
    value[115:64] = f.addr;
    return value;
  endfunction

  function automatic page_request_t random_request(input bit last);
    page_request_t r;
    r.devid = 16'($urandom);
    r.pasid = 20'($urandom);
    r.pasid_en = 1'($urandom);
    r.read = 1'($urandom);
    r.write = 1'($urandom);
    r.exec = 1'($urandom);
    r.priv = 1'($urandom);
    r.last = last;
    r.group = 9'($urandom);
    r.addr = {20'($urandom), 32'($urandom)};
    return r;
  endfunction

  function automatic fault_t random_fault();
    fault_t f;
    f.sid = 16'($urandom);
    f.pasid = 20'($urandom);
    f.pasid_en = 1'($urandom);
    f.write = 1'($urandom);
    f.exec = 1'($urandom);
    f.priv = 1'($urandom);
    f.reason = 8'($urandom);
    f.addr = {20'($urandom), 32'($urandom)};
    return f;
  endfunction

  // Records of ring slots first..first+count-1 (wrapping at the ring size)
  // must hold each port's taken requests in order.
  task automatic check_prq_ring(input logic [63:0] base, input int first, input int count,
                                input int ring_size, input string what);
    int bad = 0;
    for (int i = 0; i < count; i++) begin
      logic [63:0]  slot_addr;
      logic [255:0] value;
      int           port;
      int           slot;
      slot = (first + i) % ring_size;
      slot_addr = base + 64'(slot) * 64'd32;
      value = read_memory(slot_addr, 32);
      port = int'(value[53:52]);
      if (prq_taken[port].size() == 0) begin
        bad++;
      end else if (value !== prq_record(prq_taken[port].pop_front(), port)) begin
        bad++;
      end
    end
    check(bad == 0, what);
  endtask

  task automatic check_fault_ring(input logic [63:0] base, input int first, input int count,
                                  input int ring_size, input string what);
    int bad = 0;
    for (int i = 0; i < count; i++) begin
      logic [63:0]  slot_addr;
      logic [127:0] value;
      int           slice;
      int           slot;
      slot = (first + i) % ring_size;
      slot_addr = base + 64'(slot) * 64'd16;
      value = read_memory(slot_addr, 16)[127:0];
      slice = int'(value[50:48]);
      if (flt_taken[slice].size() == 0) begin
        bad++;
      end else if (value !== fault_record(flt_taken[slice].pop_front(), slice)) begin
        bad++;
      end
    end
    check(bad == 0, what);
  endtask

  function automatic int flt_taken_count_total();
    int total = 0;
    for (int s = 0; s < 8; s++) begin
      total += flt_taken[s].size();
    end
    return total;
  endfunction

  // Faults enter the ring in the order the arbiter took them, which the
  // per-slice order and the slice field recorded in each slot give back.
  task automatic check_fault_ring_taken_first(input logic [63:0] base, input int count, input string what);
    int bad = 0;
    for (int i = 0; i < count; i++) begin
      logic [127:0] value;
      int           slice;
      value = read_memory(base + 64'(i) * 64'd16, 16)[127:0];
      slice = int'(value[50:48]);
      if (flt_taken[slice].size() == 0 || value !== fault_record(flt_taken[slice].pop_front(), slice)) begin
        bad++;
      end
    end
    check(bad == 0, what);
  endtask

  // Quiet means ten cycles in a row with no write anywhere.
  task automatic wait_until_idle(input int limit);
    int count = 0;
    int quiet = 0;
    while (count < limit && quiet < 10) begin
      if (write_idle && !prq_wr_valid && !fault_wr_valid && !event_wr_valid
          && b_queue.size() == 0 && aw_queue.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      next_cycle();
      count++;
    end
  endtask

  // A core reset also clears the enables, heads and event masks of the register domain.
  task automatic clear_core_registers();
    cfg_prq_en = 1'b0;
    cfg_flt_en = 1'b0;
    cfg_prq_head = '0;
    cfg_flt_head = '0;
    cfg_ev_mask = 3'b111;
  endtask

  task automatic engine_reset();
    engine_rst_early_n = 1'b0;
    clear_core_registers();
    wait_cycles(4);
    while (!write_idle) next_cycle();
    engine_rst_early_n = 1'b1;
    next_cycle();
  endtask

  // tests

  task automatic test_four_ports();
    int first_ports;
    cfg_prq_base = 52'h0000_1000_0;
    cfg_prq_size = 4'd5;
    cfg_prq_head = '0;
    cfg_prq_en = 1'b1;
    prq_hold = 1'b1;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 6; i++) begin
        prq_to_send[p].push_back(random_request(i == 5));
      end
    end
    next_cycle();
    prq_hold = 1'b0;
    wait_cycles(3);
    check(rp_prq_valid == 4'hf, "page requests presented on all four ports at once");
    while (st_prq_tail != 15'd24 && cycle < 4000) next_cycle();
    check(st_prq_tail == 15'd24, "page request tail after 24 requests from four ports");
    first_ports = 0;
    for (int i = 0; i < 4; i++) begin
      first_ports |= 1 << int'(read_memory(64'h1000_0000 + 64'(i * 32), 32)[53:52]);
    end
    check(first_ports == 32'hf, "first four records come one from each port");
    check_prq_ring(64'h1000_0000, 0, 24, 32, "page request records hold each port's requests in order");
    check(st_prq_dropped == 16'd0 && !st_pro, "no page request dropped with room in the ring");
    check(st_ev_pending[1] && !st_ev_in_flight[1], "tail move makes the page request event pending while masked");
    check(responses[0].size() + responses[1].size() + responses[2].size() + responses[3].size() == 0,
          "no automatic response for accepted requests");
  endtask

  task automatic test_ring_full();
    page_request_t dropped_last;
    response_t     first;
    response_t     second;
    response_t     got;
    // ring of 16 records, 15 usable
    engine_reset();
    cfg_prq_base = 52'h0000_2000_0;
    cfg_prq_size = 4'd4;
    cfg_prq_head = '0;
    cfg_prq_en = 1'b1;
    for (int i = 0; i < 15; i++) begin
      prq_to_send[2].push_back(random_request(1'b0));
    end
    prq_to_send[2].push_back(random_request(1'b0));
    dropped_last = random_request(1'b1);
    prq_to_send[2].push_back(dropped_last);
    while (st_prq_tail != 15'd15 && cycle < 20000) next_cycle();
    wait_cycles(20);
    check(st_prq_tail == 15'd15, "full ring stops at 15 records of 16");
    check(st_prq_dropped == 16'd2, "two requests dropped on a full ring");
    check(st_pro, "PRO set by a drop on a full ring");
    check(responses[2].size() == 1, "one automatic response for the dropped last request");
    if (responses[2].size() == 1) begin
      got = responses[2].pop_front();
      check(got.devid == dropped_last.devid && got.pasid == dropped_last.pasid
            && got.pasid_en == dropped_last.pasid_en && got.group == dropped_last.group && got.code == 4'd0,
            "automatic response carries the group with code 0");
    end
    // the two dropped requests were the last two taken
    void'(prq_taken[2].pop_back());
    void'(prq_taken[2].pop_back());
    check_prq_ring(64'h2000_0000, 0, 15, 16, "full ring holds the first 15 requests");

    // Automatic response before a waiting descriptor response on one port
    rp_prs_ready[2] = 1'b0;
    first = '{16'h1111, 20'h1, 1'b1, 9'h11, 4'h1};
    second = '{16'h2222, 20'h2, 1'b0, 9'h22, 4'hf};
    send_prs(2'd2, first);
    dropped_last = random_request(1'b1);
    prq_to_send[2].push_back(dropped_last);
    while (prq_to_send[2].size() > 0 || rp_prq_valid[2]) next_cycle();
    wait_cycles(4);
    fork
      send_prs(2'd2, second);
      begin
        wait_cycles(3);
        rp_prs_ready[2] = 1'b1;
      end
    join
    wait_cycles(8);
    check(responses[2].size() == 3, "three responses on port 2");
    if (responses[2].size() == 3) begin
      check(responses[2][0] == first, "response already in the output goes first");
      check(responses[2][1].devid == dropped_last.devid && responses[2][1].code == 4'd0,
            "automatic response goes before a waiting descriptor response");
      check(responses[2][2] == second, "descriptor response goes last");
    end
    responses[2].delete();
    void'(prq_taken[2].pop_back());

    // PRO clear, then the ring frees and takes requests again
    lite_strobe(status_clear, 3'b001);
    next_cycle();
    check(!st_pro, "PRO cleared by its strobe");
    cfg_prq_head = 15'd15;
    prq_to_send[1].push_back(random_request(1'b0));
    while (st_prq_tail != 15'd0 && cycle < 40000) next_cycle();
    check(st_prq_tail == 15'd0, "tail wraps to 0 after the head moves");
    check_prq_ring(64'h2000_0000, 15, 1, 16, "record written in the last slot");

    // A disabled ring drops without PRO, even when full, and still answers a
    // last request. More drops than buffer records show that a drop gives
    // its buffer credit back.
    cfg_prq_en = 1'b0;
    cfg_prq_head = 15'd1;
    dropped_last = random_request(1'b1);
    prq_to_send[3].push_back(dropped_last);
    for (int i = 0; i < 68; i++) begin
      prq_to_send[i % 3].push_back(random_request(1'b0));
    end
    while ((prq_to_send[0].size() > 0 || rp_prq_valid != 4'h0) && cycle < 80000) next_cycle();
    wait_cycles(20);
    check(st_prq_dropped == 16'd72 && !st_pro, "disabled ring drops without PRO");
    check(responses[3].size() == 1 && responses[3][0].devid == dropped_last.devid,
          "dropped last request on a disabled ring is answered");
    responses[3].delete();
    for (int p = 0; p < 4; p++) begin
      prq_taken[p].delete();
    end
    cfg_prq_en = 1'b1;
    cfg_prq_head = 15'd0;
    prq_to_send[0].push_back(random_request(1'b0));
    while (st_prq_tail != 15'd1 && cycle < 80000) next_cycle();
    check(st_prq_tail == 15'd1, "page request ring takes records again after many drops");
    check_prq_ring(64'h2000_0000, 0, 1, 16, "record after many drops");
  endtask

  // Requests that keep arriving on a full ring are dropped, while the records
  // already buffered still go out and move the tail.
  task automatic test_drop_storm();
    int tail_done;
    engine_reset();
    cfg_prq_base = 52'h0000_2800_0;
    cfg_prq_size = 4'd4;
    cfg_prq_en = 1'b1;
    aw_mode = 1;
    for (int i = 0; i < 15; i++) begin
      prq_to_send[0].push_back(random_request(1'b0));
    end
    while (prq_to_send[0].size() > 0 || rp_prq_valid[0]) next_cycle();
    wait_cycles(6);
    for (int i = 0; i < 20; i++) begin
      for (int p = 0; p < 4; p++) begin
        prq_to_send[p].push_back(random_request(1'b0));
      end
    end
    wait_cycles(10);
    aw_mode = 0;
    tail_done = 0;
    while (st_prq_dropped != 16'd80 && cycle < 100000) begin
      if (tail_done == 0 && st_prq_tail == 15'd15) begin
        tail_done = cycle;
      end
      next_cycle();
    end
    wait_cycles(10);
    check(tail_done != 0, "buffered records written while dropped requests keep arriving");
    check(st_prq_dropped == 16'd80 && st_pro, "80 requests dropped on the full ring");
    for (int p = 1; p < 4; p++) begin
      prq_taken[p].delete();
    end
    while (prq_taken[0].size() > 15) void'(prq_taken[0].pop_back());
    check_prq_ring(64'h2800_0000, 0, 15, 16, "full ring holds the records buffered before the drops");
  endtask

  task automatic test_eight_slices();
    int first_slices;
    cfg_flt_base = 52'h0000_3000_0;
    cfg_flt_size = 4'd6;
    cfg_flt_head = '0;
    cfg_flt_en = 1'b1;
    flt_hold = 1'b1;
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 3; i++) begin
        flt_to_send[s].push_back(random_fault());
      end
    end
    next_cycle();
    flt_hold = 1'b0;
    wait_cycles(3);
    check(iotlb_flt_valid == 8'hff, "faults presented on all eight slices at once");
    while (st_flt_tail != 15'd24 && cycle < 60000) next_cycle();
    check(st_flt_tail == 15'd24, "fault tail after 24 faults from eight slices");
    first_slices = 0;
    for (int i = 0; i < 8; i++) begin
      first_slices |= 1 << int'(read_memory(64'h3000_0000 + 64'(i * 16), 16)[50:48]);
    end
    check(first_slices == 32'hff, "first eight records come one from each slice");
    check_fault_ring(64'h3000_0000, 0, 24, 64, "fault records hold each slice's faults in order");
    check(st_flt_dropped == 16'd0 && !st_flto, "no fault dropped with room in the ring");
    check(st_ev_pending[0], "fault tail move makes the fault event pending");
  endtask

  task automatic test_fault_full();
    engine_reset();
    cfg_flt_base = 52'h0000_3800_0;
    cfg_flt_size = 4'd4;
    cfg_flt_en = 1'b1;
    for (int i = 0; i < 20; i++) begin
      flt_to_send[i % 8].push_back(random_fault());
    end
    while (flt_taken_count_total() < 20 && cycle < 80000) next_cycle();
    wait_cycles(10);
    wait_until_idle(400);
    check(st_flt_tail == 15'd15 && st_flt_dropped == 16'd5, "full fault ring keeps 15 records and drops 5");
    check(st_flto, "FLTO set by a drop on a full ring");
    // the first 15 taken in arrival order were written; drop the rest from the expectation
    check_fault_ring_taken_first(64'h3800_0000, 15, "full fault ring holds the first 15 faults");
    lite_strobe(status_clear, 3'b010);
    next_cycle();
    check(!st_flto, "FLTO cleared by its strobe");
    // Disabled and full: dropped without FLTO. More drops than buffer
    // records show that a drop gives its buffer credit back.
    cfg_flt_en = 1'b0;
    for (int i = 0; i < 136; i++) begin
      flt_to_send[i % 8].push_back(random_fault());
    end
    while ((flt_to_send[7].size() > 0 || iotlb_flt_valid != 8'h00) && cycle < 80000) next_cycle();
    wait_cycles(20);
    check(st_flt_dropped == 16'd141 && !st_flto && st_flt_tail == 15'd15, "disabled fault ring drops without FLTO");
    for (int s = 0; s < 8; s++) begin
      flt_taken[s].delete();
    end
    cfg_flt_en = 1'b1;
    cfg_flt_head = 15'd15;
    flt_to_send[6].push_back(random_fault());
    while (st_flt_tail != 15'd0 && cycle < 80000) next_cycle();
    check(st_flt_tail == 15'd0, "fault ring takes records again after many drops");
    check_fault_ring(64'h3800_0000, 15, 1, 16, "record after many drops in the last slot");
  endtask

  task automatic test_ring_wrap();
    int consumed = 0;
    int bad = 0;
    engine_reset();
    cfg_flt_base = 52'h0000_4000_0;
    cfg_flt_size = 4'd4;
    cfg_flt_head = '0;
    cfg_flt_en = 1'b1;
    cfg_prq_base = 52'h0000_5000_0;
    cfg_prq_size = 4'd4;
    cfg_prq_head = '0;
    cfg_prq_en = 1'b1;
    aw_mode = 2;
    w_mode = 2;
    // Rounds of 8 faults and 4 page requests fit the 15 free records, so
    // nothing is dropped while software keeps up.
    for (int round = 0; round < 5; round++) begin
      for (int s = 0; s < 8; s++) begin
        flt_to_send[s].push_back(random_fault());
      end
      for (int p = 0; p < 4; p++) begin
        prq_to_send[p].push_back(random_request(1'b0));
      end
      // software reads each record at the head and moves the head on
      while ((consumed < 12 * (round + 1)) && cycle < 120000) begin
        if (cfg_flt_head != st_flt_tail) begin
          logic [127:0] value;
          int slice;
          value = read_memory(64'h4000_0000 + 64'(cfg_flt_head * 16), 16)[127:0];
          slice = int'(value[50:48]);
          if (flt_taken[slice].size() == 0 || value !== fault_record(flt_taken[slice].pop_front(), slice)) begin
            bad++;
          end
          cfg_flt_head = (cfg_flt_head + 15'd1) & 15'hf;
          consumed++;
        end
        if (cfg_prq_head != st_prq_tail) begin
          logic [255:0] value;
          int port;
          value = read_memory(64'h5000_0000 + 64'(cfg_prq_head * 32), 32);
          port = int'(value[53:52]);
          if (prq_taken[port].size() == 0 || value !== prq_record(prq_taken[port].pop_front(), port)) begin
            bad++;
          end
          cfg_prq_head = (cfg_prq_head + 15'd1) & 15'hf;
          consumed++;
        end
        next_cycle();
      end
    end
    check(consumed == 60, "software read 40 faults and 20 page requests from 16-record rings");
    check(bad == 0, "wrapped records match in order at base plus slot");
    check(st_flt_tail == 15'd8 && st_prq_tail == 15'd4, "tails wrapped past the end of the rings");
    check(st_flt_dropped == 16'd0 && st_prq_dropped == 16'd0, "no drops while software keeps up");
    check(protocol_errors == 0, "AXI rules held under random back-pressure");
    aw_mode = 0;
    w_mode = 0;
  endtask

  task automatic test_events();
    logic [63:0] ev_addr [3];
    int          writes_before;
    engine_reset();
    cfg_ev_mask = 3'b111;
    for (int s = 0; s < 3; s++) begin
      ev_addr[s] = 64'h6000_0000 + 64'(s) * 64'd68 + 64'd4;
      cfg_ev_addr[s*62 +: 62] = ev_addr[s][63:2];
      cfg_ev_data[s*32 +: 32] = 32'hc0de_0000 + 32'(s);
    end
    writes_before = write_log.size();
    tb_raise = 3'b100;
    next_cycle();
    tb_raise = 3'b000;
    wait_cycles(10);
    check(st_ev_pending == 3'b100 && st_ev_in_flight == 3'b000, "masked completion event stays pending");
    check(write_log.size() == writes_before, "no message while masked");
    cfg_ev_mask = 3'b011;
    wait_cycles(12);
    check(st_ev_pending == 3'b000 && st_ev_in_flight == 3'b100, "unmasked pending event goes in flight");
    check(write_log.size() == writes_before + 1 && write_log[write_log.size() - 1].size == 3'd2
          && write_log[write_log.size() - 1].addr == ev_addr[2], "message is a 4-byte write to EV_ADDR");
    check(read_memory(ev_addr[2], 4)[31:0] === 32'hc0de_0002, "message carries EV_DATA");
    tb_raise = 3'b100;
    next_cycle();
    tb_raise = 3'b000;
    next_cycle();
    tb_raise = 3'b100;
    next_cycle();
    tb_raise = 3'b000;
    wait_cycles(10);
    check(st_ev_pending == 3'b100 && write_log.size() == writes_before + 1,
          "events while in flight are held pending");
    lite_strobe(wr_ev_complete, 3'b100);
    wait_cycles(12);
    check(write_log.size() == writes_before + 2 && st_ev_pending == 3'b000 && st_ev_in_flight == 3'b100,
          "COMPLETE sends one message for the held events");
    lite_strobe(wr_ev_complete, 3'b100);
    wait_cycles(12);
    check(write_log.size() == writes_before + 2 && st_ev_in_flight == 3'b000,
          "COMPLETE with nothing pending sends nothing");

    // all three sources at once, round-robin one message each
    cfg_ev_data[31:0] = 32'h1234_5670;
    tb_raise = 3'b011;
    next_cycle();
    tb_raise = 3'b000;
    wait_cycles(4);
    tb_raise = 3'b100;
    cfg_ev_mask = 3'b000;
    next_cycle();
    tb_raise = 3'b000;
    wait_cycles(16);
    check(write_log.size() == writes_before + 5 && st_ev_in_flight == 3'b111,
          "three sources send one message each");
    check(read_memory(ev_addr[0], 4)[31:0] === 32'h1234_5670 && read_memory(ev_addr[1], 4)[31:0] === 32'hc0de_0001,
          "each source writes its own data to its own address");
    lite_strobe(wr_ev_complete, 3'b111);
    next_cycle();
    check(st_ev_in_flight == 3'b000, "COMPLETE of all three clears in flight");
    cfg_ev_mask = 3'b111;
  endtask

  task automatic test_write_errors();
    int errors_before;
    wait_until_idle(200);
    errors_before = status_error_count;
    error_writes = 1;
    status_write(64'h7000_0010, 32'h5151_5151);
    wait_cycles(15);
    check(st_wre, "error response sets WRE");
    check(status_error_count == errors_before + 1, "error returned to the writer that made the write");
    check(read_memory(64'h7000_0010, 4)[31:0] === 32'h5151_5151, "status data on its byte lanes");
    status_write(64'h7000_0014, 32'h6262_6262);
    wait_cycles(15);
    check(st_wre && status_error_count == errors_before + 1, "an OKAY response leaves WRE set");
    lite_strobe(status_clear, 3'b100);
    next_cycle();
    check(!st_wre, "WRE cleared by its strobe");
  endtask

  task automatic test_back_pressure();
    int  landed;
    int  count;
    bit  aw_waited;
    bit  w_waited;

    // AW held while W is taken
    wait_until_idle(200);
    aw_mode = 1;
    landed = writes_landed;
    fork
      status_write(64'h7000_0020, 32'ha1a1_a1a1);
    join_none
    wait_cycles(3);
    check(m_axi_awvalid && !m_axi_wvalid, "W taken while AW is held");
    aw_waited = 1'b1;
    count = 0;
    while (count < 8) begin
      aw_waited &= m_axi_awvalid && (m_axi_awaddr == 64'h7000_0020);
      next_cycle();
      count++;
    end
    check(aw_waited, "AW holds its address until its handshake");
    aw_mode = 0;
    wait_cycles(12);
    check(writes_landed == landed + 1 && read_memory(64'h7000_0020, 4)[31:0] === 32'ha1a1_a1a1,
          "write lands after the late AW handshake");

    // W held while AW is taken
    w_mode = 1;
    landed = writes_landed;
    fork
      status_write(64'h7000_0028, 32'hb2b2_b2b2);
    join_none
    wait_cycles(3);
    check(m_axi_wvalid && !m_axi_awvalid, "AW taken while W is held");
    w_waited = 1'b1;
    count = 0;
    while (count < 8) begin
      w_waited &= m_axi_wvalid && (m_axi_wdata[31:0] == 32'hb2b2_b2b2) && (m_axi_wstrb == 32'h0000_0f00);
      next_cycle();
      count++;
    end
    check(w_waited, "W holds data and strobes until its handshake");
    w_mode = 0;
    wait_cycles(12);
    check(writes_landed == landed + 1 && read_memory(64'h7000_0028, 4)[31:0] === 32'hb2b2_b2b2,
          "write lands after the late W handshake");
    check(protocol_errors == 0, "AXI rules held under held AW and held W");
  endtask

  task automatic test_priority();
    logic [2:0] sizes [$];
    int         start;
    // One write stuck in the output while every writer gets ready behind it
    wait_until_idle(200);
    cfg_prq_en = 1'b1;
    cfg_flt_en = 1'b1;
    cfg_ev_mask = 3'b111;
    lite_strobe(wr_ev_complete, 3'b111);
    aw_mode = 1;
    w_mode = 1;
    status_write(64'h7000_0030, 32'h0);
    start = write_log.size();
    prq_to_send[0].push_back(random_request(1'b0));
    flt_to_send[5].push_back(random_fault());
    tb_raise = 3'b001;
    next_cycle();
    tb_raise = 3'b000;
    cfg_ev_mask = 3'b110;
    wait_cycles(20);
    check(prq_wr_valid && fault_wr_valid && event_wr_valid, "page request, fault and event writers all waiting");
    fork
      status_write(64'h7000_0034, 32'h0);
      begin
        wait_cycles(2);
        aw_mode = 0;
        w_mode = 0;
      end
    join
    wait_until_idle(400);
    check(write_log.size() == start + 5, "five writes after the stall");
    if (write_log.size() == start + 5) begin
      check(write_log[start + 1].addr == 64'h7000_0034 && write_log[start + 2].size == 3'd2
            && write_log[start + 3].size == 3'd4 && write_log[start + 4].size == 3'd5,
            "order is status, event, fault record, page request record");
    end
    check_prq_ring(64'h5000_0000, 0, 1, 16, "page request record after the stall");
    check_fault_ring(64'h4000_0000, 0, 1, 16, "fault record after the stall");
    lite_strobe(wr_ev_complete, 3'b001);
    cfg_ev_mask = 3'b111;
  endtask

  task automatic test_engine_reset();
    logic [63:0] held_addr;
    bit          held_during;
    bit          quiet_during;
    int          count;
    int          landed;
    int          tail_before;
    wait_until_idle(400);
    aw_mode = 1;
    w_mode = 1;
    landed = writes_landed;
    tail_before = int'(st_prq_tail);
    prq_to_send[3].push_back(random_request(1'b0));
    while (!m_axi_awvalid) next_cycle();
    held_addr = m_axi_awaddr;
    engine_rst_early_n = 1'b0;
    clear_core_registers();
    status_wr_valid = 1'b1;
    status_wr_addr = 64'h7000_0040;
    prq_to_send[1].push_back(random_request(1'b0));
    next_cycle();
    held_during = 1'b1;
    quiet_during = 1'b1;
    count = 0;
    while (count < 10) begin
      held_during &= m_axi_awvalid && m_axi_wvalid && (m_axi_awaddr == held_addr);
      quiet_during &= !status_wr_ready && (rp_prq_ready == 4'h0) && (iotlb_flt_ready == 8'h0)
                      && (rp_prs_valid == 4'h0) && !write_idle;
      next_cycle();
      count++;
    end
    check(held_during, "presented AW and W held through the core reset");
    check(quiet_during, "no new write, no port ready and no response valid during the core reset");
    aw_mode = 0;
    wait_cycles(3);
    check(!m_axi_awvalid && m_axi_wvalid, "AW handshake completes during the core reset");
    w_mode = 0;
    count = 0;
    quiet_during = 1'b1;
    while (!write_idle && count < 50) begin
      quiet_during &= !status_wr_ready;
      next_cycle();
      count++;
    end
    check(quiet_during, "no write taken while draining");
    check(write_idle && writes_landed == landed + 1 && b_queue.size() == 0,
          "write completes, B accepted and write_idle raised during the core reset");
    status_wr_valid = 1'b0;
    engine_rst_early_n = 1'b1;
    cfg_prq_en = 1'b1;
    // access in the first cycle after the release
    next_cycle();
    check(st_prq_tail == 15'd0 && tail_before != 0, "tail cleared by the core reset, not moved by the old response");
    while (prq_to_send[1].size() > 0 || rp_prq_valid[1]) next_cycle();
    while (st_prq_tail != 15'd1 && cycle < 200000) next_cycle();
    void'(prq_taken[3].pop_back());
    check(st_prq_tail == 15'd1, "page request presented at the release is written");
    check_prq_ring(64'h5000_0000, 0, 1, 16, "record of the first request after the core reset");
    check(protocol_errors == 0, "AXI rules held through the core reset");
  endtask

  // Requests are presented on every port and slice in every cycle while the engine reset is
  // asserted and released at four phases. None may be taken at an edge at which the units are
  // in reset, a request may still be taken at the edge just before, and the first one after
  // the release is taken at the first edge out of reset.
  function automatic int first_at_or_after(ref int edges [$], input int from);
    foreach (edges[index]) begin
      if (edges[index] >= from) begin
        return edges[index];
      end
    end
    return -1;
  endfunction

  task automatic test_ready_around_reset();
    int taken_just_before = 0;
    int late_prq = 0;
    int late_flt = 0;
    wait_until_idle(400);
    cfg_prq_base = 52'h0000_9000_0;
    cfg_prq_size = 4'd12;
    cfg_prq_head = '0;
    cfg_prq_en = 1'b1;
    cfg_flt_base = 52'h0000_a000_0;
    cfg_flt_size = 4'd12;
    cfg_flt_head = '0;
    cfg_flt_en = 1'b1;
    accepts_in_reset = 0;
    for (int p = 0; p < 4; p++) begin
      repeat (200) prq_to_send[p].push_back(random_request(1'b0));
    end
    for (int s = 0; s < 8; s++) begin
      repeat (200) flt_to_send[s].push_back(random_fault());
    end
    for (int phase = 0; phase < 4; phase++) begin
      wait_cycles(12 + phase);
      prq_accept_edges.delete();
      flt_accept_edges.delete();
      check(rp_prq_valid == 4'hf && iotlb_flt_valid == 8'hff, "requests presented when the reset is asserted");
      engine_rst_early_n = 1'b0;
      wait_cycles(6);
      while (!write_idle) next_cycle();
      check(rp_prq_valid == 4'hf && iotlb_flt_valid == 8'hff, "requests presented when the reset is released");
      engine_rst_early_n = 1'b1;
      wait_cycles(8);
      if (prq_accept_edges.size() > 0 && prq_accept_edges[0] == reset_entry_edge - 1) begin
        taken_just_before++;
      end
      if (flt_accept_edges.size() > 0 && flt_accept_edges[0] == reset_entry_edge - 1) begin
        taken_just_before++;
      end
      if (first_at_or_after(prq_accept_edges, reset_entry_edge) != reset_exit_edge) begin
        late_prq++;
      end
      if (first_at_or_after(flt_accept_edges, reset_entry_edge) != reset_exit_edge) begin
        late_flt++;
      end
    end
    check(accepts_in_reset == 0, "no page request or fault taken at an edge at which the units are in reset");
    check(taken_just_before > 0, "requests taken up to the edge before the units enter reset");
    check(late_prq == 0 && late_flt == 0, "first requests after the release taken at the first edge out of reset");
    prq_hold = 1'b1;
    flt_hold = 1'b1;
    wait_cycles(4);
    for (int p = 0; p < 4; p++) begin
      prq_to_send[p].delete();
      prq_taken[p].delete();
    end
    for (int s = 0; s < 8; s++) begin
      flt_to_send[s].delete();
      flt_taken[s].delete();
    end
    prq_hold = 1'b0;
    flt_hold = 1'b0;
    wait_until_idle(2000);
  endtask

  // A register-domain reset in mid-traffic. The writes that the writer has taken and the
  // records already presented to it still land but move no tail, the buffered records are
  // dropped, the engine's copies of the registers clear, and a last request that arrives
  // during the reset is answered without being counted. The rings then start from slot 0.
  task automatic test_register_clear();
    int            landed;
    int            moves_prq;
    int            moves_flt;
    bit            cleared_during;
    page_request_t last_request;
    engine_reset();
    for (int p = 0; p < 4; p++) begin
      prq_taken[p].delete();
      responses[p].delete();
    end

    // PRO and FLTO from full rings, WRE from an error response
    cfg_prq_base = 52'h0000_b000_0;
    cfg_prq_size = 4'd4;
    cfg_prq_head = 15'd1;
    cfg_prq_en = 1'b1;
    cfg_flt_base = 52'h0000_c000_0;
    cfg_flt_size = 4'd4;
    cfg_flt_head = 15'd1;
    cfg_flt_en = 1'b1;
    prq_to_send[0].push_back(random_request(1'b0));
    flt_to_send[0].push_back(random_fault());
    wait_cycles(20);
    error_writes = 1;
    status_write(64'h7000_0050, 32'h1);
    wait_cycles(15);
    check(st_pro && st_flto && st_wre && st_prq_dropped == 16'd1 && st_flt_dropped == 16'd1,
          "register reset: PRO, FLTO, WRE and drop counts set beforehand");
    cfg_prq_head = '0;
    cfg_flt_head = '0;
    prq_taken[0].delete();
    flt_taken[0].delete();

    // fault source in flight, page request source pending
    cfg_ev_mask = 3'b110;
    tb_raise = 3'b011;
    next_cycle();
    tb_raise = 3'b000;
    wait_cycles(12);
    check(st_ev_in_flight[0] && st_ev_pending[1], "register reset: one event in flight and one pending beforehand");

    // Three page request records written with slow responses, then the channel stalls with
    // a fault in the AW and W registers, one fault and one page request presented to the
    // writer and more of both buffered.
    b_delay = 100;
    landed = writes_landed;
    repeat (3) prq_to_send[0].push_back(random_request(1'b0));
    while (writes_landed < landed + 3 && cycle < 300000) next_cycle();
    aw_mode = 1;
    w_mode = 1;
    repeat (3) flt_to_send[1].push_back(random_fault());
    repeat (4) prq_to_send[1].push_back(random_request(1'b0));
    wait_cycles(30);
    check(m_axi_awvalid && fault_wr_valid && prq_wr_valid && st_prq_tail == 15'd0
          && u_prq.write_ptr_q != u_prq.read_ptr_q && u_fault.write_ptr_q != u_fault.read_ptr_q,
          "register reset: records on the channel, presented to the writer and buffered");

    // The engine sees the register reset first, and the registers follow a few cycles later.
    moves_prq = prq_moves;
    moves_flt = flt_moves;
    landed = writes_landed;
    lite_reset_core_n = 1'b0;
    last_request = random_request(1'b1);
    prq_to_send[2].push_back(last_request);
    wait_cycles(3);
    cfg_prq_en = 1'b0;
    cfg_flt_en = 1'b0;
    cfg_prq_base = '0;
    cfg_flt_base = '0;
    cfg_ev_mask = 3'b111;
    aw_mode = 0;
    w_mode = 0;
    cleared_during = 1'b1;
    repeat (40) begin
      cleared_during &= st_prq_tail == 15'd0 && st_flt_tail == 15'd0 && st_prq_dropped == 16'd0
                        && st_flt_dropped == 16'd0 && !st_pro && !st_flto && !st_wre
                        && st_ev_pending == 3'b000 && st_ev_in_flight == 3'b000;
      next_cycle();
    end
    check(cleared_during, "register reset: tails, drop counts, PRO, FLTO, WRE, PENDING and IN_FLIGHT held clear");
    check(u_prq.write_ptr_q == u_prq.read_ptr_q && u_fault.write_ptr_q == u_fault.read_ptr_q
          && u_prq.credit_q == 7'd64 && u_fault.credit_q == 8'd128, "register reset: buffered records dropped, credits back");
    lite_reset_core_n = 1'b1;
    wait_until_idle(1000);
    check(writes_landed == landed + 3, "register reset: the record on the channel and the two presented still written");
    check(st_prq_tail == 15'd0 && st_flt_tail == 15'd0 && prq_moves == moves_prq && flt_moves == moves_flt,
          "register reset: responses of the older records move no tail");
    check(st_ev_pending == 3'b000 && st_ev_in_flight == 3'b000, "register reset: no event from the older records");
    check(responses[2].size() == 1 && responses[2][0].devid == last_request.devid && responses[2][0].code == 4'd0,
          "register reset: last request arriving during it answered");
    check(st_prq_dropped == 16'd0 && !st_pro, "register reset: request dropped during it not counted");

    // The rings start again from slot 0.
    for (int p = 0; p < 4; p++) begin
      prq_taken[p].delete();
      responses[p].delete();
    end
    for (int s = 0; s < 8; s++) begin
      flt_taken[s].delete();
    end
    b_delay = 4;
    cfg_prq_base = 52'h0000_d000_0;
    cfg_prq_en = 1'b1;
    cfg_flt_base = 52'h0000_e000_0;
    cfg_flt_en = 1'b1;
    prq_to_send[3].push_back(random_request(1'b0));
    flt_to_send[4].push_back(random_fault());
    while ((st_prq_tail != 15'd1 || st_flt_tail != 15'd1) && cycle < 300000) next_cycle();
    wait_until_idle(400);
    check(st_prq_tail == 15'd1 && st_flt_tail == 15'd1, "register reset: first records after it move each tail to 1");
    check_prq_ring(64'hd000_0000, 0, 1, 16, "register reset: first page request after it in slot 0");
    check_fault_ring(64'he000_0000, 0, 1, 16, "register reset: first fault after it in slot 0");
    check(st_ev_pending == 3'b011, "register reset: tail moves after it raise their events");
    check(protocol_errors == 0, "AXI rules held through the register reset");
  endtask

  initial begin
    for (int p = 0; p < 4; p++) begin
      prq_drive[p] = '0;
    end
    for (int s = 0; s < 8; s++) begin
      flt_drive[s] = '0;
    end
    wait_cycles(8);
    joint_rst_n = 1'b1;
    wait_cycles(2);
    check(rp_prq_ready == 4'h0 && iotlb_flt_ready == 8'h0 && write_idle, "ports not ready in reset, writes idle");
    engine_rst_early_n = 1'b1;
    wait_cycles(2);

    test_four_ports();
    test_ring_full();
    test_drop_storm();
    test_eight_slices();
    test_fault_full();
    test_ring_wrap();
    test_events();
    test_write_errors();
    test_back_pressure();
    test_priority();
    test_engine_reset();
    test_ready_around_reset();
    test_register_clear();

    check(protocol_errors == 0, "AXI rules held for the whole run");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400000;
    $display("time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
