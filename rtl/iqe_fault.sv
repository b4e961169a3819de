// Fault intake from the eight IOTLB slices, record buffer and fault ring writes.
// Reports are taken round-robin while a buffer credit is free, and pass a
// select stage beside the intake and a second stage beside the record macros.
// The second stage reserves a ring slot and writes the record as two halves
// into the low and high macros, or drops the fault when the ring is full or
// disabled. Records leave oldest first through the fault writer, and the tail
// moves on each write response. While the register domain is in reset the ring
// state is cleared and the buffered records are dropped.
module iqe_fault (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_early_n,
  input  logic          lite_reset_core_n,
  input  logic          test_enable,
  input  logic          lite_take,
  input  logic          flto_clear,

  input  logic          cfg_flt_en,
  input  logic [63:12]  cfg_flt_base,
  input  logic [3:0]    cfg_flt_size,
  input  logic [14:0]   cfg_flt_head,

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

  output logic          fault_wr_valid,
  input  logic          fault_wr_ready,
  output logic [63:0]   fault_wr_addr,
  output logic [2:0]    fault_wr_size,
  output logic [127:0]  fault_wr_data,
  input  logic          fault_wr_done,

  output logic [14:0]   st_flt_tail,
  output logic [15:0]   st_flt_dropped,
  output logic          st_flto,
  output logic          flt_tail_moved
);

  localparam int SLICES = 8;
  localparam int SLOTS = 128;

  // fault fields as held between the slice and the macros
  typedef struct packed {
    logic [51:0] addr;
    logic [7:0]  reason;
    logic        priv;
    logic        exec;
    logic        write;
    logic        pasid_en;
    logic [19:0] pasid;
    logic [15:0] sid;
  } fault_t;

  fault_t            in_fault [SLICES];
  logic [SLICES-1:0] in_valid_q;
  logic [SLICES-1:0] in_ready_q;
  logic [SLICES-1:0] in_valid_next;

  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] masked;
  logic [SLICES-1:0] pick;
  logic [SLICES-1:0] grant;
  logic [SLICES-1:0] rr_mask_q;
  logic [2:0]        grant_slice;
  logic [7:0]        credit_q;
  logic              drop_return_q;
  logic              read_return_q;
  logic [7:0]        discard_q;
  logic [7:0]        credit_return_q;
  logic [7:0]        credit_next;
  logic              credit_two_q;
  logic              credit_one_q;
  logic              credit_free;
  logic              taken_q;

  logic              select_valid_q;
  logic [2:0]        select_slice_q;
  logic [SLICES-1:0] select_grant_q;
  fault_t            select_fault;
  logic              select_clk;
  logic              stage_valid_q;
  logic [2:0]        stage_slice_q;
  fault_t            stage_fault_q;
  logic              stage_clk;

  logic [14:0]       ring_mask_q;
  logic [14:0]       reserve_ahead_q;
  logic [14:0]       issue_q;
  logic [14:0]       tail_q;
  logic              register_clear;
  logic              tail_move;
  logic [4:0]        written_q;
  logic [4:0]        written_next;
  logic [4:0]        stale_q;
  logic              ring_room;
  logic              accept;
  logic              drop;

  logic [7:0]        write_ptr_q;
  logic [7:0]        read_ptr_q;
  logic              read_fire;
  logic              read_wait_q;
  logic              out_load;
  logic [7:0]        discard;
  logic [6:0]        macro_address;
  logic [63:0]       low_write_data;
  logic [63:0]       high_write_data;
  // The zero bits of a record are not read back.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]       low_read_data;
  logic [63:0]       high_read_data;
  // verilator lint_on UNUSEDSIGNAL

  logic              out_valid_q;
  logic [102:0]      out_record_q;
  logic [63:4]       out_addr_q;
  logic              out_clk;

  logic [15:0]       dropped_q;
  logic              flto_q;
  logic              tail_moved_q;

  // slice input registers
  for (genvar s = 0; s < SLICES; s++) begin : gen_input
    fault_t report;
    fault_t report_q;
    logic   input_clk;

    assign report.addr = iotlb_flt_addr[s*52 +: 52];
    assign report.reason = iotlb_flt_reason[s*8 +: 8];
    assign report.priv = iotlb_flt_priv[s];
    assign report.exec = iotlb_flt_exec[s];
    assign report.write = iotlb_flt_write[s];
    assign report.pasid_en = iotlb_flt_pasid_en[s];
    assign report.pasid = iotlb_flt_pasid[s*20 +: 20];
    assign report.sid = iotlb_flt_sid[s*16 +: 16];

    assign in_valid_next[s] = (in_valid_q[s] & ~grant[s]) | (iotlb_flt_valid[s] & in_ready_q[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid_q[s] <= 1'b0;
      end else begin
        in_valid_q[s] <= in_valid_next[s];
      end
    end

    // Ready is cleared by the early reset, so it is already low at the edge at which the
    // input register enters reset, and rises at the edge after which it is out of reset.
    always_ff @(posedge clk) begin
      if (!rst_early_n) begin
        in_ready_q[s] <= 1'b0;
      end else begin
        in_ready_q[s] <= ~in_valid_next[s];
      end
    end

    iqe_clock_gate u_input_gate (
      .clk         (clk),
      .enable      ((iotlb_flt_valid[s] & in_ready_q[s]) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      if (!rst_n) begin
        report_q <= '0;
      end else begin
        report_q <= report;
      end
    end

    assign in_fault[s] = report_q;
  end

  assign iotlb_flt_ready = in_ready_q;

  // round-robin over slices while a credit is free
  always_comb begin
    eligible = credit_free ? in_valid_q : '0;
    masked = eligible & rr_mask_q;
    pick = (masked != '0) ? masked : eligible;
    grant = pick & (~pick + 1'b1);
  end

  always_comb begin
    grant_slice = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        grant_slice = grant_slice | 3'(s);
      end
    end
  end

  // A credit is a free record slot. The arbiter takes one for each fault and
  // gets it back, two cycles late, when the fault is dropped or its record read.
  // The counter is updated from registered grants and returns alone, so it can sit
  // anywhere between the intake and the macros; a grant is counted a cycle late.
  // Whether the counter holds at least two credits, or exactly one, is registered
  // with it, so a credit is free when two are left or one is left and no grant is
  // still to be counted.
  assign credit_next = credit_q - 8'(taken_q) + credit_return_q;
  assign credit_free = credit_two_q | (credit_one_q & ~taken_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_mask_q <= '1;
      taken_q <= 1'b0;
      credit_q <= 8'(SLOTS);
      credit_two_q <= 1'b1;
      credit_one_q <= 1'b0;
      credit_return_q <= '0;
    end else begin
      if (grant != '0) begin
        rr_mask_q <= ~((grant << 1) - 1'b1);
      end
      taken_q <= grant != '0;
      credit_return_q <= 8'(drop_return_q) + 8'(read_return_q) + discard_q;
      credit_q <= credit_next;
      credit_two_q <= credit_next >= 8'd2;
      credit_one_q <= credit_next == 8'd1;
    end
  end

  // select and carry stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      stage_valid_q <= 1'b0;
    end else begin
      select_valid_q <= grant != '0;
      stage_valid_q <= select_valid_q;
    end
  end

  iqe_clock_gate u_select_gate (
    .clk         (clk),
    .enable      ((grant != '0) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      select_slice_q <= '0;
      select_grant_q <= '0;
    end else begin
      select_slice_q <= grant_slice;
      select_grant_q <= grant;
    end
  end

  // The granted slice's input register reloads no earlier than the end of the select cycle, so
  // the fault is read from it then, behind the registered grant rather than the arbiter.
  always_comb begin
    select_fault = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (select_grant_q[s]) begin
        select_fault = select_fault | in_fault[s];
      end
    end
  end

  iqe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (select_valid_q | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      stage_slice_q <= '0;
      stage_fault_q <= '0;
    end else begin
      stage_slice_q <= select_slice_q;
      stage_fault_q <= select_fault;
    end
  end

  // Ring slots are reserved at intake, so the ring counts as full when the
  // slot after the next one to reserve is the head. A register-domain reset
  // drops every fault that reaches the stage.
  assign register_clear = ~lite_reset_core_n;
  assign ring_room = reserve_ahead_q != cfg_flt_head;
  assign accept = stage_valid_q & cfg_flt_en & ring_room & ~register_clear;
  assign drop = stage_valid_q & ~accept;

  // Records on their way to memory
  // A record already presented to the writer when the register domain resets is still
  // written, and so are the ones the writer has taken. Their responses are counted off as
  // stale and move the tail no more, so the ring starts again from slot 0.
  assign out_load = read_wait_q & ~register_clear;
  assign written_next = written_q + 5'(out_load) - 5'(fault_wr_done);
  assign tail_move = fault_wr_done & (stale_q == 5'd0) & ~register_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
      stale_q <= '0;
    end else begin
      written_q <= written_next;
      if (register_clear) begin
        stale_q <= written_next;
      end else if (fault_wr_done && stale_q != 5'd0) begin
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
        ring_mask_q[i] <= (i < 4) || (4'(i) < cfg_flt_size);
      end
    end
  end

  assign st_flt_tail = tail_q;
  assign flt_tail_moved = tail_moved_q;

  // overflow status and drop count
  always_ff @(posedge clk) begin
    if (!rst_n || register_clear) begin
      flto_q <= 1'b0;
      dropped_q <= '0;
    end else begin
      flto_q <= (stage_valid_q & cfg_flt_en & ~ring_room) | (flto_q & ~(flto_clear & lite_take));
      if (drop && dropped_q != 16'hffff) begin
        dropped_q <= dropped_q + 16'd1;
      end
    end
  end

  assign st_flto = flto_q;
  assign st_flt_dropped = dropped_q;

  // Record macros. A write from the stage cannot wait, so it wins, and a read
  // takes any cycle without one. A register-domain reset discards the buffered
  // records and gives their credits back.
  assign read_fire = ~accept & (write_ptr_q != read_ptr_q) & ~read_wait_q
                     & (~out_valid_q | fault_wr_ready) & ~register_clear;
  assign discard = register_clear ? write_ptr_q - read_ptr_q : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      read_wait_q <= 1'b0;
      drop_return_q <= 1'b0;
      read_return_q <= 1'b0;
      discard_q <= '0;
    end else begin
      if (accept) begin
        write_ptr_q <= write_ptr_q + 8'd1;
      end
      if (register_clear) begin
        read_ptr_q <= write_ptr_q;
      end else if (read_fire) begin
        read_ptr_q <= read_ptr_q + 8'd1;
      end
      read_wait_q <= read_fire;
      drop_return_q <= drop;
      read_return_q <= read_fire;
      discard_q <= discard;
    end
  end

  assign macro_address = accept ? write_ptr_q[6:0] : read_ptr_q[6:0];
  assign low_write_data = {13'd0, stage_slice_q, stage_fault_q.reason, stage_fault_q.priv,
                           stage_fault_q.exec, stage_fault_q.write, stage_fault_q.pasid_en,
                           stage_fault_q.pasid, stage_fault_q.sid};
  assign high_write_data = {12'd0, stage_fault_q.addr};

  iqe_sram_128x64 u_record_lo (
    .clk        (clk),
    .enable     (accept | read_fire),
    .write      (accept),
    .address    (macro_address),
    .write_data (low_write_data),
    .read_data  (low_read_data)
  );

  iqe_sram_128x64 u_record_hi (
    .clk        (clk),
    .enable     (accept | read_fire),
    .write      (accept),
    .address    (macro_address),
    .write_data (high_write_data),
    .read_data  (high_read_data)
  );

  // fault writer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= out_load | (out_valid_q & ~fault_wr_ready);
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
      out_record_q <= {high_read_data[51:0], low_read_data[50:0]};
      out_addr_q <= {cfg_flt_base + 52'(issue_q[14:8]), issue_q[7:0]};
    end
  end

  assign fault_wr_valid = out_valid_q;
  assign fault_wr_addr = {out_addr_q, 4'd0};
  assign fault_wr_size = 3'd4;
  assign fault_wr_data = {12'd0, out_record_q[102:51], 13'd0, out_record_q[50:0]};

endmodule
