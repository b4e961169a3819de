// Page request intake, record buffer and ring writes, and the page group response outputs.
// Requests from the four root ports are taken round-robin into a stage that
// reserves a ring slot and writes the record macro, or drops the request when
// the ring is full or disabled and queues an automatic response if it was the
// last of its group. Records leave oldest first through the page request
// writer, and the tail moves on each write response. Page group responses from
// decode share the per-port output registers, behind the automatic ones. While
// the register domain is in reset the ring state is cleared and the buffered
// records are dropped.
module iqe_prq (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_early_n,
  input  logic          lite_reset_core_n,
  input  logic          test_enable,
  input  logic          lite_take,
  input  logic          pro_clear,

  input  logic          cfg_prq_en,
  input  logic [63:12]  cfg_prq_base,
  input  logic [3:0]    cfg_prq_size,
  input  logic [14:0]   cfg_prq_head,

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
  output logic [15:0]   rp_prs_code,

  input  logic          prs_req_valid,
  output logic          prs_req_ready,
  input  logic [1:0]    prs_req_port,
  input  logic [15:0]   prs_req_devid,
  input  logic [19:0]   prs_req_pasid,
  input  logic          prs_req_pasid_en,
  input  logic [8:0]    prs_req_group,
  input  logic [3:0]    prs_req_code,

  output logic          prq_wr_valid,
  input  logic          prq_wr_ready,
  output logic [63:0]   prq_wr_addr,
  output logic [2:0]    prq_wr_size,
  output logic [255:0]  prq_wr_data,
  input  logic          prq_wr_done,

  output logic [14:0]   st_prq_tail,
  output logic [15:0]   st_prq_dropped,
  output logic          st_pro,
  output logic          prq_tail_moved
);

  localparam int PORTS = 4;
  localparam int SLOTS = 64;

  // request fields as held between the port and the macro
  typedef struct packed {
    logic [51:0] addr;
    logic [8:0]  group;
    logic        last;
    logic        priv;
    logic        exec;
    logic        write;
    logic        read;
    logic        pasid_en;
    logic [19:0] pasid;
    logic [15:0] devid;
  } request_t;

  // page group response fields
  typedef struct packed {
    logic [15:0] devid;
    logic [19:0] pasid;
    logic        pasid_en;
    logic [8:0]  group;
  } group_t;

  typedef struct packed {
    group_t      group;
    logic [3:0]  code;
  } response_t;

  request_t         in_request [PORTS];
  logic [PORTS-1:0] in_valid_q;
  logic [PORTS-1:0] in_ready_q;
  logic [PORTS-1:0] in_valid_next;

  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] masked;
  logic [PORTS-1:0] pick;
  logic [PORTS-1:0] grant;
  logic [PORTS-1:0] rr_mask_q;
  logic [1:0]       grant_port;
  request_t         grant_request;
  logic             stage_clk;

  logic             stage_valid_q;
  logic [1:0]       stage_port_q;
  request_t         stage_request_q;

  logic [14:0]      ring_mask_q;
  logic [14:0]      reserve_ahead_q;
  logic [14:0]      issue_q;
  logic [14:0]      tail_q;
  logic             register_clear;
  logic             tail_move;
  logic [4:0]       written_q;
  logic [4:0]       written_next;
  logic [4:0]       stale_q;
  logic             ring_room;
  logic             accept;
  logic             drop;

  logic [6:0]       credit_q;
  logic [6:0]       write_ptr_q;
  logic [6:0]       read_ptr_q;
  logic             read_fire;
  logic             read_wait_q;
  logic             out_load;
  logic [6:0]       discard;
  logic [255:0]     macro_write_data;
  // Bits 255:128 and 75:54 of a record are always zero and are not read back.
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0]     macro_read_data;
  // verilator lint_on UNUSEDSIGNAL

  logic             out_valid_q;
  logic [105:0]     out_record_q;
  logic [63:5]      out_addr_q;
  logic             out_clk;

  logic [15:0]      dropped_q;
  logic             pro_q;
  logic             tail_moved_q;

  logic [PORTS-1:0] auto_valid_q;
  group_t           auto_q [PORTS];
  logic [PORTS-1:0] prs_valid_q;

  // port input registers
  for (genvar p = 0; p < PORTS; p++) begin : gen_input
    request_t request;
    request_t request_q;
    logic     input_clk;

    assign request.addr = rp_prq_addr[p*52 +: 52];
    assign request.group = rp_prq_group[p*9 +: 9];
    assign request.last = rp_prq_last[p];
    assign request.priv = rp_prq_priv[p];
    assign request.exec = rp_prq_exec[p];
    assign request.write = rp_prq_write[p];
    assign request.read = rp_prq_read[p];
    assign request.pasid_en = rp_prq_pasid_en[p];
    assign request.pasid = rp_prq_pasid[p*20 +: 20];
    assign request.devid = rp_prq_devid[p*16 +: 16];

    assign in_valid_next[p] = (in_valid_q[p] & ~grant[p]) | (rp_prq_valid[p] & in_ready_q[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid_q[p] <= 1'b0;
      end else begin
        in_valid_q[p] <= in_valid_next[p];
      end
    end

    // Ready is cleared by the early reset, so it is already low at the edge at which the
    // input register enters reset, and rises at the edge after which it is out of reset.
    always_ff @(posedge clk) begin
      if (!rst_early_n) begin
        in_ready_q[p] <= 1'b0;
      end else begin
        in_ready_q[p] <= ~in_valid_next[p];
      end
    end

    iqe_clock_gate u_input_gate (
      .clk         (clk),
      .enable      ((rp_prq_valid[p] & in_ready_q[p]) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      if (!rst_n) begin
        request_q <= '0;
      end else begin
        request_q <= request;
      end
    end

    assign in_request[p] = request_q;
  end

  assign rp_prq_ready = in_ready_q;

  // Round-robin over ports. A port waits while its request is in the stage or
  // its automatic response slot is full, so a drop always finds its slot free.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      eligible[p] = in_valid_q[p] & ~auto_valid_q[p] & ~(stage_valid_q & (stage_port_q == 2'(p)));
    end
    if (credit_q == 7'd0) begin
      eligible = '0;
    end
    masked = eligible & rr_mask_q;
    pick = (masked != '0) ? masked : eligible;
    grant = pick & (~pick + 1'b1);
  end

  always_comb begin
    grant_port = '0;
    grant_request = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        grant_port = grant_port | 2'(p);
        grant_request = grant_request | in_request[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_mask_q <= '1;
    end else if (grant != '0) begin
      rr_mask_q <= ~((grant << 1) - 1'b1);
    end
  end

  // ring check stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= grant != '0;
    end
  end

  iqe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      ((grant != '0) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      stage_port_q <= '0;
      stage_request_q <= '0;
    end else begin
      stage_port_q <= grant_port;
      stage_request_q <= grant_request;
    end
  end

  // Ring slots are reserved at intake, so the ring counts as full when the
  // slot after the next one to reserve is the head. A register-domain reset
  // drops every request that reaches the stage, answering a last one.
  assign register_clear = ~lite_reset_core_n;
  assign ring_room = reserve_ahead_q != cfg_prq_head;
  assign accept = stage_valid_q & cfg_prq_en & ring_room & ~register_clear;
  assign drop = stage_valid_q & ~accept;

  // Records on their way to memory
  // A record already presented to the writer when the register domain resets is still
  // written, and so are the ones the writer has taken. Their responses are counted off as
  // stale and move the tail no more, so the ring starts again from slot 0.
  assign out_load = read_wait_q & ~register_clear;
  assign written_next = written_q + 5'(out_load) - 5'(prq_wr_done);
  assign tail_move = prq_wr_done & (stale_q == 5'd0) & ~register_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
      stale_q <= '0;
    end else begin
      written_q <= written_next;
      if (register_clear) begin
        stale_q <= written_next;
      end else if (prq_wr_done && stale_q != 5'd0) begin
        stale_q <= stale_q - 5'd1;
      end
    end
  end

  // ring pointers
  // The issue pointer counts records loaded for the writer, which gives each its slot.
  always_ff @(posedge clk) begin
    if (!rst_n || register_clear) begin
      reserve_ahead_q <= 15'd1;
      issue_q <= '0;
      tail_q <= '0;
      tail_moved_q <= 1'b0;
    end else begin
      if (accept) begin
        reserve_ahead_q <= (reserve_ahead_q + 15'd1) & ring_mask_q;
      end
      if (out_load) begin
        issue_q <= (issue_q + 15'd1) & ring_mask_q;
      end
      if (tail_move) begin
        tail_q <= (tail_q + 15'd1) & ring_mask_q;
      end
      tail_moved_q <= tail_move;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_mask_q <= 15'h000f;
    end else begin
      for (int i = 0; i < 15; i++) begin
        ring_mask_q[i] <= (i < 4) || (4'(i) < cfg_prq_size);
      end
    end
  end

  assign st_prq_tail = tail_q;
  assign prq_tail_moved = tail_moved_q;

  // overflow status and drop count
  always_ff @(posedge clk) begin
    if (!rst_n || register_clear) begin
      pro_q <= 1'b0;
      dropped_q <= '0;
    end else begin
      pro_q <= (stage_valid_q & cfg_prq_en & ~ring_room) | (pro_q & ~(pro_clear & lite_take));
      if (drop && dropped_q != 16'hffff) begin
        dropped_q <= dropped_q + 16'd1;
      end
    end
  end

  assign st_pro = pro_q;
  assign st_prq_dropped = dropped_q;

  // Record macro. A write from the stage wins, and a read takes any cycle
  // without one, so a stream of dropped requests never holds reads back. A
  // credit is a free record slot: the arbiter takes one for each request and
  // gets it back when the request is dropped or its record read, or when a
  // register-domain reset discards the buffered records.
  assign read_fire = ~accept & (write_ptr_q != read_ptr_q) & ~read_wait_q
                     & (~out_valid_q | prq_wr_ready) & ~register_clear;
  assign discard = register_clear ? write_ptr_q - read_ptr_q : 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 7'(SLOTS);
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      read_wait_q <= 1'b0;
    end else begin
      credit_q <= credit_q - 7'(grant != '0) + 7'(drop) + 7'(read_fire) + discard;
      if (accept) begin
        write_ptr_q <= write_ptr_q + 7'd1;
      end
      if (register_clear) begin
        read_ptr_q <= write_ptr_q;
      end else if (read_fire) begin
        read_ptr_q <= read_ptr_q + 7'd1;
      end
      read_wait_q <= read_fire;
    end
  end

  assign macro_write_data = {128'd0, stage_request_q.addr, 22'd0, stage_port_q, 1'b0,
                             stage_request_q.group, stage_request_q.last, stage_request_q.priv,
                             stage_request_q.exec, stage_request_q.write, stage_request_q.read,
                             stage_request_q.pasid_en, stage_request_q.pasid,
                             stage_request_q.devid};

  iqe_sram_64x256 u_record (
    .clk        (clk),
    .enable     (accept | read_fire),
    .write      (accept),
    .address    (accept ? write_ptr_q[5:0] : read_ptr_q[5:0]),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

  // page request writer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= out_load | (out_valid_q & ~prq_wr_ready);
    end
  end

  iqe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_record_q <= '0;
      out_addr_q <= '0;
    end else begin
      out_record_q <= {macro_read_data[127:76], macro_read_data[53:0]};
      out_addr_q <= {cfg_prq_base + 52'(issue_q[14:7]), issue_q[6:0]};
    end
  end

  assign prq_wr_valid = out_valid_q;
  assign prq_wr_addr = {out_addr_q, 5'd0};
  assign prq_wr_size = 3'd5;
  assign prq_wr_data = {128'd0, out_record_q[105:54], 22'd0, out_record_q[53:0]};

  // page group responses
  always_comb begin
    prs_req_ready = rst_n;
    for (int p = 0; p < PORTS; p++) begin
      if (prs_req_port == 2'(p) && (prs_valid_q[p] || auto_valid_q[p])) begin
        prs_req_ready = 1'b0;
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : gen_response
    logic      auto_set;
    logic      load_auto;
    logic      load_request;
    response_t request;
    response_t response_q;
    logic      response_clk;

    assign auto_set = drop & stage_request_q.last & (stage_port_q == 2'(p));
    assign load_auto = auto_valid_q[p] & ~prs_valid_q[p];
    assign load_request = prs_req_valid & prs_req_ready & (prs_req_port == 2'(p));

    assign request.group.devid = prs_req_devid;
    assign request.group.pasid = prs_req_pasid;
    assign request.group.pasid_en = prs_req_pasid_en;
    assign request.group.group = prs_req_group;
    assign request.code = prs_req_code;

    // automatic response slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        auto_valid_q[p] <= 1'b0;
        auto_q[p] <= '0;
      end else begin
        auto_valid_q[p] <= auto_set | (auto_valid_q[p] & ~load_auto);
        if (auto_set) begin
          auto_q[p].devid <= stage_request_q.devid;
          auto_q[p].pasid <= stage_request_q.pasid;
          auto_q[p].pasid_en <= stage_request_q.pasid_en;
          auto_q[p].group <= stage_request_q.group;
        end
      end
    end

    // output registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prs_valid_q[p] <= 1'b0;
      end else begin
        prs_valid_q[p] <= load_auto | load_request | (prs_valid_q[p] & ~rp_prs_ready[p]);
      end
    end

    iqe_clock_gate u_response_gate (
      .clk         (clk),
      .enable      (load_auto | load_request | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
      if (!rst_n) begin
        response_q <= '0;
      end else if (load_auto) begin
        response_q.group <= auto_q[p];
        response_q.code <= 4'd0;
      end else begin
        response_q <= request;
      end
    end

    assign rp_prs_valid[p] = prs_valid_q[p];
    assign rp_prs_devid[p*16 +: 16] = response_q.group.devid;
    assign rp_prs_pasid[p*20 +: 20] = response_q.group.pasid;
    assign rp_prs_pasid_en[p] = response_q.group.pasid_en;
    assign rp_prs_group[p*9 +: 9] = response_q.group.group;
    assign rp_prs_code[p*4 +: 4] = response_q.code;
  end

endmodule
