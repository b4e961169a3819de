// Register file, reset control and clocking test with both resets, wired as in the top
module regs_tb;

  logic clk;
  logic rst_n;
  logic lite_rst_n;
  int unsigned cycle;

  initial clk = 1'b0;
  always #0.5 clk = !clk;
  always @(posedge clk) cycle <= cycle + 1;

  // Reset and clock structure
  logic core_reset_n;
  logic lite_reset_core_n;
  logic engine_rst_early_n;
  logic engine_rst_n;
  logic engine_rst_copy_n;
  logic joint_rst_n;
  logic divider_hold_n;
  logic quarantine;
  logic timeout_tick;
  logic lite_take;
  logic clk_lite;
  logic lite_phase;
  logic lite_reset_n;
  logic core_reset_seen_n;
  logic fetch_idle;
  logic write_idle;

  // Register slave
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

  // Core-domain status patterns
  logic [5:0]    st_status;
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

  assign st_status = 6'b101101;
  assign st_iq_stopped = 1'b1;
  assign st_iq_head = 15'h2A5A;
  assign st_iq_err = {3'd5, 1'b0, 15'h1357};
  assign st_to_info = 23'h5A_BCDE;
  assign st_to_addr = 52'hFEDCB_A9876543;
  assign st_prq_tail = 15'h0123;
  assign st_flt_tail = 15'h7654;
  assign st_ev_pending = 3'b101;
  assign st_ev_in_flight = 3'b011;
  assign st_unmatched = 16'hBEEF;
  assign st_prq_dropped = 16'h1111;
  assign st_flt_dropped = 16'h2222;

  iqe_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (1'b0),
    .reset_n_out (core_reset_n)
  );

  iqe_reset_sync u_lite_reset_core_sync (
    .clk         (clk),
    .reset_n_in  (lite_rst_n),
    .test_mode   (1'b0),
    .reset_n_out (lite_reset_core_n)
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

  // A unit's copy of the engine reset, as the top makes it
  always @(posedge clk) engine_rst_n <= engine_rst_early_n;

  iqe_clk_div u_clk_div (
    .clk        (clk),
    .hold_n     (divider_hold_n),
    .test_mode  (1'b0),
    .clk_lite   (clk_lite),
    .lite_phase (lite_phase)
  );

  iqe_reset_sync u_lite_reset_sync (
    .clk         (clk_lite),
    .reset_n_in  (lite_rst_n),
    .test_mode   (1'b0),
    .reset_n_out (lite_reset_n)
  );

  iqe_reset_sync u_core_reset_lite_sync (
    .clk         (clk_lite),
    .reset_n_in  (engine_rst_copy_n),
    .test_mode   (1'b0),
    .reset_n_out (core_reset_seen_n)
  );

  iqe_regs #(
    .SB_ENTRIES (128)
  ) u_regs (
    .clk_lite          (clk_lite),
    .lite_reset_n      (lite_reset_n),
    .core_reset_seen_n (core_reset_seen_n),
    .test_enable       (1'b0),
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

  // Clock and phase monitors
  // Sampled at clk's falling edge: clk_lite rose at the last clk edge when it is high now and
  // was low half a cycle before that edge, and lite_phase must have been high in that cycle.
  bit phase_before;
  bit lite_before;
  int phase_errors;
  int take_errors;
  int lite_edges;
  int hold_cycles;
  int hold_runs;
  bit hold_before;
  int ready_in_reset;
  int quarantine_after_power_on;
  bit power_on_done;
  bit core_alone_seen;
  bit lite_rose;

  always @(negedge clk) begin
    lite_rose = (clk_lite === 1'b1) && !lite_before;
    if (lite_rose)
      lite_edges++;
    if ((divider_hold_n === 1'b1) && (phase_before != lite_rose))
      phase_errors++;
    phase_before = (lite_phase === 1'b1);
    lite_before = (clk_lite === 1'b1);
    if ((divider_hold_n === 1'b1) && (lite_take !== lite_phase))
      take_errors++;
    if (divider_hold_n === 1'b0) begin
      hold_cycles++;
      if (hold_before)
        hold_runs++;
    end
    hold_before = (divider_hold_n !== 1'b0);
    if (power_on_done && quarantine && engine_rst_n && !core_alone_seen)
      quarantine_after_power_on++;
  end

  // The handshakes must be low in every cycle that ends on an edge at which the register
  // file's address and data capture is held in reset.
  always @(negedge clk_lite) begin
    if (!u_regs.state_reset_n && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      ready_in_reset++;
  end

  // Handshakes against the reset of the logic behind them, labelled with the clk_lite edge
  // that takes them: the address and data capture for the lite reset, and the core registers
  // for the core reset as the register domain sees it.
  int lite_edge;
  int handshakes_in_reset;
  int capture_entry_edge;
  int capture_exit_edge;
  bit capture_before;
  int handshake_edges [$];
  int core_exit_edge;
  bit core_up_before;
  int core_effects_in_reset;
  int core_taken_in_reset;
  int core_fire_edges [$];
  int core_effect_edges [$];

  always @(negedge clk_lite) begin
    lite_edge++;
    if (!u_regs.state_reset_n && capture_before)
      capture_entry_edge = lite_edge;
    if (u_regs.state_reset_n && !capture_before)
      capture_exit_edge = lite_edge;
    capture_before = u_regs.state_reset_n;
    if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) || (s_axil_arvalid && s_axil_arready)) begin
      handshake_edges.push_back(lite_edge);
      if (!u_regs.state_reset_n)
        handshakes_in_reset++;
    end
    if (core_reset_seen_n && !core_up_before)
      core_exit_edge = lite_edge;
    core_up_before = core_reset_seen_n;
    if (u_regs.write_fire && u_regs.write_core) begin
      core_fire_edges.push_back(lite_edge);
      if (!core_reset_seen_n && u_regs.write_effect)
        core_effects_in_reset++;
      if (!core_reset_seen_n && !u_regs.write_blocked)
        core_taken_in_reset++;
    end
    if (u_regs.write_effect && u_regs.write_core)
      core_effect_edges.push_back(lite_edge);
  end

  function automatic int first_at_or_after(ref int edges [$], input int from);
    foreach (edges[index]) begin
      if (edges[index] >= from)
        return edges[index];
    end
    return -1;
  endfunction

  // Strobe monitor: a strobe lasts two core cycles, with lite_take high in one of them
  int head_strobe_cycles;
  int head_strobe_takes;
  always @(posedge clk) begin
    if (wr_iq_head) begin
      head_strobe_cycles++;
      if (lite_take)
        head_strobe_takes++;
    end
  end

  // AXI4-Lite master
  // clk_lite comes from a register, so in a zero-delay simulation its rising edge lands late in
  // the time step. The master drives and samples at its falling edge instead, where a valid
  // and ready seen together mean a transfer at the next rising edge.
  int access_limit;

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, input bit at_once = 1'b0);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit aw_now;
    bit w_now;
    bit b_now;
    int waited;
    if (!at_once)
      @(negedge clk_lite);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_bready = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    waited = 0;
    response = 2'b11;
    while (!b_done && (waited < access_limit)) begin
      aw_now = s_axil_awvalid && s_axil_awready;
      w_now = s_axil_wvalid && s_axil_wready;
      b_now = s_axil_bvalid && s_axil_bready;
      if (b_now)
        response = s_axil_bresp;
      @(negedge clk_lite);
      waited++;
      if (aw_now) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (w_now) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (b_now) begin
        b_done = 1'b1;
        s_axil_bready = 1'b0;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data);
    bit ar_now;
    bit r_now;
    int waited;
    @(negedge clk_lite);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    data = 32'hDEAD_0000;
    waited = 0;
    r_now = 1'b0;
    while (!r_now && (waited < access_limit)) begin
      ar_now = s_axil_arvalid && s_axil_arready;
      r_now = s_axil_rvalid && s_axil_rready;
      if (r_now) begin
        data = s_axil_rdata;
        check("read answers OKAY", s_axil_rresp == 2'b00);
      end
      @(negedge clk_lite);
      waited++;
      if (ar_now)
        s_axil_arvalid = 1'b0;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  logic [1:0]  response;
  logic [31:0] value;

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input string name);
    lite_write(address, data, 4'hF, response);
    check({name, ": write answers OKAY"}, response == 2'b00);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    lite_read(address, value);
    if (value !== expected)
      $display("  %s read %h, expected %h", name, value, expected);
    check({name, ": read value"}, value === expected);
  endtask

  task automatic step(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Register walk
  // Writes every writable register with a pattern and reads every register back.
  task automatic register_walk();
    write_ok(12'h008, 32'hFFFF_FFFF, "CTRL");
    read_expect(12'h008, 32'h0000_0007, "CTRL");
    check("CTRL reaches the core", cfg_iq_en && cfg_prq_en && cfg_flt_en);
    write_ok(12'h010, 32'hABCD_E123, "IQ_BASE_LO");
    write_ok(12'h014, 32'h1234_5678, "IQ_BASE_HI");
    read_expect(12'h010, 32'hABCD_E000, "IQ_BASE_LO");
    read_expect(12'h014, 32'h1234_5678, "IQ_BASE_HI");
    check("IQ base reaches the core", cfg_iq_base == 52'h12345678_ABCDE);
    write_ok(12'h018, 32'h0000_0002, "IQ_SIZE");
    read_expect(12'h018, 32'h0000_0004, "IQ_SIZE below 4");
    write_ok(12'h018, 32'hFFFF_FFFB, "IQ_SIZE");
    read_expect(12'h018, 32'h0000_000B, "IQ_SIZE");
    write_ok(12'h020, 32'hFFFF_7ABC, "IQ_TAIL");
    read_expect(12'h020, 32'h0000_7ABC, "IQ_TAIL");
    write_ok(12'h028, 32'h0000_0000, "ATS_TIMEOUT");
    read_expect(12'h028, 32'h0000_0001, "ATS_TIMEOUT of 0");
    write_ok(12'h028, 32'h0000_00FF, "ATS_TIMEOUT");
    read_expect(12'h028, 32'h0000_007F, "ATS_TIMEOUT");
    for (int port = 0; port < 4; port++) begin
      write_ok(12'h030 + 12'(4 * port), 32'hFFFF_0000 | 32'(16'h2010 + 16'h0101 * port), "RP_BUS");
      read_expect(12'h030 + 12'(4 * port), 32'h8000_0000 | 32'(16'h2010 + 16'h0101 * port), "RP_BUS");
    end
    check("RP ranges reach the core", (cfg_rp_first == 32'h13121110) && (cfg_rp_last == 32'h23222120) && (cfg_rp_enable == 4'hF));
    write_ok(12'h040, 32'h5555_5FFF, "PRQ_BASE_LO");
    write_ok(12'h044, 32'h6666_6666, "PRQ_BASE_HI");
    write_ok(12'h048, 32'h0000_0007, "PRQ_SIZE");
    write_ok(12'h04C, 32'h0000_1234, "PRQ_HEAD");
    read_expect(12'h040, 32'h5555_5000, "PRQ_BASE_LO");
    read_expect(12'h044, 32'h6666_6666, "PRQ_BASE_HI");
    read_expect(12'h048, 32'h0000_0007, "PRQ_SIZE");
    read_expect(12'h04C, 32'h0000_1234, "PRQ_HEAD");
    write_ok(12'h060, 32'h7777_7000, "FLT_BASE_LO");
    write_ok(12'h064, 32'h8888_8888, "FLT_BASE_HI");
    write_ok(12'h068, 32'h0000_000F, "FLT_SIZE");
    write_ok(12'h06C, 32'h0000_4321, "FLT_HEAD");
    read_expect(12'h060, 32'h7777_7000, "FLT_BASE_LO");
    read_expect(12'h064, 32'h8888_8888, "FLT_BASE_HI");
    read_expect(12'h068, 32'h0000_000F, "FLT_SIZE");
    read_expect(12'h06C, 32'h0000_4321, "FLT_HEAD");
    check("ring settings reach the core", (cfg_prq_base == 52'h66666666_55555) && (cfg_prq_head == 15'h1234)
          && (cfg_flt_base == 52'h88888888_77777) && (cfg_flt_size == 4'hF) && (cfg_flt_head == 15'h4321));
    for (int source = 0; source < 3; source++) begin
      write_ok(12'h080 + 12'(16 * source), 32'hA0A0_A0A3 + 32'(source << 8), "EV_ADDR_LO");
      write_ok(12'h084 + 12'(16 * source), 32'hB0B0_B0B0 + 32'(source), "EV_ADDR_HI");
      write_ok(12'h088 + 12'(16 * source), 32'hC0C0_C0C0 + 32'(source), "EV_DATA");
      write_ok(12'h08C + 12'(16 * source), 32'h0000_0000, "EV_CTRL");
      read_expect(12'h080 + 12'(16 * source), 32'hA0A0_A0A0 + 32'(source << 8), "EV_ADDR_LO");
      read_expect(12'h084 + 12'(16 * source), 32'hB0B0_B0B0 + 32'(source), "EV_ADDR_HI");
      read_expect(12'h088 + 12'(16 * source), 32'hC0C0_C0C0 + 32'(source), "EV_DATA");
      read_expect(12'h08C + 12'(16 * source), {29'd0, st_ev_in_flight[source], st_ev_pending[source], 1'b0}, "EV_CTRL");
    end
    check("event settings reach the core", (cfg_ev_mask == 3'b000)
          && (cfg_ev_addr[62 +: 62] == {32'hB0B0_B0B1, 30'(32'hA0A0_A1A0 >> 2)})
          && (cfg_ev_data[64 +: 32] == 32'hC0C0_C0C2));
  endtask

  task automatic status_reads();
    read_expect(12'h000, 32'h4951_4501, "ID");
    read_expect(12'h004, 32'h0008_4410, "CAP");
    read_expect(12'h00C, 32'h0000_012D, "STATUS");
    read_expect(12'h01C, 32'h0000_2A5A, "IQ_HEAD");
    read_expect(12'h024, 32'h0005_1357, "IQ_ERR");
    read_expect(12'h050, 32'h0000_0123, "PRQ_TAIL");
    read_expect(12'h070, 32'h0000_7654, "FLT_TAIL");
    read_expect(12'h074, 32'h005A_BCDE, "TO_INFO");
    read_expect(12'h078, 32'h7654_3000, "TO_ADDR_LO");
    read_expect(12'h07C, 32'hFEDC_BA98, "TO_ADDR_HI");
    read_expect(12'h0C0, 32'h0000_BEEF, "UNMATCHED");
    read_expect(12'h0C4, 32'h2222_1111, "DROPPED");
    read_expect(12'h02C, 32'h0000_0000, "hole at 0x02C");
    read_expect(12'h0FC, 32'h0000_0000, "hole at 0x0FC");
    read_expect(12'hFFC, 32'h0000_0000, "hole at 0xFFC");
  endtask

  // Core registers at their reset values
  task automatic core_reset_values(input string name);
    read_expect(12'h008, 32'h0, {name, " CTRL"});
    read_expect(12'h00C, 32'h0, {name, " STATUS"});
    read_expect(12'h01C, 32'h0, {name, " IQ_HEAD"});
    read_expect(12'h020, 32'h0, {name, " IQ_TAIL"});
    read_expect(12'h024, 32'h0, {name, " IQ_ERR"});
    read_expect(12'h04C, 32'h0, {name, " PRQ_HEAD"});
    read_expect(12'h050, 32'h0, {name, " PRQ_TAIL"});
    read_expect(12'h06C, 32'h0, {name, " FLT_HEAD"});
    read_expect(12'h074, 32'h0, {name, " TO_INFO"});
    read_expect(12'h07C, 32'h0, {name, " TO_ADDR_HI"});
    read_expect(12'h08C, 32'h1, {name, " EV_CTRL"});
    read_expect(12'h0C4, 32'h0, {name, " DROPPED"});
  endtask

  logic [11:0] core_words [] = '{12'h00C, 12'h020, 12'h024, 12'h04C, 12'h050, 12'h06C, 12'h070, 12'h074,
                                 12'h078, 12'h07C, 12'h08C, 12'h09C, 12'h0AC, 12'h0C4};
  logic [11:0] plain_words [] = '{12'h000, 12'h004, 12'h018, 12'h030, 12'h048, 12'h068, 12'h100};
  int          waited;
  int unsigned release_cycle;
  int unsigned fall_cycle;
  int          quarantine_length;
  int          lite_edges_before;
  int          taken_before;

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    access_limit = 200;
    core_alone_seen = 1'b0;
    power_on_done = 1'b0;
    hold_before = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = 12'd0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_araddr = 12'd0;
    fetch_idle = 1'b1;
    write_idle = 1'b1;

    // Joint reset from power-on, 40 cycles
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    step(40);
    check("divider held for the first 8 or 9 cycles from power-on", ((hold_cycles == 8) || (hold_cycles == 9)) && (hold_runs == 1));
    check("register domain clocked during the rest of the joint reset", lite_edges >= 10);
    check("joint reset seen by the channel logic", !joint_rst_n && !engine_rst_n);
    @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    release_cycle = cycle;
    while (!engine_rst_n) step(1);
    check("engine released 5 cycles after the core reset input rises", (cycle - release_cycle) == 5);
    while (!lite_reset_n) step(1);
    step(4);
    check("AXI4-Lite not ready and no responses during the register-domain reset", ready_in_reset == 0);
    check("no quarantine after the power-on reset", !quarantine);
    power_on_done = 1'b1;

    // Register walk and status reads
    register_walk();
    status_reads();
    read_expect(12'h08C, {29'd0, 1'b1, 1'b1, 1'b0}, "EV_CTRL source 0");

    // Partial strobes: no effect, OKAY
    lite_write(12'h020, 32'h0000_1111, 4'h7, response);
    check("partial-strobe write answers OKAY", response == 2'b00);
    read_expect(12'h020, 32'h0000_7ABC, "IQ_TAIL after a partial-strobe write");
    lite_write(12'h100, 32'h1234_5678, 4'hF, response);
    check("write to a hole answers OKAY", response == 2'b00);

    // Strobes
    head_strobe_cycles = 0;
    head_strobe_takes = 0;
    write_ok(12'h01C, 32'h0000_0ABC, "IQ_HEAD");
    step(6);
    check("IQ_HEAD strobe two core cycles with one lite_take", (head_strobe_cycles == 2) && (head_strobe_takes == 1));
    check("IQ_HEAD strobe value", wr_iq_head_value == 15'h0ABC);
    fork
      begin
        write_ok(12'h00C, 32'h0000_003F, "STATUS");
      end
      begin
        waited = 0;
        while ((wr_status_clear != 6'h3F) && (waited < 200)) begin
          @(posedge clk);
          waited++;
        end
        check("STATUS write leaves as a W1C strobe", wr_status_clear == 6'h3F);
      end
    join
    fork
      begin
        write_ok(12'h0AC, 32'h8000_0001, "EV_CTRL COMPLETE");
      end
      begin
        waited = 0;
        while ((wr_ev_complete != 3'b100) && (waited < 200)) begin
          @(posedge clk);
          waited++;
        end
        check("COMPLETE leaves as a strobe for its source", wr_ev_complete == 3'b100);
      end
    join
    read_expect(12'h0AC, {29'd0, 1'b0, 1'b1, 1'b1}, "EV_CTRL COMPLETE reads 0, MASK set");

    // Core reset alone with reads outstanding
    // The engine stays in reset until fetch reports idle; the register domain sees it through
    // its own synchronizer and answers core writes with SLVERR in the meantime.
    write_ok(12'h028, 32'h0000_0001, "ATS_TIMEOUT before the core reset");
    write_ok(12'h008, 32'h0000_0001, "CTRL before the core reset");
    core_alone_seen = 1'b1;
    fetch_idle = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    fall_cycle = cycle;
    while (engine_rst_n) step(1);
    check("engine reset asserted 3 cycles after rst_n falls", (cycle - fall_cycle) == 3);
    check("core reset alone is no joint reset", joint_rst_n && divider_hold_n);
    lite_edges_before = lite_edges;
    while (core_reset_seen_n) @(negedge clk_lite);
    check("register domain keeps its clock in a core reset", lite_edges > lite_edges_before);
    lite_write(12'h008, 32'h0000_0007, 4'hF, response);
    check("core register write during the core reset answers SLVERR", response == 2'b10);
    lite_write(12'h01C, 32'h0000_0055, 4'hF, response);
    check("IQ_HEAD write during the core reset answers SLVERR", response == 2'b10);
    lite_write(12'h0C0, 32'h0000_0055, 4'hF, response);
    check("read-only core register write during the core reset answers SLVERR", response == 2'b10);
    check("no strobe from a refused write", !wr_iq_head);
    foreach (core_words[index]) begin
      lite_write(core_words[index], 32'h0000_0001, 4'hF, response);
      if (response != 2'b10)
        $display("  core register at %h answered %b", core_words[index], response);
      check("every core register answers SLVERR during the core reset", response == 2'b10);
    end
    foreach (plain_words[index]) begin
      lite_write(plain_words[index], 32'h0000_0003, 4'hF, response);
      check("other registers answer OKAY during the core reset", response == 2'b00);
    end
    write_ok(12'h088, 32'h0000_0055, "EV_DATA during the core reset");
    read_expect(12'h088, 32'h0000_0055, "EV_DATA written during the core reset");
    write_ok(12'h010, 32'h0000_5000, "IQ_BASE_LO during the core reset");
    core_reset_values("during the core reset:");
    read_expect(12'h010, 32'h0000_5000, "non-core register written during the core reset");
    read_expect(12'h014, 32'h1234_5678, "non-core register kept through the core reset");
    read_expect(12'h028, 32'h0000_0001, "ATS_TIMEOUT kept through the core reset");
    check("queues disabled while the core is in reset", !cfg_iq_en);
    @(negedge clk);
    rst_n = 1'b1;
    step(30);
    check("engine held in reset while reads are outstanding", !engine_rst_n && !core_reset_seen_n);
    fetch_idle = 1'b1;
    while (!engine_rst_n) step(1);
    release_cycle = cycle;
    check("quarantine starts with the engine's release", quarantine);

    // First write in the first clk_lite cycle after the synchronizer releases
    // The write is presented half a cycle before the releasing edge, so that edge takes it and
    // it runs in the first cycle after the release.
    while (!(u_core_reset_lite_sync.retime_stage1 && !core_reset_seen_n)) @(negedge clk_lite);
    lite_write(12'h020, 32'h0000_0321, 4'hF, response, 1'b1);
    check("first write after the core reset answers OKAY", response == 2'b00);
    read_expect(12'h020, 32'h0000_0321, "first write after the core reset takes effect");
    read_expect(12'h008, 32'h0000_0000, "CTRL cleared by the core reset");
    read_expect(12'h01C, 32'h0000_2A5A, "IQ_HEAD visible again");

    // Quarantine of 2 x (1 + 1) timeout periods
    while (quarantine && ((cycle - release_cycle) < 20000)) step(1);
    quarantine_length = int'(cycle - release_cycle);
    $display("quarantine after the core reset: %0d cycles", quarantine_length);
    check("quarantine lasts at least 2 x (1 + 1) timeout periods", (quarantine_length >= 4 * 4096) && (quarantine_length <= 5 * 4096 + 2));
    core_alone_seen = 1'b0;

    // Register-domain reset alone
    write_ok(12'h008, 32'h0000_0003, "CTRL before the register reset");
    lite_edges_before = lite_edges;
    ready_in_reset = 0;
    @(negedge clk);
    lite_rst_n = 1'b0;
    step(24);
    check("register domain reset alone: no joint reset, no divider hold", joint_rst_n && divider_hold_n);
    check("register domain reset alone: engine not reset", engine_rst_n);
    check("register domain reset alone: clk_lite keeps running", lite_edges > lite_edges_before + 8);
    check("register domain reset disables the queues", !cfg_iq_en && !cfg_prq_en);
    check("AXI4-Lite quiet during the register-domain reset", ready_in_reset == 0);
    @(negedge clk);
    lite_rst_n = 1'b1;
    while (!lite_reset_n) @(negedge clk_lite);
    lite_write(12'h020, 32'h0000_0777, 4'hF, response);
    check("first write after the register reset answers OKAY", response == 2'b00);
    read_expect(12'h020, 32'h0000_0777, "first write after the register reset takes effect");
    read_expect(12'h014, 32'h0000_0000, "IQ_BASE_HI cleared by the register reset");
    read_expect(12'h028, 32'h0000_0010, "ATS_TIMEOUT back to 16");
    read_expect(12'h018, 32'h0000_0004, "IQ_SIZE back to 4");
    read_expect(12'h030, 32'h0000_0000, "RP_BUS0 cleared");
    read_expect(12'h08C, 32'h0000_0007, "EV_CTRL mask back to 1");
    read_expect(12'h01C, 32'h0000_2A5A, "core status still visible");

    // Requests in every cycle around a register-domain reset, at four phases of clk_lite
    handshakes_in_reset = 0;
    capture_before = 1'b1;
    taken_before = 0;
    for (int phase = 0; phase < 4; phase++) begin
      @(negedge clk_lite);
      s_axil_awaddr = 12'h014;
      s_axil_wdata = 32'h5A5A_0000 + phase;
      s_axil_wstrb = 4'hF;
      s_axil_araddr = 12'h014;
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_arvalid = 1'b1;
      handshake_edges.delete();
      step(8 + 2 * phase);
      lite_rst_n = 1'b0;
      step(20);
      lite_rst_n = 1'b1;
      while (!lite_reset_n) @(negedge clk_lite);
      repeat (4) @(negedge clk_lite);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      repeat (4) @(negedge clk_lite);
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      foreach (handshake_edges[index]) begin
        if (handshake_edges[index] == capture_entry_edge - 1)
          taken_before++;
      end
      check("first request after the register reset taken at the first edge out of reset",
            first_at_or_after(handshake_edges, capture_entry_edge) == capture_exit_edge);
    end
    check("no AXI4-Lite request taken at an edge at which its capture is in reset", handshakes_in_reset == 0);
    check("requests taken up to the edge before the register reset reaches the capture", taken_before > 0);
    read_expect(12'h014, 32'h5A5A_0003, "register written by the last requests after the register reset");

    // Writes to a core register in every cycle around a core reset: each one while the core is
    // seen in reset answers SLVERR without effect, and the first one after the release acts.
    core_up_before = 1'b1;
    core_effects_in_reset = 0;
    core_taken_in_reset = 0;
    core_alone_seen = 1'b1;
    core_fire_edges.delete();
    core_effect_edges.delete();
    @(negedge clk_lite);
    s_axil_awaddr = 12'h008;
    s_axil_wdata = 32'h0000_0001;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    step(10);
    @(negedge clk);
    rst_n = 1'b0;
    step(12);
    rst_n = 1'b1;
    while (!core_reset_seen_n) @(negedge clk_lite);
    repeat (6) @(negedge clk_lite);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (4) @(negedge clk_lite);
    s_axil_bready = 1'b0;
    check("no core register written while the core is seen in reset", core_effects_in_reset == 0 && core_taken_in_reset == 0);
    check("first core write after the core reset takes effect",
          core_effect_edges.size() > 0 && first_at_or_after(core_effect_edges, core_exit_edge) == first_at_or_after(core_fire_edges, core_exit_edge));
    check("CTRL written after the core reset", cfg_iq_en);
    write_ok(12'h008, 32'h0000_0000, "CTRL after the writes around the core reset");

    // Joint reset from a running state holds the divider for exactly 8 cycles
    hold_cycles = 0;
    hold_runs = 0;
    @(negedge clk);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    step(40);
    core_alone_seen = 1'b0;
    check("joint reset: divider held for exactly 8 cycles", (hold_cycles == 8) && (hold_runs == 1));
    check("joint reset: channel logic reset", !joint_rst_n);
    @(negedge clk);
    lite_rst_n = 1'b1;
    step(30);
    check("joint reset ended by the register domain: engine still in reset", !engine_rst_n && joint_rst_n);
    @(negedge clk);
    rst_n = 1'b1;
    while (!lite_reset_n || !core_reset_seen_n) step(1);
    step(4);
    read_expect(12'h000, 32'h4951_4501, "ID after a second joint reset");
    check("no quarantine after a joint reset whose core half ends last", !quarantine);

    // Clocking
    check("lite_phase high exactly in the cycles that end on a clk_lite edge", phase_errors == 0);
    check("lite_take equals lite_phase", take_errors == 0);
    check("no quarantine outside a core reset", quarantine_after_power_on == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
