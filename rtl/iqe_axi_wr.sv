// Memory write arbiter and the AW, W and B channels of the AXI4 master.
// Writers are taken in fixed priority (wait status, event messages, fault
// records, page request records) into the AW and W output registers, which are
// loaded together once both are free and each held until its own handshake. The
// wait status enters through a register of its own, since the wait slots sit far away.
// One write ID returns responses in order, so an in-order list of writers sends
// each B response back to the writer that made it. The channel logic is cleared
// by the joint reset alone, so that a core reset lets started handshakes and
// owed responses finish.
module iqe_axi_wr (
  input  logic          clk,
  input  logic          joint_rst_n,
  input  logic          engine_rst_n,
  input  logic          lite_reset_core_n,
  input  logic          test_enable,
  input  logic          lite_take,
  input  logic          wre_clear,

  input  logic          status_wr_valid,
  output logic          status_wr_ready,
  input  logic [63:0]   status_wr_addr,
  input  logic [2:0]    status_wr_size,
  input  logic [31:0]   status_wr_data,
  output logic          status_wr_done,
  output logic          status_wr_error,

  input  logic          event_wr_valid,
  output logic          event_wr_ready,
  input  logic [63:0]   event_wr_addr,
  input  logic [2:0]    event_wr_size,
  input  logic [31:0]   event_wr_data,
  output logic          event_wr_done,
  output logic          event_wr_error,

  input  logic          fault_wr_valid,
  output logic          fault_wr_ready,
  input  logic [63:0]   fault_wr_addr,
  input  logic [2:0]    fault_wr_size,
  input  logic [127:0]  fault_wr_data,
  output logic          fault_wr_done,
  output logic          fault_wr_error,

  input  logic          prq_wr_valid,
  output logic          prq_wr_ready,
  input  logic [63:0]   prq_wr_addr,
  input  logic [2:0]    prq_wr_size,
  input  logic [255:0]  prq_wr_data,
  output logic          prq_wr_done,
  output logic          prq_wr_error,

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
  // SLVERR and DECERR both set bit 1.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]    m_axi_bresp,
  // verilator lint_on UNUSEDSIGNAL

  output logic          write_idle,
  output logic          st_wre
);

  localparam int DEPTH = 16;

  // writer numbers in the outstanding list
  localparam logic [1:0] STATUS = 2'd0;
  localparam logic [1:0] EVENT = 2'd1;
  localparam logic [1:0] FAULT = 2'd2;
  localparam logic [1:0] PRQ = 2'd3;

  logic         awvalid_q;
  logic         wvalid_q;
  logic [63:0]  awaddr_q;
  logic [2:0]   awsize_q;
  logic [255:0] wdata_q;
  logic [31:0]  wstrb_q;
  logic         bready_q;

  logic [1:0]   writer_q [DEPTH];
  logic [3:0]   push_ptr_q;
  logic [3:0]   pop_ptr_q;
  logic [4:0]   outstanding_q;

  logic         response_q;
  logic         response_error_q;
  logic [3:0]   done_q;
  logic         error_q;
  logic         idle_q;
  logic         wre_q;

  logic         status_held_q;
  logic [63:0]  status_addr_q;
  logic [2:0]   status_size_q;
  logic [31:0]  status_data_q;
  logic         status_clk;

  logic         any_valid;
  logic         load;
  logic         take_status;
  logic         take_event;
  logic         take_fault;
  logic         take_prq;
  logic [1:0]   writer;
  logic [63:0]  addr;
  logic [2:0]   size;
  logic [255:0] data;
  logic [31:0]  strobe;
  logic         pop;
  logic         data_clk;

  // status input register
  // Its ready comes from registers alone, so the handshake does not cross the block in one
  // cycle. An engine reset drops a status write that has not been loaded, as it does one
  // that is still being presented.
  assign status_wr_ready = engine_rst_n & ~status_held_q;

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      status_held_q <= 1'b0;
    end else if (status_wr_valid & ~status_held_q) begin
      status_held_q <= 1'b1;
    end else if (load & take_status) begin
      status_held_q <= 1'b0;
    end
  end

  iqe_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_wr_valid & status_wr_ready),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_addr_q <= status_wr_addr;
    status_size_q <= status_wr_size;
    status_data_q <= status_wr_data;
  end

  // fixed-priority choice
  assign any_valid = status_held_q | event_wr_valid | fault_wr_valid | prq_wr_valid;
  assign load = engine_rst_n & ~awvalid_q & ~wvalid_q & (outstanding_q != 5'(DEPTH)) & any_valid;

  assign take_status = status_held_q;
  assign take_event = ~status_held_q & event_wr_valid;
  assign take_fault = ~status_held_q & ~event_wr_valid & fault_wr_valid;
  assign take_prq = ~status_held_q & ~event_wr_valid & ~fault_wr_valid;
  assign event_wr_ready = load & take_event;
  assign fault_wr_ready = load & take_fault;
  assign prq_wr_ready = load & take_prq;

  // data on its byte lanes
  always_comb begin
    writer = PRQ;
    addr = prq_wr_addr;
    size = prq_wr_size;
    data = prq_wr_data;
    if (take_status) begin
      writer = STATUS;
      addr = status_addr_q;
      size = status_size_q;
      data = {8{status_data_q}};
    end else if (take_event) begin
      writer = EVENT;
      addr = event_wr_addr;
      size = event_wr_size;
      data = {8{event_wr_data}};
    end else if (take_fault) begin
      writer = FAULT;
      addr = fault_wr_addr;
      size = fault_wr_size;
      data = {2{fault_wr_data}};
    end
  end

  // Writers use sizes 2, 4 and 5 only; any other size writes the whole beat.
  always_comb begin
    case (size)
      3'd2: strobe = 32'h0000_000f << {addr[4:2], 2'b00};
      3'd4: strobe = 32'h0000_ffff << {addr[4], 4'b0000};
      default: strobe = 32'hffff_ffff;
    endcase
  end

  // AW and W valid
  always_ff @(posedge clk) begin
    if (!joint_rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      bready_q <= 1'b0;
    end else begin
      awvalid_q <= load | (awvalid_q & ~m_axi_awready);
      wvalid_q <= load | (wvalid_q & ~m_axi_wready);
      bready_q <= 1'b1;
    end
  end

  // address and data, held until the next write
  iqe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load | ~joint_rst_n),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!joint_rst_n) begin
      awaddr_q <= '0;
      awsize_q <= '0;
      wdata_q <= '0;
      wstrb_q <= '0;
    end else begin
      awaddr_q <= addr;
      awsize_q <= size;
      wdata_q <= data;
      wstrb_q <= strobe;
    end
  end

  assign m_axi_awvalid = awvalid_q;
  assign m_axi_awaddr = awaddr_q;
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = awsize_q;
  assign m_axi_wvalid = wvalid_q;
  assign m_axi_wdata = wdata_q;
  assign m_axi_wstrb = wstrb_q;
  assign m_axi_wlast = wvalid_q;
  assign m_axi_bready = bready_q;

  // B input registers
  always_ff @(posedge clk) begin
    if (!joint_rst_n) begin
      response_q <= 1'b0;
      response_error_q <= 1'b0;
    end else begin
      response_q <= m_axi_bvalid & bready_q;
      response_error_q <= m_axi_bresp[1];
    end
  end

  // outstanding writes in order
  assign pop = response_q & (outstanding_q != 5'd0);

  always_ff @(posedge clk) begin
    if (!joint_rst_n) begin
      push_ptr_q <= '0;
      pop_ptr_q <= '0;
      outstanding_q <= '0;
    end else begin
      if (load) begin
        push_ptr_q <= push_ptr_q + 4'd1;
      end
      if (pop) begin
        pop_ptr_q <= pop_ptr_q + 4'd1;
      end
      outstanding_q <= outstanding_q + 5'(load) - 5'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_list
    always_ff @(posedge clk) begin
      if (!joint_rst_n) begin
        writer_q[i] <= '0;
      end else if (load && push_ptr_q == 4'(i)) begin
        writer_q[i] <= writer;
      end
    end
  end

  // responses to writers
  always_ff @(posedge clk) begin
    if (!joint_rst_n) begin
      done_q <= '0;
      error_q <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        done_q[k] <= pop & (writer_q[pop_ptr_q] == 2'(k));
      end
      error_q <= response_error_q;
    end
  end

  assign status_wr_done = done_q[STATUS];
  assign event_wr_done = done_q[EVENT];
  assign fault_wr_done = done_q[FAULT];
  assign prq_wr_done = done_q[PRQ];
  assign status_wr_error = error_q;
  assign event_wr_error = error_q;
  assign fault_wr_error = error_q;
  assign prq_wr_error = error_q;

  // idle for the reset control
  always_ff @(posedge clk) begin
    if (!joint_rst_n) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= ~load & (outstanding_q == 5'd0) & ~response_q & ~(|done_q);
    end
  end

  assign write_idle = idle_q;

  // write error status, cleared by either reset
  always_ff @(posedge clk) begin
    if (!engine_rst_n || !lite_reset_core_n) begin
      wre_q <= 1'b0;
    end else begin
      wre_q <= (response_q & response_error_q) | (wre_q & ~(wre_clear & lite_take));
    end
  end

  assign st_wre = wre_q;

endmodule
