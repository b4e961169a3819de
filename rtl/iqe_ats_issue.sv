// ATS request issue. Each allocated entry's number joins its root port's queue and its
// payload is written into the two 256x64 macros at the entry's index. When a port's request
// registers are empty, the head of its queue is read from the macros, captured beside them
// and loaded into the port's registers. An entry that timed out before its read was captured
// is dropped and reported as skipped; one that reached the port is sent.
module iqe_ats_issue #(
  parameter int SB_ENTRIES = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  quarantine,

  // From the scoreboard
  input  logic                  issue_push_valid,
  input  logic [7:0]            issue_push_entry,
  input  logic [1:0]            issue_push_port,
  input  logic [15:0]           issue_push_devid,
  input  logic [51:0]           issue_push_addr,
  input  logic                  issue_push_size,
  input  logic [19:0]           issue_push_pasid,
  input  logic                  issue_push_pasid_en,
  input  logic                  issue_push_global,
  output logic [3:0]            issue_space,
  output logic [3:0]            issue_sent_valid,
  output logic [31:0]           issue_sent_entry,
  output logic                  issue_skip_valid,
  output logic [7:0]            issue_skip_entry,
  input  logic [SB_ENTRIES-1:0] entry_reserved,
  input  logic                  payload_read_valid,
  input  logic [7:0]            payload_read_entry,
  output logic                  payload_read_done,
  output logic [15:0]           payload_read_devid,
  output logic [1:0]            payload_read_port,
  output logic [51:0]           payload_read_addr,

  // ATS requests, east edge
  output logic [3:0]            rp_ats_valid,
  input  logic [3:0]            rp_ats_ready,
  output logic [63:0]           rp_ats_devid,
  output logic [19:0]           rp_ats_itag,
  output logic [207:0]          rp_ats_addr,
  output logic [3:0]            rp_ats_size,
  output logic [79:0]           rp_ats_pasid,
  output logic [3:0]            rp_ats_pasid_en,
  output logic [3:0]            rp_ats_global
);

  localparam int DEPTH = 16;

  // Queues of entry numbers
  logic [3:0]   write_ptr [4];
  logic [3:0]   read_ptr [4];
  logic [4:0]   count [4];
  logic [3:0]   push;
  logic [7:0]   queue_head [4];
  logic [3:0]   pop;

  // Macro access
  logic         mem_enable;
  logic         mem_write;
  logic [7:0]   mem_address;
  logic [63:0]  mem_write_lo;
  logic [63:0]  mem_write_hi;
  // The zero bits of the payload are not read back.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]  mem_read_lo;
  logic [63:0]  mem_read_hi;
  // verilator lint_on UNUSEDSIGNAL

  // Port arbitration
  logic [3:0]   ready_to_read;
  logic [3:0]   in_flight;
  logic [1:0]   last_port;
  logic [1:0]   pick_port;
  logic         pick_any;
  logic [3:0]   rotated;
  logic [1:0]   rotated_pick;
  logic         issue_take;
  logic         timeout_take;
  logic         timeout_pending;
  logic [7:0]   timeout_entry;

  // Read request, read and capture stages
  logic         request_valid;
  logic         request_timeout;
  logic [1:0]   request_port;
  logic [7:0]   request_entry;
  logic         request_free;
  logic         execute;
  logic         read_valid;
  logic         read_timeout;
  logic [1:0]   read_port;
  logic [7:0]   read_entry;
  logic         capture_valid;
  logic         capture_timeout;
  logic [1:0]   capture_port;
  logic [7:0]   capture_entry;
  logic [54:0]  capture_lo;
  logic [37:0]  capture_hi;
  logic         capture_clk;
  logic         answer_clk;
  logic [255:0] reserved_wide;
  logic         capture_reserved;
  logic         skip_next;
  logic [3:0]   skip;
  logic [3:0]   load;

  // Queue writes and reads
  for (genvar p = 0; p < 4; p++) begin : g_queue
    assign push[p] = issue_push_valid & (issue_push_port == 2'(p));
    assign pop[p] = issue_take & (pick_port == 2'(p));
    // Two allocations can be on their way to the queue when this is seen.
    assign issue_space[p] = count[p] < 5'(DEPTH - 2);
    assign ready_to_read[p] = (count[p] != 5'd0) & ~rp_ats_valid[p] & ~in_flight[p] & ~quarantine;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr[p] <= '0;
        read_ptr[p] <= '0;
        count[p] <= '0;
      end else begin
        if (push[p]) begin
          write_ptr[p] <= write_ptr[p] + 4'd1;
        end
        if (pop[p]) begin
          read_ptr[p] <= read_ptr[p] + 4'd1;
        end
        if (push[p] & ~pop[p]) begin
          count[p] <= count[p] + 5'd1;
        end else if (~push[p] & pop[p]) begin
          count[p] <= count[p] - 5'd1;
        end
      end
    end

    // Queue slots, each on its own clock gate
    logic [7:0] slot [DEPTH];

    for (genvar e = 0; e < DEPTH; e++) begin : g_slot
      logic       slot_clk;
      logic [7:0] value;

      iqe_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (push[p] & (write_ptr[p] == 4'(e))),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= issue_push_entry;
      end

      assign slot[e] = value;
    end

    assign queue_head[p] = slot[read_ptr[p]];
  end

  // Round-robin pick, starting after the last port served
  always_comb begin
    case (last_port)
      2'd0: rotated = {ready_to_read[0], ready_to_read[3:1]};
      2'd1: rotated = {ready_to_read[1:0], ready_to_read[3:2]};
      2'd2: rotated = {ready_to_read[2:0], ready_to_read[3]};
      default: rotated = ready_to_read;
    endcase
  end

  assign pick_any = |ready_to_read;

  always_comb begin
    casez (rotated)
      4'b???1: rotated_pick = 2'd0;
      4'b??10: rotated_pick = 2'd1;
      4'b?100: rotated_pick = 2'd2;
      default: rotated_pick = 2'd3;
    endcase
  end

  assign pick_port = rotated_pick + last_port + 2'd1;

  // Read request: a timeout read goes ahead of the ports
  // The request is registered so that only a payload write's select sits before the macro pins.
  assign execute = request_valid & ~issue_push_valid;
  assign request_free = ~request_valid | execute;
  assign timeout_take = request_free & timeout_pending;
  assign issue_take = request_free & ~timeout_pending & pick_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (timeout_take | issue_take) begin
      request_valid <= 1'b1;
    end else if (execute) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (timeout_take | issue_take) begin
      request_timeout <= timeout_take;
      request_port <= pick_port;
      request_entry <= timeout_take ? timeout_entry : queue_head[pick_port];
    end
  end

  // Macro port: a payload write wins over the read request
  assign mem_enable = issue_push_valid | request_valid;
  assign mem_write = issue_push_valid;
  assign mem_address = issue_push_valid ? issue_push_entry : request_entry;

  assign mem_write_lo = {9'd0, issue_push_global, issue_push_pasid_en, issue_push_size, issue_push_addr};
  assign mem_write_hi = {26'd0, issue_push_port, issue_push_devid, issue_push_pasid};

  iqe_sram_256x64 u_payload_lo (
    .clk        (clk),
    .enable     (mem_enable),
    .write      (mem_write),
    .address    (mem_address),
    .write_data (mem_write_lo),
    .read_data  (mem_read_lo)
  );

  iqe_sram_256x64 u_payload_hi (
    .clk        (clk),
    .enable     (mem_enable),
    .write      (mem_write),
    .address    (mem_address),
    .write_data (mem_write_hi),
    .read_data  (mem_read_hi)
  );

  // Read tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_pending <= 1'b0;
      last_port <= '0;
      in_flight <= '0;
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (payload_read_valid) begin
        timeout_pending <= 1'b1;
      end else if (timeout_take) begin
        timeout_pending <= 1'b0;
      end
      if (issue_take) begin
        last_port <= pick_port;
      end
      in_flight <= (in_flight | pop) & ~load & ~skip;
      read_valid <= execute;
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_read_valid) begin
      timeout_entry <= payload_read_entry;
    end
    if (execute) begin
      read_timeout <= request_timeout;
      read_port <= request_port;
      read_entry <= request_entry;
    end
  end

  // Capture beside the macros
  iqe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_timeout <= read_timeout;
    capture_port <= read_port;
    capture_entry <= read_entry;
    capture_lo <= mem_read_lo[54:0];
    capture_hi <= mem_read_hi[37:0];
  end

  // Captured payload: skip, load a port, or answer the timeout read
  assign reserved_wide = 256'(entry_reserved);
  assign capture_reserved = reserved_wide[capture_entry];
  assign skip_next = capture_valid & ~capture_timeout & capture_reserved;

  for (genvar p = 0; p < 4; p++) begin : g_load
    assign load[p] = capture_valid & ~capture_timeout & ~capture_reserved & (capture_port == 2'(p));
    assign skip[p] = skip_next & (capture_port == 2'(p));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_skip_valid <= 1'b0;
      payload_read_done <= 1'b0;
    end else begin
      issue_skip_valid <= skip_next;
      payload_read_done <= capture_valid & capture_timeout;
    end
  end

  always_ff @(posedge clk) begin
    issue_skip_entry <= capture_entry;
  end

  iqe_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (capture_valid & capture_timeout),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    payload_read_devid <= capture_hi[35:20];
    payload_read_port <= capture_hi[37:36];
    payload_read_addr <= capture_lo[51:0];
  end

  // Port request registers
  // rp_ats_ready reaches only the valid and sent flops; the payload loads only into an empty port.
  // The ITag has its own copy beside the entry number, which fans out to the scoreboard.
  for (genvar p = 0; p < 4; p++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rp_ats_valid[p] <= 1'b0;
        issue_sent_valid[p] <= 1'b0;
      end else begin
        rp_ats_valid[p] <= load[p] | (rp_ats_valid[p] & ~rp_ats_ready[p]);
        issue_sent_valid[p] <= rp_ats_valid[p] & rp_ats_ready[p];
      end
    end

    logic [7:0]  out_entry;
    logic [4:0]  out_itag;
    logic [15:0] out_devid;
    logic [51:0] out_addr;
    logic        out_size;
    logic [19:0] out_pasid;
    logic        out_pasid_en;
    logic        out_global;
    logic        out_clk;

    // The payload also loads when a reserved entry is skipped, while the port's valid is
    // low, so that the gate's enable does not wait for the reserved lookup.
    iqe_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (capture_valid & ~capture_timeout & (capture_port == 2'(p))),
      .test_enable (test_enable),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_entry <= capture_entry;
      out_itag <= capture_entry[4:0];
      out_devid <= capture_hi[35:20];
      out_addr <= capture_lo[51:0];
      out_size <= capture_lo[52];
      out_pasid <= capture_hi[19:0];
      out_pasid_en <= capture_lo[53];
      out_global <= capture_lo[54];
    end

    assign rp_ats_devid[p*16 +: 16] = out_devid;
    assign rp_ats_itag[p*5 +: 5] = out_itag;
    assign rp_ats_addr[p*52 +: 52] = out_addr;
    assign rp_ats_size[p] = out_size;
    assign rp_ats_pasid[p*20 +: 20] = out_pasid;
    assign rp_ats_pasid_en[p] = out_pasid_en;
    assign rp_ats_global[p] = out_global;

    assign issue_sent_entry[p*8 +: 8] = out_entry;
  end

endmodule
