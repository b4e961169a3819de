// AXI4-Lite register slave and register file on clk_lite, taking one write and one read at a
// time. Registers that the core reset clears are held at their reset values while the core
// domain is seen in reset, and a write to one of them then answers SLVERR with no effect.
// Writes that act in the core domain leave as one-cycle strobes. The address and data capture
// is reset one cycle after the handshakes, so no transfer is taken as the block enters reset.
module iqe_regs #(
  parameter int SB_ENTRIES = 128
) (
  input  logic          clk_lite,
  input  logic          lite_reset_n,
  input  logic          core_reset_seen_n,
  input  logic          test_enable,
  // AXI4-Lite slave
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
  // configuration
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
  output logic [185:0]  cfg_ev_addr,
  output logic [95:0]   cfg_ev_data,
  output logic [2:0]    cfg_ev_mask,
  // strobes to the core domain
  output logic          wr_iq_head,
  output logic [14:0]   wr_iq_head_value,
  output logic [5:0]    wr_status_clear,
  output logic [2:0]    wr_ev_complete,
  // core-domain status
  input  logic [5:0]    st_status,
  input  logic          st_iq_stopped,
  input  logic [14:0]   st_iq_head,
  input  logic [18:0]   st_iq_err,
  input  logic [22:0]   st_to_info,
  input  logic [63:12]  st_to_addr,
  input  logic [14:0]   st_prq_tail,
  input  logic [14:0]   st_flt_tail,
  input  logic [2:0]    st_ev_pending,
  input  logic [2:0]    st_ev_in_flight,
  input  logic [15:0]   st_unmatched,
  input  logic [15:0]   st_prq_dropped,
  input  logic [15:0]   st_flt_dropped
);

  // Word addresses (byte offset / 4)
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CAP = 10'h001;
  localparam logic [9:0] WORD_CTRL = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_IQ_BASE_LO = 10'h004;
  localparam logic [9:0] WORD_IQ_BASE_HI = 10'h005;
  localparam logic [9:0] WORD_IQ_SIZE = 10'h006;
  localparam logic [9:0] WORD_IQ_HEAD = 10'h007;
  localparam logic [9:0] WORD_IQ_TAIL = 10'h008;
  localparam logic [9:0] WORD_IQ_ERR = 10'h009;
  localparam logic [9:0] WORD_ATS_TIMEOUT = 10'h00A;
  localparam logic [9:0] WORD_RP_BUS0 = 10'h00C;
  localparam logic [9:0] WORD_PRQ_BASE_LO = 10'h010;
  localparam logic [9:0] WORD_PRQ_BASE_HI = 10'h011;
  localparam logic [9:0] WORD_PRQ_SIZE = 10'h012;
  localparam logic [9:0] WORD_PRQ_HEAD = 10'h013;
  localparam logic [9:0] WORD_PRQ_TAIL = 10'h014;
  localparam logic [9:0] WORD_FLT_BASE_LO = 10'h018;
  localparam logic [9:0] WORD_FLT_BASE_HI = 10'h019;
  localparam logic [9:0] WORD_FLT_SIZE = 10'h01A;
  localparam logic [9:0] WORD_FLT_HEAD = 10'h01B;
  localparam logic [9:0] WORD_FLT_TAIL = 10'h01C;
  localparam logic [9:0] WORD_TO_INFO = 10'h01D;
  localparam logic [9:0] WORD_TO_ADDR_LO = 10'h01E;
  localparam logic [9:0] WORD_TO_ADDR_HI = 10'h01F;
  localparam logic [9:0] WORD_EV_BASE = 10'h020;
  localparam logic [9:0] WORD_UNMATCHED = 10'h030;
  localparam logic [9:0] WORD_DROPPED = 10'h031;

  localparam logic [31:0] ID_VALUE = 32'h49514501;
  localparam logic [7:0] CAP_ENTRIES = 8'(SB_ENTRIES / 8);
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Write channel
  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic        w_all_strobes;
  logic        write_fire;
  logic        write_core;
  logic        write_blocked;
  logic        write_effect;

  // Reset of the address and data capture, one cycle late
  logic        state_reset_n;

  // Handshake registers
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;

  // Read channel
  logic        ar_full;
  logic [9:0]  ar_word;
  logic [31:0] read_value;

  // Registers
  logic [2:0]   ctrl;
  logic [3:0]   iq_size;
  logic [14:0]  iq_tail;
  logic [6:0]   ats_timeout;
  logic [3:0]   prq_size;
  logic [14:0]  prq_head;
  logic [3:0]   flt_size;
  logic [14:0]  flt_head;
  logic [2:0]   ev_mask;
  logic [31:12] iq_base_low;
  logic [63:32] iq_base_high;
  logic [31:12] prq_base_low;
  logic [63:32] prq_base_high;
  logic [31:12] flt_base_low;
  logic [63:32] flt_base_high;
  logic         unused_address_bits;
  logic [3:0]   size_written;
  logic [6:0]   timeout_written;

  // Core-domain view, at reset values while the core is seen in reset
  logic         core_up;
  logic [5:0]   view_status;
  logic         view_iq_stopped;
  logic [14:0]  view_iq_head;
  logic [18:0]  view_iq_err;
  logic [22:0]  view_to_info;
  logic [63:12] view_to_addr;
  logic [14:0]  view_prq_tail;
  logic [14:0]  view_flt_tail;
  logic [2:0]   view_ev_pending;
  logic [2:0]   view_ev_in_flight;
  logic [15:0]  view_unmatched;
  logic [15:0]  view_prq_dropped;
  logic [15:0]  view_flt_dropped;

  // Registers that the core reset clears
  function automatic logic is_core_word(input logic [9:0] word);
    case (word)
      WORD_CTRL, WORD_STATUS, WORD_IQ_HEAD, WORD_IQ_TAIL, WORD_IQ_ERR,
      WORD_PRQ_HEAD, WORD_PRQ_TAIL, WORD_FLT_HEAD, WORD_FLT_TAIL,
      WORD_TO_INFO, WORD_TO_ADDR_LO, WORD_TO_ADDR_HI,
      WORD_EV_BASE + 10'h003, WORD_EV_BASE + 10'h007, WORD_EV_BASE + 10'h00B,
      WORD_UNMATCHED, WORD_DROPPED:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  assign core_up = core_reset_seen_n;

  always_ff @(posedge clk_lite) begin
    state_reset_n <= lite_reset_n;
  end

  // Write address and data
  always_ff @(posedge clk_lite) begin
    if (!state_reset_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else begin
      if (s_axil_awvalid && awready_q)
        aw_full <= 1'b1;
      else if (write_fire)
        aw_full <= 1'b0;
      if (s_axil_wvalid && wready_q)
        w_full <= 1'b1;
      else if (write_fire)
        w_full <= 1'b0;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (!lite_reset_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      awready_q <= !aw_full && !(s_axil_awvalid && awready_q) && !bvalid_q && !write_fire;
      wready_q <= !w_full && !(s_axil_wvalid && wready_q) && !bvalid_q && !write_fire;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (s_axil_awvalid && awready_q)
      aw_word <= s_axil_awaddr[11:2];
    if (s_axil_wvalid && wready_q) begin
      w_data <= s_axil_wdata;
      w_all_strobes <= &s_axil_wstrb;
    end
  end

  // Write execution and response
  assign write_fire = aw_full && w_full && !bvalid_q;
  assign write_core = is_core_word(aw_word);
  assign write_blocked = write_core && !core_up;
  assign write_effect = write_fire && w_all_strobes && !write_blocked;

  always_ff @(posedge clk_lite) begin
    if (!lite_reset_n) begin
      bvalid_q <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      bvalid_q <= 1'b1;
      s_axil_bresp <= write_blocked ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axil_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // Strobes
  always_ff @(posedge clk_lite) begin
    if (!lite_reset_n) begin
      wr_iq_head <= 1'b0;
      wr_status_clear <= 6'd0;
      wr_ev_complete <= 3'd0;
    end else begin
      wr_iq_head <= write_effect && (aw_word == WORD_IQ_HEAD);
      wr_status_clear <= (write_effect && (aw_word == WORD_STATUS)) ? w_data[5:0] : 6'd0;
      for (int source = 0; source < 3; source++)
        wr_ev_complete[source] <= write_effect && (aw_word == WORD_EV_BASE + 10'(4 * source + 3)) && w_data[31];
    end
  end

  always_ff @(posedge clk_lite) begin
    if (!lite_reset_n)
      wr_iq_head_value <= 15'd0;
    else if (write_effect && (aw_word == WORD_IQ_HEAD))
      wr_iq_head_value <= w_data[14:0];
  end

  // Small registers
  // Sizes below 4 are stored as 4 and a timeout of 0 as 1, so they read back as they act.
  assign size_written = (w_data[3:0] < 4'd4) ? 4'd4 : w_data[3:0];
  assign timeout_written = (w_data[6:0] == 7'd0) ? 7'd1 : w_data[6:0];

  always_ff @(posedge clk_lite) begin
    if (!lite_reset_n) begin
      iq_size <= 4'd4;
      prq_size <= 4'd4;
      flt_size <= 4'd4;
      ats_timeout <= 7'd16;
    end else if (write_effect) begin
      if (aw_word == WORD_IQ_SIZE)
        iq_size <= size_written;
      if (aw_word == WORD_PRQ_SIZE)
        prq_size <= size_written;
      if (aw_word == WORD_FLT_SIZE)
        flt_size <= size_written;
      if (aw_word == WORD_ATS_TIMEOUT)
        ats_timeout <= timeout_written;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (!lite_reset_n || !core_up) begin
      ctrl <= 3'd0;
      iq_tail <= 15'd0;
      prq_head <= 15'd0;
      flt_head <= 15'd0;
      ev_mask <= 3'b111;
    end else if (write_effect) begin
      if (aw_word == WORD_CTRL)
        ctrl <= w_data[2:0];
      if (aw_word == WORD_IQ_TAIL)
        iq_tail <= w_data[14:0];
      if (aw_word == WORD_PRQ_HEAD)
        prq_head <= w_data[14:0];
      if (aw_word == WORD_FLT_HEAD)
        flt_head <= w_data[14:0];
      for (int source = 0; source < 3; source++) begin
        if (aw_word == WORD_EV_BASE + 10'(4 * source + 3))
          ev_mask[source] <= w_data[0];
      end
    end
  end

  // Wide registers, each word behind its own clock gate
  for (genvar port = 0; port < 4; port++) begin : g_rp_bus
    logic        word_clock;
    logic [16:0] value;

    iqe_clock_gate u_gate (
      .clk         (clk_lite),
      .enable      ((write_effect && (aw_word == WORD_RP_BUS0 + 10'(port))) || !lite_reset_n),
      .test_enable (test_enable),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (!lite_reset_n)
        value <= 17'd0;
      else
        value <= {w_data[31], w_data[15:0]};
    end

    assign cfg_rp_first[port*8 +: 8] = value[7:0];
    assign cfg_rp_last[port*8 +: 8] = value[15:8];
    assign cfg_rp_enable[port] = value[16];
  end

  // Ring bases: word 0 low half, word 1 high half of each of the three rings
  logic [5:0] base_clock;
  logic [5:0] base_write;

  assign base_write[0] = write_effect && (aw_word == WORD_IQ_BASE_LO);
  assign base_write[1] = write_effect && (aw_word == WORD_IQ_BASE_HI);
  assign base_write[2] = write_effect && (aw_word == WORD_PRQ_BASE_LO);
  assign base_write[3] = write_effect && (aw_word == WORD_PRQ_BASE_HI);
  assign base_write[4] = write_effect && (aw_word == WORD_FLT_BASE_LO);
  assign base_write[5] = write_effect && (aw_word == WORD_FLT_BASE_HI);

  for (genvar half = 0; half < 6; half++) begin : g_base_gate
    iqe_clock_gate u_gate (
      .clk         (clk_lite),
      .enable      (base_write[half] || !lite_reset_n),
      .test_enable (test_enable),
      .gated_clk   (base_clock[half])
    );
  end

  always_ff @(posedge base_clock[0]) begin
    if (!lite_reset_n)
      iq_base_low <= 20'd0;
    else
      iq_base_low <= w_data[31:12];
  end

  always_ff @(posedge base_clock[1]) begin
    if (!lite_reset_n)
      iq_base_high <= 32'd0;
    else
      iq_base_high <= w_data;
  end

  always_ff @(posedge base_clock[2]) begin
    if (!lite_reset_n)
      prq_base_low <= 20'd0;
    else
      prq_base_low <= w_data[31:12];
  end

  always_ff @(posedge base_clock[3]) begin
    if (!lite_reset_n)
      prq_base_high <= 32'd0;
    else
      prq_base_high <= w_data;
  end

  always_ff @(posedge base_clock[4]) begin
    if (!lite_reset_n)
      flt_base_low <= 20'd0;
    else
      flt_base_low <= w_data[31:12];
  end

  always_ff @(posedge base_clock[5]) begin
    if (!lite_reset_n)
      flt_base_high <= 32'd0;
    else
      flt_base_high <= w_data;
  end

  // Event address and data, one group of words per source
  for (genvar source = 0; source < 3; source++) begin : g_event
    logic [2:0]  word_clock;
    logic [31:2] address_low;
    logic [63:32] address_high;
    logic [31:0] data;

    iqe_clock_gate u_addr_lo_gate (
      .clk         (clk_lite),
      .enable      ((write_effect && (aw_word == WORD_EV_BASE + 10'(4 * source))) || !lite_reset_n),
      .test_enable (test_enable),
      .gated_clk   (word_clock[0])
    );

    iqe_clock_gate u_addr_hi_gate (
      .clk         (clk_lite),
      .enable      ((write_effect && (aw_word == WORD_EV_BASE + 10'(4 * source + 1))) || !lite_reset_n),
      .test_enable (test_enable),
      .gated_clk   (word_clock[1])
    );

    iqe_clock_gate u_data_gate (
      .clk         (clk_lite),
      .enable      ((write_effect && (aw_word == WORD_EV_BASE + 10'(4 * source + 2))) || !lite_reset_n),
      .test_enable (test_enable),
      .gated_clk   (word_clock[2])
    );

    always_ff @(posedge word_clock[0]) begin
      if (!lite_reset_n)
        address_low <= 30'd0;
      else
        address_low <= w_data[31:2];
    end

    always_ff @(posedge word_clock[1]) begin
      if (!lite_reset_n)
        address_high <= 32'd0;
      else
        address_high <= w_data;
    end

    always_ff @(posedge word_clock[2]) begin
      if (!lite_reset_n)
        data <= 32'd0;
      else
        data <= w_data;
    end

    assign cfg_ev_addr[source*62 +: 62] = {address_high, address_low};
    assign cfg_ev_data[source*32 +: 32] = data;
  end

  // Configuration outputs
  assign cfg_iq_en = ctrl[0];
  assign cfg_prq_en = ctrl[1];
  assign cfg_flt_en = ctrl[2];
  assign cfg_iq_base = {iq_base_high, iq_base_low};
  assign cfg_iq_size = iq_size;
  assign cfg_iq_tail = iq_tail;
  assign cfg_ats_timeout = ats_timeout;
  assign cfg_prq_base = {prq_base_high, prq_base_low};
  assign cfg_prq_size = prq_size;
  assign cfg_prq_head = prq_head;
  assign cfg_flt_base = {flt_base_high, flt_base_low};
  assign cfg_flt_size = flt_size;
  assign cfg_flt_head = flt_head;
  assign cfg_ev_mask = ev_mask;

  // Core-domain view
  assign view_status = core_up ? st_status : 6'd0;
  assign view_iq_stopped = core_up && st_iq_stopped;
  assign view_iq_head = core_up ? st_iq_head : 15'd0;
  assign view_iq_err = core_up ? st_iq_err : 19'd0;
  assign view_to_info = core_up ? st_to_info : 23'd0;
  assign view_to_addr = core_up ? st_to_addr : 52'd0;
  assign view_prq_tail = core_up ? st_prq_tail : 15'd0;
  assign view_flt_tail = core_up ? st_flt_tail : 15'd0;
  assign view_ev_pending = core_up ? st_ev_pending : 3'd0;
  assign view_ev_in_flight = core_up ? st_ev_in_flight : 3'd0;
  assign view_unmatched = core_up ? st_unmatched : 16'd0;
  assign view_prq_dropped = core_up ? st_prq_dropped : 16'd0;
  assign view_flt_dropped = core_up ? st_flt_dropped : 16'd0;

  // Read data
  always_comb begin
    read_value = 32'd0;
    case (ar_word)
      WORD_ID:          read_value = ID_VALUE;
      WORD_CAP:         read_value = {12'd0, 4'd8, 4'd4, 4'd4, CAP_ENTRIES};
      WORD_CTRL:        read_value = {29'd0, ctrl};
      WORD_STATUS:      read_value = {23'd0, view_iq_stopped, 2'd0, view_status};
      WORD_IQ_BASE_LO:  read_value = {iq_base_low, 12'd0};
      WORD_IQ_BASE_HI:  read_value = iq_base_high;
      WORD_IQ_SIZE:     read_value = {28'd0, iq_size};
      WORD_IQ_HEAD:     read_value = {17'd0, view_iq_head};
      WORD_IQ_TAIL:     read_value = {17'd0, iq_tail};
      WORD_IQ_ERR:      read_value = {13'd0, view_iq_err};
      WORD_ATS_TIMEOUT: read_value = {25'd0, ats_timeout};
      WORD_RP_BUS0:     read_value = {g_rp_bus[0].value[16], 15'd0, g_rp_bus[0].value[15:0]};
      WORD_RP_BUS0 + 10'd1: read_value = {g_rp_bus[1].value[16], 15'd0, g_rp_bus[1].value[15:0]};
      WORD_RP_BUS0 + 10'd2: read_value = {g_rp_bus[2].value[16], 15'd0, g_rp_bus[2].value[15:0]};
      WORD_RP_BUS0 + 10'd3: read_value = {g_rp_bus[3].value[16], 15'd0, g_rp_bus[3].value[15:0]};
      WORD_PRQ_BASE_LO: read_value = {prq_base_low, 12'd0};
      WORD_PRQ_BASE_HI: read_value = prq_base_high;
      WORD_PRQ_SIZE:    read_value = {28'd0, prq_size};
      WORD_PRQ_HEAD:    read_value = {17'd0, prq_head};
      WORD_PRQ_TAIL:    read_value = {17'd0, view_prq_tail};
      WORD_FLT_BASE_LO: read_value = {flt_base_low, 12'd0};
      WORD_FLT_BASE_HI: read_value = flt_base_high;
      WORD_FLT_SIZE:    read_value = {28'd0, flt_size};
      WORD_FLT_HEAD:    read_value = {17'd0, flt_head};
      WORD_FLT_TAIL:    read_value = {17'd0, view_flt_tail};
      WORD_TO_INFO:     read_value = {9'd0, view_to_info};
      WORD_TO_ADDR_LO:  read_value = {view_to_addr[31:12], 12'd0};
      WORD_TO_ADDR_HI:  read_value = view_to_addr[63:32];
      WORD_UNMATCHED:   read_value = {16'd0, view_unmatched};
      WORD_DROPPED:     read_value = {view_flt_dropped, view_prq_dropped};
      WORD_EV_BASE + 10'h000: read_value = {g_event[0].address_low, 2'd0};
      WORD_EV_BASE + 10'h001: read_value = g_event[0].address_high;
      WORD_EV_BASE + 10'h002: read_value = g_event[0].data;
      WORD_EV_BASE + 10'h003: read_value = {29'd0, view_ev_in_flight[0], view_ev_pending[0], ev_mask[0]};
      WORD_EV_BASE + 10'h004: read_value = {g_event[1].address_low, 2'd0};
      WORD_EV_BASE + 10'h005: read_value = g_event[1].address_high;
      WORD_EV_BASE + 10'h006: read_value = g_event[1].data;
      WORD_EV_BASE + 10'h007: read_value = {29'd0, view_ev_in_flight[1], view_ev_pending[1], ev_mask[1]};
      WORD_EV_BASE + 10'h008: read_value = {g_event[2].address_low, 2'd0};
      WORD_EV_BASE + 10'h009: read_value = g_event[2].address_high;
      WORD_EV_BASE + 10'h00A: read_value = g_event[2].data;
      WORD_EV_BASE + 10'h00B: read_value = {29'd0, view_ev_in_flight[2], view_ev_pending[2], ev_mask[2]};
      default:          read_value = 32'd0;
    endcase
  end

  // Read channel
  always_ff @(posedge clk_lite) begin
    if (!state_reset_n)
      ar_full <= 1'b0;
    else if (s_axil_arvalid && arready_q)
      ar_full <= 1'b1;
    else if (!rvalid_q)
      ar_full <= 1'b0;
  end

  always_ff @(posedge clk_lite) begin
    if (!lite_reset_n) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      if (ar_full && !rvalid_q)
        rvalid_q <= 1'b1;
      else if (s_axil_rready)
        rvalid_q <= 1'b0;
      arready_q <= !ar_full && !(s_axil_arvalid && arready_q) && !rvalid_q;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (s_axil_arvalid && arready_q)
      ar_word <= s_axil_araddr[11:2];
    if (ar_full && !rvalid_q)
      s_axil_rdata <= read_value;
  end

  // Handshake outputs
  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_arready = arready_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rresp = RESP_OKAY;
  assign unused_address_bits = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

endmodule
