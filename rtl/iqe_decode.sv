// Descriptor decode and invalidation queue control. A descriptor is classified on its way into
// the decode register (kind, error cause, root port by bus range) and leaves it in order into
// one dispatch register that presents it to its target, moving IQ_HEAD past it. An erroneous
// descriptor, a timeout or a register-domain reset stops decode and flushes fetch, and the
// queue restarts once IQE, ITE and IFE are clear.
module iqe_decode (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          lite_reset_core_n,
  input  logic          test_enable,
  // configuration and register strobes
  input  logic          cfg_iq_en,
  input  logic [3:0]    cfg_iq_size,
  input  logic [31:0]   cfg_rp_first,
  input  logic [31:0]   cfg_rp_last,
  input  logic [3:0]    cfg_rp_enable,
  input  logic          lite_take,
  input  logic          wr_iq_head,
  input  logic [14:0]   wr_iq_head_value,
  input  logic [2:0]    wr_status_clear,
  // status
  output logic [2:0]    st_status,
  output logic          st_iq_stopped,
  output logic [14:0]   st_iq_head,
  output logic [18:0]   st_iq_err,
  output logic [22:0]   st_to_info,
  output logic [63:12]  st_to_addr,
  output logic          ev_raise_error,
  // fetch
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [127:0]  desc_data,
  input  logic          desc_reserved,
  input  logic [14:0]   desc_index,
  input  logic          desc_fetch_error,
  input  logic          fetch_empty,
  output logic          fetch_run,
  output logic          fetch_flush,
  output logic [14:0]   fetch_restart_index,
  // fence and timeout
  input  logic          fence_retired,
  input  logic          sb_timeout,
  input  logic [15:0]   sb_timeout_devid,
  input  logic [1:0]    sb_timeout_port,
  input  logic [4:0]    sb_timeout_itag,
  input  logic [51:0]   sb_timeout_addr,
  input  logic          sb_abort_head_valid,
  input  logic [14:0]   sb_abort_head,
  output logic          decode_flush,
  // context cache
  output logic          ctx_inv_valid,
  input  logic          ctx_inv_ready,
  output logic [1:0]    ctx_inv_gran,
  output logic [15:0]   ctx_inv_did,
  output logic [15:0]   ctx_inv_sid,
  // PASID cache
  output logic          pasid_inv_valid,
  input  logic          pasid_inv_ready,
  output logic [1:0]    pasid_inv_gran,
  output logic [15:0]   pasid_inv_did,
  output logic [19:0]   pasid_inv_pasid,
  // IOTLB
  output logic          iotlb_req_valid,
  input  logic          iotlb_req_ready,
  output logic [1:0]    iotlb_req_gran,
  output logic [15:0]   iotlb_req_did,
  output logic          iotlb_req_pasid_en,
  output logic [19:0]   iotlb_req_pasid,
  output logic [5:0]    iotlb_req_am,
  output logic          iotlb_req_ih,
  output logic [51:0]   iotlb_req_addr,
  // scoreboard allocation
  output logic          alloc_valid,
  input  logic          alloc_ready,
  output logic          alloc_wait,
  output logic [14:0]   alloc_index,
  output logic [15:0]   alloc_devid,
  output logic [1:0]    alloc_port,
  output logic [51:0]   alloc_addr,
  output logic          alloc_size,
  output logic [19:0]   alloc_pasid,
  output logic          alloc_pasid_en,
  output logic          alloc_global,
  output logic          alloc_event,
  output logic          alloc_status_write,
  output logic          alloc_fence,
  output logic [31:0]   alloc_status_data,
  output logic [63:2]   alloc_status_addr,
  // page group responses
  output logic          prs_req_valid,
  input  logic          prs_req_ready,
  output logic [1:0]    prs_req_port,
  output logic [15:0]   prs_req_devid,
  output logic [19:0]   prs_req_pasid,
  output logic          prs_req_pasid_en,
  output logic [8:0]    prs_req_group,
  output logic [3:0]    prs_req_code
);

  // IQ_ERR causes
  localparam logic [2:0] CAUSE_UNKNOWN = 3'd1;
  localparam logic [2:0] CAUSE_MALFORMED = 3'd2;
  localparam logic [2:0] CAUSE_NO_PORT = 3'd3;
  localparam logic [2:0] CAUSE_FETCH = 3'd4;
  localparam logic [2:0] CAUSE_TIMEOUT = 3'd5;
  localparam logic [2:0] CAUSE_RESERVED = 3'd6;

  // Dispatch targets
  localparam int TARGET_CTX = 0;
  localparam int TARGET_PASID = 1;
  localparam int TARGET_IOTLB = 2;
  localparam int TARGET_ALLOC = 3;
  localparam int TARGET_PRS = 4;

  // Classification of the incoming descriptor
  logic [3:0]   in_type;
  logic [1:0]   in_gran;
  logic [7:0]   in_bus;
  logic         in_am_too_large;
  logic         in_iotlb;
  logic         in_pasid_iotlb;
  logic         in_device_tlb;
  logic         in_pasid_device_tlb;
  logic         in_wait;
  logic         in_prs;
  logic         in_unknown;
  logic         in_malformed;
  logic [3:0]   in_port_match;
  logic [1:0]   in_port;
  logic         in_no_port;
  logic         in_error;
  logic [2:0]   in_cause;
  logic [4:0]   in_target;
  logic         in_clear_page;
  logic [127:16] in_data;

  // Decode register
  logic         d1_valid;
  logic [127:16] d1_data;
  logic [6:4]   d1_flags;
  logic [14:0]  d1_index;
  logic         d1_error;
  logic [2:0]   d1_cause;
  logic [4:0]   d1_target;
  logic [1:0]   d1_port;
  logic         d1_pasid_en;
  logic         d1_global;
  logic         d1_fenced;
  logic         d1_wait;
  logic         d1_load;
  logic         d1_clock;

  // Dispatch register
  logic [4:0]   out_valid;
  logic [127:16] out_data;
  logic [6:4]   out_flags;
  logic [14:0]  out_index;
  logic [1:0]   out_port;
  logic         out_pasid_en;
  logic         out_global;
  logic         out_wait;
  logic         out_accept;
  logic         out_busy;
  logic         out_clock;

  // Queue control
  logic         status_iqe;
  logic         status_ite;
  logic         status_ife;
  logic         stopped;
  logic         drained;
  logic         any_error;
  logic         fence_hold;
  logic [14:0]  head;
  logic [14:0]  ring_mask;
  logic         head_write;
  logic         register_clear;
  logic         timeout_take;
  logic         error_take;
  logic         go;
  logic         d1_advance;
  logic [14:0]  timeout_head;
  logic         set_iqe;
  logic         set_ife;
  logic         clear_iqe;
  logic         clear_ite;
  logic         clear_ife;
  logic         fetch_flush_q;
  logic [14:0]  restart_index_q;
  logic         unused_out_fields;

  // Ring mask, at least 16 descriptors
  always_comb begin
    for (int bit_index = 0; bit_index < 15; bit_index++)
      ring_mask[bit_index] = (bit_index < 4) || (4'(bit_index) < cfg_iq_size);
  end

  // Kind and granularity
  assign in_type = desc_data[3:0];
  assign in_gran = desc_data[5:4];
  assign in_bus = desc_data[31:24];
  assign in_am_too_large = (desc_data[69:64] > 6'd52);
  assign in_iotlb = (in_type == 4'h2);
  assign in_pasid_iotlb = (in_type == 4'h6);
  assign in_device_tlb = (in_type == 4'h3);
  assign in_pasid_device_tlb = (in_type == 4'h8);
  assign in_wait = (in_type == 4'h5);
  assign in_prs = (in_type == 4'h9);

  assign in_target[TARGET_CTX] = (in_type == 4'h1);
  assign in_target[TARGET_PASID] = (in_type == 4'h7);
  assign in_target[TARGET_IOTLB] = in_iotlb || in_pasid_iotlb;
  assign in_target[TARGET_ALLOC] = in_device_tlb || in_pasid_device_tlb || in_wait;
  assign in_target[TARGET_PRS] = in_prs;
  assign in_unknown = (in_target == 5'd0);

  always_comb begin
    in_malformed = 1'b0;
    if (in_target[TARGET_CTX] || in_target[TARGET_PASID])
      in_malformed = (in_gran == 2'd0);
    else if (in_iotlb)
      in_malformed = (in_gran == 2'd0) || ((in_gran == 2'd3) && in_am_too_large);
    else if (in_pasid_iotlb)
      in_malformed = (in_gran == 2'd0) || (in_gran == 2'd2) || ((in_gran == 2'd3) && in_am_too_large);
  end

  // Root port by bus range, lowest port first
  always_comb begin
    for (int port = 0; port < 4; port++)
      in_port_match[port] = cfg_rp_enable[port]
                         && (in_bus >= cfg_rp_first[port*8 +: 8])
                         && (in_bus <= cfg_rp_last[port*8 +: 8]);
  end

  always_comb begin
    if (in_port_match[0])
      in_port = 2'd0;
    else if (in_port_match[1])
      in_port = 2'd1;
    else if (in_port_match[2])
      in_port = 2'd2;
    else
      in_port = 2'd3;
  end

  assign in_no_port = (in_device_tlb || in_pasid_device_tlb || in_prs) && (in_port_match == 4'd0);

  // Error cause
  always_comb begin
    if (desc_fetch_error)
      in_cause = CAUSE_FETCH;
    else if (in_unknown)
      in_cause = CAUSE_UNKNOWN;
    else if (desc_reserved)
      in_cause = CAUSE_RESERVED;
    else if (in_malformed)
      in_cause = CAUSE_MALFORMED;
    else
      in_cause = CAUSE_NO_PORT;
  end

  assign in_error = desc_fetch_error || in_unknown || desc_reserved || in_malformed || in_no_port;

  // The page fields of a non-page IOTLB invalidation are sent as 0.
  assign in_clear_page = in_target[TARGET_IOTLB] && (in_gran != 2'd3);

  always_comb begin
    in_data = desc_data[127:16];
    if (in_clear_page) begin
      in_data[69:64] = 6'd0;
      in_data[127:76] = 52'd0;
    end
  end

  // Queue state
  assign register_clear = !lite_reset_core_n;
  assign stopped = status_iqe || status_ite || status_ife;
  assign timeout_take = sb_timeout && !register_clear;
  assign head_write = wr_iq_head && lite_take && (!cfg_iq_en || stopped) && !timeout_take && !register_clear;
  assign go = d1_valid && !stopped && !fence_hold && !timeout_take && !head_write && !register_clear;
  assign error_take = go && d1_error;

  assign out_accept = (out_valid[TARGET_CTX] && ctx_inv_ready)
                   || (out_valid[TARGET_PASID] && pasid_inv_ready)
                   || (out_valid[TARGET_IOTLB] && iotlb_req_ready)
                   || (out_valid[TARGET_ALLOC] && alloc_ready)
                   || (out_valid[TARGET_PRS] && prs_req_ready);
  assign out_busy = (out_valid != 5'd0) && !out_accept;
  assign d1_advance = go && !d1_error && !out_busy;

  // A flush is applied by fetch one cycle after it is decided here, so nothing is taken from
  // fetch in either cycle.
  assign desc_ready = !fetch_flush_q
                   && !register_clear
                   && !timeout_take
                   && !head_write
                   && !error_take
                   && (!d1_valid || d1_advance);
  assign d1_load = desc_valid && desc_ready;

  // Decode register
  always_ff @(posedge clk) begin
    if (!rst_n)
      d1_valid <= 1'b0;
    else if (d1_load)
      d1_valid <= 1'b1;
    else if (d1_advance || error_take || timeout_take || head_write || register_clear)
      d1_valid <= 1'b0;
  end

  iqe_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (d1_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (d1_clock)
  );

  always_ff @(posedge d1_clock) begin
    d1_data <= in_data;
    d1_flags <= desc_data[6:4];
    d1_index <= desc_index;
    d1_error <= in_error;
    d1_cause <= in_cause;
    d1_target <= in_target;
    d1_port <= in_port;
    d1_pasid_en <= in_pasid_iotlb || in_pasid_device_tlb;
    d1_global <= in_pasid_device_tlb && desc_data[4];
    d1_fenced <= in_wait && desc_data[6];
    d1_wait <= in_wait;
  end

  // Dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 5'd0;
    else if (d1_advance)
      out_valid <= d1_target;
    else if (out_accept || (sb_timeout && out_valid[TARGET_ALLOC] && out_wait))
      out_valid <= 5'd0;
  end

  iqe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (d1_advance || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= d1_data;
    out_flags <= d1_flags;
    out_index <= d1_index;
    out_port <= d1_port;
    out_pasid_en <= d1_pasid_en;
    out_global <= d1_global;
    out_wait <= d1_wait;
  end

  assign unused_out_fields = ^{out_data[75:73], out_data[65], desc_data[15:7]};

  // Target payloads
  assign ctx_inv_valid = out_valid[TARGET_CTX];
  assign ctx_inv_gran = out_flags[5:4];
  assign ctx_inv_did = out_data[31:16];
  assign ctx_inv_sid = out_data[47:32];

  assign pasid_inv_valid = out_valid[TARGET_PASID];
  assign pasid_inv_gran = out_flags[5:4];
  assign pasid_inv_did = out_data[31:16];
  assign pasid_inv_pasid = out_data[51:32];

  assign iotlb_req_valid = out_valid[TARGET_IOTLB];
  assign iotlb_req_gran = out_flags[5:4];
  assign iotlb_req_did = out_data[31:16];
  assign iotlb_req_pasid_en = out_pasid_en;
  assign iotlb_req_pasid = out_data[51:32];
  assign iotlb_req_am = out_data[69:64];
  assign iotlb_req_ih = out_data[70];
  assign iotlb_req_addr = out_data[127:76];

  assign alloc_valid = out_valid[TARGET_ALLOC];
  assign alloc_wait = out_wait;
  assign alloc_index = out_index;
  assign alloc_devid = out_data[31:16];
  assign alloc_port = out_port;
  assign alloc_addr = out_data[127:76];
  assign alloc_size = out_data[64];
  assign alloc_pasid = out_data[51:32];
  assign alloc_pasid_en = out_pasid_en;
  assign alloc_global = out_global;
  assign alloc_event = out_flags[4];
  assign alloc_status_write = out_flags[5];
  assign alloc_fence = out_flags[6];
  assign alloc_status_data = out_data[63:32];
  assign alloc_status_addr = out_data[127:66];

  assign prs_req_valid = out_valid[TARGET_PRS];
  assign prs_req_port = out_port;
  assign prs_req_devid = out_data[31:16];
  assign prs_req_pasid = out_data[51:32];
  assign prs_req_pasid_en = out_data[52];
  assign prs_req_group = out_data[72:64];
  assign prs_req_code = out_data[63:60];

  // Head after a timeout
  // A wait in the dispatch register is younger than every wait the scoreboard reports. It is
  // dropped here if it has not been taken, and dropped by the scoreboard on decode_flush if it
  // is taken in this cycle, so it is aborted either way.
  always_comb begin
    if (sb_abort_head_valid)
      timeout_head = sb_abort_head;
    else if (out_valid[TARGET_ALLOC] && out_wait)
      timeout_head = out_index;
    else
      timeout_head = head;
  end

  // Head
  always_ff @(posedge clk) begin
    if (!rst_n || register_clear)
      head <= 15'd0;
    else if (timeout_take)
      head <= timeout_head;
    else if (head_write)
      head <= wr_iq_head_value;
    else if (error_take)
      head <= d1_index;
    else if (d1_advance)
      head <= (d1_index + 15'd1) & ring_mask;
  end

  // Fetch flush and restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_flush_q <= 1'b0;
      restart_index_q <= 15'd0;
      fetch_run <= 1'b0;
      decode_flush <= 1'b0;
    end else begin
      fetch_flush_q <= timeout_take || head_write || error_take || register_clear;
      if (register_clear)
        restart_index_q <= 15'd0;
      else if (timeout_take)
        restart_index_q <= timeout_head;
      else if (head_write)
        restart_index_q <= wr_iq_head_value;
      else if (error_take)
        restart_index_q <= d1_index;
      fetch_run <= cfg_iq_en && !stopped;
      decode_flush <= sb_timeout;
    end
  end

  assign fetch_flush = fetch_flush_q;
  assign fetch_restart_index = restart_index_q;

  // Fence
  // fence_retired pulses only when a fenced wait retires. A timeout aborts the fenced wait
  // wherever it is, so it clears the hold as well, also during a register-domain reset, which
  // otherwise ignores the timeout. The queue stays stopped until software clears ITE.
  always_ff @(posedge clk) begin
    if (!rst_n)
      fence_hold <= 1'b0;
    else if (sb_timeout || fence_retired)
      fence_hold <= 1'b0;
    else if (d1_advance && d1_fenced)
      fence_hold <= 1'b1;
  end

  // Error status
  // A hardware set in the same cycle as a software clear wins.
  assign set_iqe = error_take && (d1_cause != CAUSE_FETCH);
  assign set_ife = error_take && (d1_cause == CAUSE_FETCH);
  assign clear_iqe = wr_status_clear[0] && lite_take;
  assign clear_ite = wr_status_clear[1] && lite_take;
  assign clear_ife = wr_status_clear[2] && lite_take;
  assign any_error = stopped;

  always_ff @(posedge clk) begin
    if (!rst_n || register_clear) begin
      status_iqe <= 1'b0;
      status_ite <= 1'b0;
      status_ife <= 1'b0;
      ev_raise_error <= 1'b0;
    end else begin
      status_iqe <= set_iqe || (status_iqe && !clear_iqe);
      status_ite <= timeout_take || (status_ite && !clear_ite);
      status_ife <= set_ife || (status_ife && !clear_ife);
      ev_raise_error <= (set_iqe && !status_iqe)
                     || (timeout_take && !status_ite)
                     || (set_ife && !status_ife);
    end
  end

  // First error and first timeout
  always_ff @(posedge clk) begin
    if (!rst_n || register_clear) begin
      st_iq_err <= 19'd0;
    end else if (timeout_take && !any_error) begin
      st_iq_err <= {CAUSE_TIMEOUT, 1'b0, timeout_head};
    end else if (error_take && !any_error) begin
      st_iq_err <= {d1_cause, 1'b0, d1_index};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || register_clear) begin
      st_to_info <= 23'd0;
      st_to_addr <= 52'd0;
    end else if (timeout_take && !status_ite) begin
      st_to_info <= {sb_timeout_itag, sb_timeout_port, sb_timeout_devid};
      st_to_addr <= sb_timeout_addr;
    end
  end

  // Stopped by an error, or disabled with every fetched descriptor decoded. The error part
  // comes straight from the status registers, so that IQ_STOPPED sets and clears in the same
  // core cycle as IQE, ITE and IFE.
  always_ff @(posedge clk) begin
    if (!rst_n)
      drained <= 1'b0;
    else
      drained <= !cfg_iq_en && fetch_empty && !d1_valid;
  end

  assign st_iq_stopped = stopped || drained;

  assign st_status = {status_ife, status_ite, status_iqe};
  assign st_iq_head = head;

endmodule
