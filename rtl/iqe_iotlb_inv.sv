// IOTLB invalidation broadcast. Invalidations from decode wait in a four-entry queue, and the
// oldest is presented to all eight slices with one payload that is held until every slice has
// taken it. Each slice's count of invalidations accepted from decode and not yet acknowledged
// feeds the wait slots. Nothing is sent and acknowledgments are dropped during the quarantine
// that follows a core reset.
module iqe_iotlb_inv (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          quarantine,
  // from decode
  input  logic          iotlb_req_valid,
  output logic          iotlb_req_ready,
  input  logic [1:0]    iotlb_req_gran,
  input  logic [15:0]   iotlb_req_did,
  input  logic          iotlb_req_pasid_en,
  input  logic [19:0]   iotlb_req_pasid,
  input  logic [5:0]    iotlb_req_am,
  input  logic          iotlb_req_ih,
  input  logic [51:0]   iotlb_req_addr,
  // IOTLB slices
  output logic [7:0]    iotlb_inv_valid,
  input  logic [7:0]    iotlb_inv_ready,
  input  logic [7:0]    iotlb_inv_ack,
  output logic [1:0]    iotlb_inv_gran,
  output logic [15:0]   iotlb_inv_did,
  output logic          iotlb_inv_pasid_en,
  output logic [19:0]   iotlb_inv_pasid,
  output logic [5:0]    iotlb_inv_am,
  output logic          iotlb_inv_ih,
  output logic [51:0]   iotlb_inv_addr,
  // to the wait slots
  output logic [47:0]   iotlb_outstanding,
  output logic [7:0]    iotlb_ack_taken
);

  localparam int PAYLOAD_BITS = 98;
  localparam logic [5:0] COUNT_FULL = 6'd63;

  logic                    accept;
  logic [PAYLOAD_BITS-1:0] request_payload;
  logic [2:0]              queue_count;
  logic [2:0]              queue_count_next;
  logic [1:0]              queue_write_pointer;
  logic [1:0]              queue_read_pointer;
  logic [PAYLOAD_BITS-1:0] queue_head;
  logic [3:0]              entry_clock;
  logic [7:0]              still_waiting;
  logic                    broadcast_load;
  logic                    payload_clock;
  logic [PAYLOAD_BITS-1:0] payload;
  logic [7:0]              ack_q;
  logic [7:0]              ack_taken;
  logic [5:0]              count [8];
  logic [5:0]              count_next [8];
  logic [7:0]              count_near_full;

  assign accept = iotlb_req_valid && iotlb_req_ready;
  assign request_payload = {iotlb_req_gran, iotlb_req_did, iotlb_req_pasid_en, iotlb_req_pasid,
                            iotlb_req_am, iotlb_req_ih, iotlb_req_addr};

  // Broadcast
  // A slice's valid drops once it has taken the payload, and the next invalidation loads in
  // the cycle that the last slice takes the present one.
  assign still_waiting = iotlb_inv_valid & ~iotlb_inv_ready;
  assign broadcast_load = (still_waiting == 8'd0) && (queue_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      iotlb_inv_valid <= 8'd0;
    else if (broadcast_load)
      iotlb_inv_valid <= 8'hFF;
    else
      iotlb_inv_valid <= still_waiting;
  end

  iqe_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (broadcast_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    payload <= queue_head;
  end

  assign {iotlb_inv_gran, iotlb_inv_did, iotlb_inv_pasid_en, iotlb_inv_pasid,
          iotlb_inv_am, iotlb_inv_ih, iotlb_inv_addr} = payload;

  // Queue
  always_comb begin
    queue_count_next = queue_count;
    if (accept && !broadcast_load)
      queue_count_next = queue_count + 3'd1;
    else if (broadcast_load && !accept)
      queue_count_next = queue_count - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
      if (accept)
        queue_write_pointer <= queue_write_pointer + 2'd1;
      if (broadcast_load)
        queue_read_pointer <= queue_read_pointer + 2'd1;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic [PAYLOAD_BITS-1:0] word;

    iqe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((accept && (queue_write_pointer == 2'(entry))) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      word <= request_payload;
    end
  end

  always_comb begin
    case (queue_read_pointer)
      2'd0: queue_head = g_queue[0].word;
      2'd1: queue_head = g_queue[1].word;
      2'd2: queue_head = g_queue[2].word;
      default: queue_head = g_queue[3].word;
    endcase
  end

  // Acknowledgment counts
  // Every slice's count rises when decode's request is accepted, and an ack at a count of 0 is
  // dropped. The engine reset clears the counts and the queue, and no request is accepted
  // during quarantine, so nothing is sent then and every ack that arrives is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ack_q <= 8'd0;
    else
      ack_q <= iotlb_inv_ack;
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    assign ack_taken[slice] = ack_q[slice] && (count[slice] != 6'd0);

    always_comb begin
      count_next[slice] = count[slice];
      if (accept && !ack_taken[slice])
        count_next[slice] = count[slice] + 6'd1;
      else if (ack_taken[slice] && !accept)
        count_next[slice] = count[slice] - 6'd1;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        count[slice] <= 6'd0;
      else
        count[slice] <= count_next[slice];
    end

    assign count_near_full[slice] = (count_next[slice] == COUNT_FULL);
    assign iotlb_outstanding[slice*6 +: 6] = count[slice];
  end

  assign iotlb_ack_taken = ack_taken;

  // Request ready
  // Ready is registered from next-cycle state, so an accepted request never takes a count
  // above 63 or the queue above four entries.
  always_ff @(posedge clk) begin
    if (!rst_n)
      iotlb_req_ready <= 1'b0;
    else
      iotlb_req_ready <= !quarantine && (queue_count_next != 3'd4) && (count_near_full == 8'd0);
  end

endmodule
