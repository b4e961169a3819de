// IOTLB broadcast unit test with eight slice models that take and acknowledge in order
module iotlb_tb;

  logic clk;
  logic rst_n;
  logic quarantine;
  int unsigned cycle;

  initial clk = 1'b0;
  always #0.5 clk = !clk;
  always @(posedge clk) cycle <= cycle + 1;

  logic          iotlb_req_valid;
  logic          iotlb_req_ready;
  logic [1:0]    iotlb_req_gran;
  logic [15:0]   iotlb_req_did;
  logic          iotlb_req_pasid_en;
  logic [19:0]   iotlb_req_pasid;
  logic [5:0]    iotlb_req_am;
  logic          iotlb_req_ih;
  logic [51:0]   iotlb_req_addr;
  logic [7:0]    iotlb_inv_valid;
  logic [7:0]    iotlb_inv_ready;
  logic [7:0]    iotlb_inv_ack;
  logic [1:0]    iotlb_inv_gran;
  logic [15:0]   iotlb_inv_did;
  logic          iotlb_inv_pasid_en;
  logic [19:0]   iotlb_inv_pasid;
  logic [5:0]    iotlb_inv_am;
  logic          iotlb_inv_ih;
  logic [51:0]   iotlb_inv_addr;
  logic [47:0]   iotlb_outstanding;
  logic [7:0]    iotlb_ack_taken;

  iqe_iotlb_inv u_iotlb_inv (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .quarantine         (quarantine),
    .iotlb_req_valid    (iotlb_req_valid),
    .iotlb_req_ready    (iotlb_req_ready),
    .iotlb_req_gran     (iotlb_req_gran),
    .iotlb_req_did      (iotlb_req_did),
    .iotlb_req_pasid_en (iotlb_req_pasid_en),
    .iotlb_req_pasid    (iotlb_req_pasid),
    .iotlb_req_am       (iotlb_req_am),
    .iotlb_req_ih       (iotlb_req_ih),
    .iotlb_req_addr     (iotlb_req_addr),
    .iotlb_inv_valid    (iotlb_inv_valid),
    .iotlb_inv_ready    (iotlb_inv_ready),
    .iotlb_inv_ack      (iotlb_inv_ack),
    .iotlb_inv_gran     (iotlb_inv_gran),
    .iotlb_inv_did      (iotlb_inv_did),
    .iotlb_inv_pasid_en (iotlb_inv_pasid_en),
    .iotlb_inv_pasid    (iotlb_inv_pasid),
    .iotlb_inv_am       (iotlb_inv_am),
    .iotlb_inv_ih       (iotlb_inv_ih),
    .iotlb_inv_addr     (iotlb_inv_addr),
    .iotlb_outstanding  (iotlb_outstanding),
    .iotlb_ack_taken    (iotlb_ack_taken)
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

  // Request source
  logic [97:0] sent [$];
  int          send_percent;
  int          sends_left;
  int          accepted;
  int          payload_changes_while_held;

  always @(posedge clk) begin
    logic [97:0] word;
    if ((!iotlb_req_valid || iotlb_req_ready) && rst_n) begin
      if ((sends_left > 0) && ($urandom_range(99) < send_percent)) begin
        word = {$urandom(), $urandom(), $urandom(), $urandom()};
        iotlb_req_valid <= 1'b1;
        {iotlb_req_gran, iotlb_req_did, iotlb_req_pasid_en, iotlb_req_pasid,
         iotlb_req_am, iotlb_req_ih, iotlb_req_addr} <= word;
        sends_left--;
      end else begin
        iotlb_req_valid <= 1'b0;
      end
    end
  end

  // Slice models
  // Each slice checks that it receives the accepted sequence in order and acknowledges it
  // after a random delay, in order.
  int          slice_ready_percent;
  int          ack_percent;
  bit          ack_enable;
  int          received [8];
  int          acked [8];
  int          order_errors;
  logic [97:0] presented;
  logic        presented_valid;

  logic [97:0] payload_word;
  assign payload_word = {iotlb_inv_gran, iotlb_inv_did, iotlb_inv_pasid_en, iotlb_inv_pasid,
                         iotlb_inv_am, iotlb_inv_ih, iotlb_inv_addr};

  always @(posedge clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (iotlb_inv_valid[slice] && iotlb_inv_ready[slice]) begin
        if ((received[slice] >= sent.size()) || (payload_word != sent[received[slice]])) begin
          order_errors++;
          $display("FAIL slice %0d got a payload out of order (cycle %0d)", slice, cycle);
        end
        received[slice]++;
      end
      iotlb_inv_ready[slice] <= ($urandom_range(99) < slice_ready_percent);
      iotlb_inv_ack[slice] <= 1'b0;
      if (ack_enable && (acked[slice] < received[slice]) && ($urandom_range(99) < ack_percent)) begin
        iotlb_inv_ack[slice] <= 1'b1;
        acked[slice]++;
      end
    end
    if ((iotlb_inv_valid != 8'd0) && presented_valid && (payload_word != presented))
      payload_changes_while_held++;
    presented_valid = (iotlb_inv_valid != 8'd0) && ((iotlb_inv_valid & ~iotlb_inv_ready) != 8'd0);
    presented = payload_word;
  end

  // Reference counts: accepted from decode minus acks counted
  // The check reads the state left by the previous edge, then this edge's events are added.
  int ack_counted [8];
  int count_errors;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int slice = 0; slice < 8; slice++) begin
        if (32'(iotlb_outstanding[slice*6 +: 6]) != accepted - ack_counted[slice])
          count_errors++;
        if (iotlb_ack_taken[slice])
          ack_counted[slice]++;
      end
      if (iotlb_req_valid && iotlb_req_ready) begin
        sent.push_back({iotlb_req_gran, iotlb_req_did, iotlb_req_pasid_en, iotlb_req_pasid,
                        iotlb_req_am, iotlb_req_ih, iotlb_req_addr});
        accepted++;
      end
    end
  end

  task automatic step(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic reset_unit();
    rst_n <= 1'b0;
    step(3);
    rst_n <= 1'b1;
    sent.delete();
    accepted = 0;
    for (int slice = 0; slice < 8; slice++) begin
      received[slice] = 0;
      acked[slice] = 0;
      ack_counted[slice] = 0;
    end
    step(1);
  endtask

  int sent_in_quarantine;
  int valid_in_quarantine;
  int max_count;
  bit stall_seen;

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    rst_n = 1'b0;
    quarantine = 1'b0;
    iotlb_req_valid = 1'b0;
    iotlb_inv_ready = 8'd0;
    iotlb_inv_ack = 8'd0;
    send_percent = 100;
    sends_left = 0;
    slice_ready_percent = 100;
    ack_percent = 100;
    ack_enable = 1'b1;
    presented_valid = 1'b0;
    reset_unit();

    // Full rate: every slice always ready
    sends_left = 200;
    step(260);
    check("200 invalidations broadcast at full rate", (accepted == 200) && (received[0] == 200) && (received[7] == 200));
    step(20);
    check("every acknowledgment counted, counts back to 0", iotlb_outstanding == 48'd0);

    // Random readiness per slice
    reset_unit();
    slice_ready_percent = 40;
    ack_percent = 30;
    send_percent = 70;
    sends_left = 500;
    step(6000);
    check("random slices: every slice got all 500 in order", (order_errors == 0) && (received[3] == 500) && (received[5] == 500));
    check("payload held until every slice has taken it", payload_changes_while_held == 0);
    step(200);
    check("random slices: counts drain to 0", iotlb_outstanding == 48'd0);
    check("counts always matched accepted minus acknowledged", count_errors == 0);

    // A count reaching 63 stalls decode's requests
    reset_unit();
    slice_ready_percent = 100;
    send_percent = 100;
    ack_enable = 1'b0;
    sends_left = 100;
    max_count = 0;
    stall_seen = 1'b0;
    for (int wait_cycle = 0; wait_cycle < 200; wait_cycle++) begin
      step(1);
      if (32'(iotlb_outstanding[5:0]) > max_count)
        max_count = 32'(iotlb_outstanding[5:0]);
    end
    check("requests stall while a count is 63", (max_count == 63) && (accepted == 63));
    ack_enable = 1'b1;
    step(400);
    check("stall clears as acknowledgments arrive", (accepted == 100) && (iotlb_outstanding == 48'd0));

    // An ack at count 0 is dropped
    reset_unit();
    sends_left = 0;
    iotlb_inv_ack <= 8'h81;
    step(1);
    iotlb_inv_ack <= 8'h00;
    step(3);
    check("ack at count 0 dropped", (iotlb_outstanding == 48'd0) && (ack_counted[0] == 0));

    // Quarantine: nothing accepted or sent, acks dropped
    reset_unit();
    ack_enable = 1'b0;
    sends_left = 3;
    step(20);
    check("three outstanding before quarantine", iotlb_outstanding[5:0] == 6'd3);
    rst_n <= 1'b0;
    quarantine <= 1'b1;
    step(3);
    rst_n <= 1'b1;
    check("engine reset clears counts", iotlb_outstanding == 48'd0);
    sent_in_quarantine = 0;
    valid_in_quarantine = 0;
    accepted = 0;
    sends_left = 10;
    for (int wait_cycle = 0; wait_cycle < 50; wait_cycle++) begin
      iotlb_inv_ack <= 8'hFF;
      step(1);
      if (iotlb_req_ready)
        sent_in_quarantine++;
      if (iotlb_inv_valid != 8'd0)
        valid_in_quarantine++;
    end
    iotlb_inv_ack <= 8'h00;
    check("no request taken during quarantine", (sent_in_quarantine == 0) && (accepted == 0));
    check("no invalidation presented during quarantine", valid_in_quarantine == 0);
    check("acks dropped during quarantine", (iotlb_outstanding == 48'd0) && (iotlb_ack_taken == 8'd0));
    quarantine <= 1'b0;
    sent.delete();
    for (int slice = 0; slice < 8; slice++) begin
      received[slice] = 0;
      acked[slice] = 0;
      ack_counted[slice] = 0;
    end
    ack_enable = 1'b1;
    step(100);
    check("after quarantine the held requests go out", (accepted == 10) && (received[2] == 10) && (iotlb_outstanding == 48'd0));

    check("no slice saw a payload out of order", order_errors == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
