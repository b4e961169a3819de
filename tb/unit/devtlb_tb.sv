// Unit test of the device-TLB scoreboard, the wait slots and ATS issue
`timescale 1ns/1ps

module devtlb_tb;

  parameter int SB_ENTRIES = 128;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_reset_core_n = 1'b1;

  always #0.5 clk = ~clk;

  // Decode side
  logic         alloc_valid = 1'b0;
  logic         alloc_ready;
  logic         alloc_wait = 1'b0;
  logic [14:0]  alloc_index = '0;
  logic [15:0]  alloc_devid = '0;
  logic [1:0]   alloc_port = '0;
  logic [51:0]  alloc_addr = '0;
  logic         alloc_size = 1'b0;
  logic [19:0]  alloc_pasid = '0;
  logic         alloc_pasid_en = 1'b0;
  logic         alloc_global = 1'b0;
  logic         alloc_event = 1'b0;
  logic         alloc_status_write = 1'b0;
  logic         alloc_fence = 1'b0;
  logic [31:0]  alloc_status_data = '0;
  logic [63:2]  alloc_status_addr = '0;
  logic         decode_flush = 1'b0;

  // Common signals
  logic         quarantine = 1'b0;
  logic         timeout_tick = 1'b0;
  logic [6:0]   cfg_ats_timeout = 7'd127;
  int           tick_period = 1000000;

  // Root ports
  logic [3:0]   rp_ats_valid;
  logic [3:0]   rp_ats_ready = 4'hF;
  logic [63:0]  rp_ats_devid;
  logic [19:0]  rp_ats_itag;
  logic [207:0] rp_ats_addr;
  logic [3:0]   rp_ats_size;
  logic [79:0]  rp_ats_pasid;
  logic [3:0]   rp_ats_pasid_en;
  logic [3:0]   rp_ats_global;
  logic [3:0]   rp_cpl_valid = '0;
  logic [63:0]  rp_cpl_cid = '0;
  logic [127:0] rp_cpl_itags = '0;

  // IOTLB unit and caches
  logic [47:0]  iotlb_outstanding = '0;
  logic [7:0]   iotlb_ack_taken = '0;
  logic [3:0]   ctx_issued_seq = '0;
  logic [3:0]   ctx_done_seq = '0;
  logic [3:0]   pasid_issued_seq = '0;
  logic [3:0]   pasid_done_seq = '0;

  // Status writer
  logic         status_wr_valid;
  logic         status_wr_ready = 1'b1;
  logic [63:0]  status_wr_addr;
  logic [2:0]   status_wr_size;
  logic [31:0]  status_wr_data;
  logic         status_wr_done = 1'b0;

  // Between the units
  logic                  sb_timeout;
  logic [15:0]           sb_timeout_devid;
  logic [1:0]            sb_timeout_port;
  logic [4:0]            sb_timeout_itag;
  logic [51:0]           sb_timeout_addr;
  logic                  sb_abort_head_valid;
  logic [14:0]           sb_abort_head;
  logic [15:0]           st_unmatched;
  logic                  issue_push_valid;
  logic [7:0]            issue_push_entry;
  logic [1:0]            issue_push_port;
  logic [15:0]           issue_push_devid;
  logic [51:0]           issue_push_addr;
  logic                  issue_push_size;
  logic [19:0]           issue_push_pasid;
  logic                  issue_push_pasid_en;
  logic                  issue_push_global;
  logic [3:0]            issue_space;
  logic [3:0]            issue_sent_valid;
  logic [31:0]           issue_sent_entry;
  logic                  issue_skip_valid;
  logic [7:0]            issue_skip_entry;
  logic [SB_ENTRIES-1:0] entry_reserved;
  logic                  payload_read_valid;
  logic [7:0]            payload_read_entry;
  logic                  payload_read_done;
  logic [15:0]           payload_read_devid;
  logic [1:0]            payload_read_port;
  logic [51:0]           payload_read_addr;
  logic                  wait_load;
  logic [SB_ENTRIES-1:0] wait_load_pending;
  logic [14:0]           wait_load_index;
  logic                  wait_load_event;
  logic                  wait_load_status_write;
  logic                  wait_load_fence;
  logic [31:0]           wait_load_status_data;
  logic [63:2]           wait_load_status_addr;
  logic                  wait_space;
  logic [SB_ENTRIES-1:0] entry_free;
  logic                  abort_valid;
  logic [SB_ENTRIES-1:0] abort_entry;
  logic                  abort_done;
  logic                  abort_slot_valid;
  logic [14:0]           abort_slot_index;
  logic                  wait_event;
  logic                  fence_retired;

  iqe_scoreboard #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_scoreboard (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .lite_reset_core_n      (lite_reset_core_n),
    .test_enable            (1'b0),
    .quarantine             (quarantine),
    .timeout_tick           (timeout_tick),
    .cfg_ats_timeout        (cfg_ats_timeout),
    .alloc_valid            (alloc_valid),
    .alloc_ready            (alloc_ready),
    .alloc_wait             (alloc_wait),
    .alloc_index            (alloc_index),
    .alloc_devid            (alloc_devid),
    .alloc_port             (alloc_port),
    .alloc_addr             (alloc_addr),
    .alloc_size             (alloc_size),
    .alloc_pasid            (alloc_pasid),
    .alloc_pasid_en         (alloc_pasid_en),
    .alloc_global           (alloc_global),
    .alloc_event            (alloc_event),
    .alloc_status_write     (alloc_status_write),
    .alloc_fence            (alloc_fence),
    .alloc_status_data      (alloc_status_data),
    .alloc_status_addr      (alloc_status_addr),
    .decode_flush           (decode_flush),
    .sb_timeout             (sb_timeout),
    .sb_timeout_devid       (sb_timeout_devid),
    .sb_timeout_port        (sb_timeout_port),
    .sb_timeout_itag        (sb_timeout_itag),
    .sb_timeout_addr        (sb_timeout_addr),
    .sb_abort_head_valid    (sb_abort_head_valid),
    .sb_abort_head          (sb_abort_head),
    .rp_cpl_valid           (rp_cpl_valid),
    .rp_cpl_cid             (rp_cpl_cid),
    .rp_cpl_itags           (rp_cpl_itags),
    .st_unmatched           (st_unmatched),
    .issue_push_valid       (issue_push_valid),
    .issue_push_entry       (issue_push_entry),
    .issue_push_port        (issue_push_port),
    .issue_push_devid       (issue_push_devid),
    .issue_push_addr        (issue_push_addr),
    .issue_push_size        (issue_push_size),
    .issue_push_pasid       (issue_push_pasid),
    .issue_push_pasid_en    (issue_push_pasid_en),
    .issue_push_global      (issue_push_global),
    .issue_space            (issue_space),
    .issue_sent_valid       (issue_sent_valid),
    .issue_sent_entry       (issue_sent_entry),
    .issue_skip_valid       (issue_skip_valid),
    .issue_skip_entry       (issue_skip_entry),
    .entry_reserved         (entry_reserved),
    .payload_read_valid     (payload_read_valid),
    .payload_read_entry     (payload_read_entry),
    .payload_read_done      (payload_read_done),
    .payload_read_devid     (payload_read_devid),
    .payload_read_port      (payload_read_port),
    .payload_read_addr      (payload_read_addr),
    .wait_load              (wait_load),
    .wait_load_pending      (wait_load_pending),
    .wait_load_index        (wait_load_index),
    .wait_load_event        (wait_load_event),
    .wait_load_status_write (wait_load_status_write),
    .wait_load_fence        (wait_load_fence),
    .wait_load_status_data  (wait_load_status_data),
    .wait_load_status_addr  (wait_load_status_addr),
    .wait_space             (wait_space),
    .entry_free             (entry_free),
    .abort_valid            (abort_valid),
    .abort_entry            (abort_entry),
    .abort_done             (abort_done),
    .abort_slot_valid       (abort_slot_valid),
    .abort_slot_index       (abort_slot_index)
  );

  iqe_ats_issue #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_ats_issue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .quarantine          (quarantine),
    .issue_push_valid    (issue_push_valid),
    .issue_push_entry    (issue_push_entry),
    .issue_push_port     (issue_push_port),
    .issue_push_devid    (issue_push_devid),
    .issue_push_addr     (issue_push_addr),
    .issue_push_size     (issue_push_size),
    .issue_push_pasid    (issue_push_pasid),
    .issue_push_pasid_en (issue_push_pasid_en),
    .issue_push_global   (issue_push_global),
    .issue_space         (issue_space),
    .issue_sent_valid    (issue_sent_valid),
    .issue_sent_entry    (issue_sent_entry),
    .issue_skip_valid    (issue_skip_valid),
    .issue_skip_entry    (issue_skip_entry),
    .entry_reserved      (entry_reserved),
    .payload_read_valid  (payload_read_valid),
    .payload_read_entry  (payload_read_entry),
    .payload_read_done   (payload_read_done),
    .payload_read_devid  (payload_read_devid),
    .payload_read_port   (payload_read_port),
    .payload_read_addr   (payload_read_addr),
    .rp_ats_valid        (rp_ats_valid),
    .rp_ats_ready        (rp_ats_ready),
    .rp_ats_devid        (rp_ats_devid),
    .rp_ats_itag         (rp_ats_itag),
    .rp_ats_addr         (rp_ats_addr),
    .rp_ats_size         (rp_ats_size),
    .rp_ats_pasid        (rp_ats_pasid),
    .rp_ats_pasid_en     (rp_ats_pasid_en),
    .rp_ats_global       (rp_ats_global)
  );

  iqe_wait #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_wait (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_enable            (1'b0),
    .wait_load              (wait_load),
    .wait_load_pending      (wait_load_pending),
    .wait_load_index        (wait_load_index),
    .wait_load_event        (wait_load_event),
    .wait_load_status_write (wait_load_status_write),
    .wait_load_fence        (wait_load_fence),
    .wait_load_status_data  (wait_load_status_data),
    .wait_load_status_addr  (wait_load_status_addr),
    .wait_space             (wait_space),
    .entry_free             (entry_free),
    .abort_valid            (abort_valid),
    .abort_entry            (abort_entry),
    .abort_done             (abort_done),
    .abort_slot_valid       (abort_slot_valid),
    .abort_slot_index       (abort_slot_index),
    .iotlb_outstanding      (iotlb_outstanding),
    .iotlb_ack_taken        (iotlb_ack_taken),
    .ctx_issued_seq         (ctx_issued_seq),
    .ctx_done_seq           (ctx_done_seq),
    .pasid_issued_seq       (pasid_issued_seq),
    .pasid_done_seq         (pasid_done_seq),
    .status_wr_valid        (status_wr_valid),
    .status_wr_ready        (status_wr_ready),
    .status_wr_addr         (status_wr_addr),
    .status_wr_size         (status_wr_size),
    .status_wr_data         (status_wr_data),
    .status_wr_done         (status_wr_done),
    .wait_event             (wait_event),
    .fence_retired          (fence_retired)
  );

  // Checks
  int passed = 0;
  int failed = 0;
  string test_name = "";

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s (time %0t)", test_name, what, $time);
    end
  endtask

  // Cycle counter and timeout tick
  longint cycle = 0;
  int tick_phase = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    tick_phase = tick_phase + 1;
    if (tick_phase >= tick_period) begin
      tick_phase = 0;
      timeout_tick = 1'b1;
    end else begin
      timeout_tick = 1'b0;
    end
  end

  // Decode's flush follows a timeout report
  always @(posedge clk) begin
    decode_flush <= sb_timeout;
  end

  // Root-port monitor
  typedef struct {
    int       port;
    bit [15:0] devid;
    bit [4:0] itag;
    bit [51:0] addr;
    longint   cycle;
  } request_t;

  request_t requests [$];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst_n && rp_ats_valid[p] && rp_ats_ready[p]) begin
        request_t request;
        request.port = p;
        request.devid = rp_ats_devid[p*16 +: 16];
        request.itag = rp_ats_itag[p*5 +: 5];
        request.addr = rp_ats_addr[p*52 +: 52];
        request.cycle = cycle;
        requests.push_back(request);
      end
    end
  end

  // Allocation monitor
  typedef struct {
    int       entry;
    bit [15:0] devid;
    longint   cycle;
  } allocation_t;

  allocation_t allocations [$];

  always @(posedge clk) begin
    if (rst_n && issue_push_valid) begin
      allocation_t allocation;
      allocation.entry = int'(issue_push_entry);
      allocation.devid = issue_push_devid;
      allocation.cycle = cycle;
      allocations.push_back(allocation);
    end
  end

  // Status writer model: answers four cycles after the write is taken
  typedef struct {
    bit [63:0] addr;
    bit [31:0] data;
    longint    cycle;
  } status_t;

  status_t status_writes [$];
  int status_answer [$];

  always @(posedge clk) begin
    status_wr_done <= 1'b0;
    if (rst_n && status_wr_valid && status_wr_ready) begin
      status_t write;
      write.addr = status_wr_addr;
      write.data = status_wr_data;
      write.cycle = cycle;
      status_writes.push_back(write);
      status_answer.push_back(4);
    end
    foreach (status_answer[i]) begin
      status_answer[i] = status_answer[i] - 1;
    end
    if (status_answer.size() > 0 && status_answer[0] == 0) begin
      void'(status_answer.pop_front());
      status_wr_done <= 1'b1;
    end
  end

  // Event, fence, timeout and free-pulse monitors
  int events = 0;
  int fences = 0;

  typedef struct {
    bit [15:0] devid;
    bit [1:0]  port;
    bit [4:0]  itag;
    bit [51:0] addr;
    bit        head_valid;
    bit [14:0] head;
    longint    cycle;
  } timeout_t;

  timeout_t timeouts [$];
  logic [SB_ENTRIES-1:0] free_seen = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (wait_event) events++;
      if (fence_retired) fences++;
      free_seen <= free_seen | entry_free;
      if (sb_timeout) begin
        timeout_t report;
        report.devid = sb_timeout_devid;
        report.port = sb_timeout_port;
        report.itag = sb_timeout_itag;
        report.addr = sb_timeout_addr;
        report.head_valid = sb_abort_head_valid;
        report.head = sb_abort_head;
        report.cycle = cycle;
        timeouts.push_back(report);
      end
    end
  end

  // Stimulus helpers, each called and returning at a falling edge
  task automatic put(input bit is_wait, input bit [15:0] devid, input bit [1:0] port,
                     input bit [51:0] addr, input bit [14:0] index, input bit status_write,
                     input bit event_flag, input bit fence, input bit [31:0] data);
    alloc_valid = 1'b1;
    alloc_wait = is_wait;
    alloc_devid = devid;
    alloc_port = port;
    alloc_addr = addr;
    alloc_size = addr[0];
    alloc_pasid = {4'd0, devid};
    alloc_pasid_en = addr[1];
    alloc_global = addr[2];
    alloc_index = index;
    alloc_status_write = status_write;
    alloc_event = event_flag;
    alloc_fence = fence;
    alloc_status_data = data;
    alloc_status_addr = {30'd0, data};
    for (int spent = 0; !alloc_ready; spent++) begin
      if (spent == 3000) begin
        check(1'b0, "descriptor accepted");
        alloc_valid = 1'b0;
        return;
      end
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic inval(input bit [15:0] devid, input bit [1:0] port, input bit [51:0] addr);
    put(1'b0, devid, port, addr, 15'd0, 1'b0, 1'b0, 1'b0, 32'd0);
  endtask

  task automatic wait_desc(input bit [14:0] index, input bit status_write, input bit event_flag,
                           input bit fence, input bit [31:0] data);
    put(1'b1, 16'd0, 2'd0, 52'd0, index, status_write, event_flag, fence, data);
  endtask

  task automatic idle(input int cycles = 1);
    alloc_valid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic complete(input int port, input bit [15:0] cid, input bit [31:0] itags);
    rp_cpl_valid = 4'b0001 << port;
    rp_cpl_cid = '0;
    rp_cpl_itags = '0;
    rp_cpl_cid[port*16 +: 16] = cid;
    rp_cpl_itags[port*32 +: 32] = itags;
    @(negedge clk);
    rp_cpl_valid = '0;
  endtask

  // Requests seen on the ports since an index, for one device
  function automatic int count_requests(input int from, input bit [15:0] devid);
    int total = 0;
    for (int i = from; i < requests.size(); i++) begin
      if (requests[i].devid == devid) total++;
    end
    return total;
  endfunction

  task automatic wait_requests(input int from, input bit [15:0] devid, input int wanted, input int limit = 400);
    int spent = 0;
    while (count_requests(from, devid) < wanted && spent < limit) begin
      @(negedge clk);
      spent++;
    end
  endtask

  task automatic settle(input int limit = 2000);
    int spent = 0;
    alloc_valid = 1'b0;
    while ((u_scoreboard.entry_valid != '0 || u_scoreboard.entry_reserved != '0 || u_wait.busy != '0)
           && spent < limit) begin
      @(negedge clk);
      spent++;
    end
  endtask

  task automatic reset_all();
    alloc_valid = 1'b0;
    rp_cpl_valid = '0;
    rp_ats_ready = 4'hF;
    quarantine = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(!$isunknown({alloc_ready, sb_timeout, sb_abort_head_valid, st_unmatched, rp_ats_valid, issue_space,
                       status_wr_valid, wait_event, fence_retired, wait_space, entry_free, entry_reserved}),
          "no unknown control output after reset");
    requests.delete();
    allocations.delete();
    status_writes.delete();
    timeouts.delete();
    free_seen = '0;
    events = 0;
    fences = 0;
  endtask

  // Tests
  task automatic test_allocation();
    int base;
    bit [31:0] c_itags;
    test_name = "allocation";
    reset_all();
    base = requests.size();

    // back-to-back allocations to one device see each other
    inval(16'h0100, 2'd0, 52'h1000);
    inval(16'h0100, 2'd0, 52'h1001);
    inval(16'h0100, 2'd0, 52'h1002);
    inval(16'h0200, 2'd1, 52'h2000);
    idle();
    wait_requests(base, 16'h0100, 3);
    wait_requests(base, 16'h0200, 1);
    check(requests.size() == base + 4, "four requests sent");
    check(allocations.size() == 4 && allocations[0].entry == 0 && allocations[1].entry == 1
          && allocations[2].entry == 2 && allocations[3].entry == 3, "entries 0 to 3 in order");
    for (int i = base; i < requests.size(); i++) begin
      if (requests[i].devid == 16'h0100) begin
        check(requests[i].port == 0 && requests[i].addr == 52'h1000 + 52'(requests[i].itag), "device 0100 request fields");
      end else begin
        check(requests[i].port == 1 && requests[i].itag == 5'd3 && requests[i].addr == 52'h2000, "device 0200 request fields");
      end
    end

    // a completed ITag is reused by its entry
    complete(0, 16'h0100, 32'h2);
    idle(4);
    inval(16'h0100, 2'd0, 52'h1003);
    idle(8);
    check(allocations[4].entry == 1, "freed entry 1 is taken again");

    // the lowest free entry carries an ITag that the device holds
    complete(0, 16'h0100, 32'h7);
    complete(1, 16'h0200, 32'h8);
    idle(4);
    check(u_scoreboard.entry_valid == '0, "scoreboard empty");
    inval(16'h0100, 2'd0, 52'h3000);
    for (int i = 1; i < 32; i++) begin
      inval(16'h0300, 2'd2, 52'h4000 + 52'(i));
    end
    idle(1);
    wait_requests(base, 16'h0300, 31);
    wait_requests(base, 16'h0100, 5);
    check(allocations.size() == 37 && allocations[5].entry == 0 && allocations[36].entry == 31, "entries 0 to 31 taken");
    complete(0, 16'h0100, 32'h1);
    idle(4);

    // back to back, the second sees the ITag that the first just took
    inval(16'h0100, 2'd0, 52'h3001);
    inval(16'h0100, 2'd0, 52'h3002);
    inval(16'h0300, 2'd2, 52'h4020);
    idle(1);
    wait_requests(base, 16'h0300, 32);
    wait_requests(base, 16'h0100, 7);
    check(allocations.size() == 40, "three more allocated");
    check(allocations[37].entry == 0, "device 0100 takes entry 0");
    check(allocations[38].entry == 33, "device 0100 skips entry 32, whose ITag it just took");
    check(allocations[39].entry == 32, "device 0300 takes entry 32");
    complete(0, 16'h0100, 32'h3);
    complete(2, 16'h0300, 32'hFFFF_FFFF);
    idle(6);
    check(u_scoreboard.entry_valid == '0, "all complete");
    check(st_unmatched == 16'd0, "no unmatched completion");
    c_itags = 0;
    for (int i = base; i < requests.size(); i++) begin
      if (requests[i].devid == 16'h0300) c_itags[requests[i].itag] = 1'b1;
    end
    check(c_itags == 32'hFFFF_FFFF, "device 0300 used all 32 ITags");
  endtask

  task automatic test_overflow();
    int base;
    test_name = "overflow";
    reset_all();
    base = requests.size();

    // 33 invalidations to one device and a fenced wait behind them
    for (int i = 0; i < 33; i++) begin
      inval(16'h0500, 2'd3, 52'h5000 + 52'(i));
    end
    wait_desc(15'd40, 1'b1, 1'b1, 1'b1, 32'hCAFE_0001);
    idle(60);
    check(allocations.size() == 32, "32 allocated, the 33rd waits");
    check(status_writes.size() == 0 && u_wait.busy == '0, "wait still in the pipeline");
    wait_requests(base, 16'h0500, 32);

    // the device's completion frees all 32, and the 33rd takes entry 0
    complete(3, 16'h0500, 32'hFFFF_FFFF);
    idle(20);
    check(allocations.size() == 33 && allocations[32].entry == 0, "33rd takes entry 0");
    check(u_wait.busy != '0, "wait in a slot");
    check(status_writes.size() == 0, "no status while the 33rd is out");
    wait_requests(base, 16'h0500, 33);
    idle(40);
    check(status_writes.size() == 0, "no status before the 33rd completes");
    complete(3, 16'h0500, 32'h1);
    idle(20);
    check(status_writes.size() == 1 && status_writes[0].data == 32'hCAFE_0001
          && status_writes[0].addr == 64'hCAFE_0001 << 2, "status written after the 33rd");
    check(events == 1, "completion event raised");
    check(fences == 1, "fence retired");
  endtask

  task automatic test_reuse();
    int base;
    test_name = "reuse";
    reset_all();
    base = requests.size();

    // a wait behind two invalidations, then their entries are reused at once
    inval(16'h0600, 2'd0, 52'h6000);
    inval(16'h0600, 2'd0, 52'h6001);
    wait_desc(15'd50, 1'b1, 1'b0, 1'b0, 32'h0000_0050);
    idle(2);
    wait_requests(base, 16'h0600, 2);
    for (int round = 0; round < 6; round++) begin
      int sent = count_requests(base, 16'h0600);
      complete(0, 16'h0600, 32'h1 << (round % 2));
      idle(1);
      inval(16'h0600, 2'd0, 52'h6100 + 52'(round));
      wait_desc(15'd51 + 15'(round), 1'b1, 1'b0, 1'b0, 32'h0000_0051 + 32'(round));
      idle(1);
      wait_requests(base, 16'h0600, sent + 1);
      idle(6);
    end
    check(allocations.size() == 8, "eight allocations");
    check(allocations[2].entry == 0 && allocations[3].entry == 1 && allocations[4].entry == 0, "entries 0 and 1 reused");
    check(status_writes.size() >= 1 && status_writes[0].data == 32'h50, "first wait retired under reuse");
    check(status_writes.size() == 5, "each wait retires once the work before it completes");
    for (int i = 0; i < status_writes.size(); i++) begin
      check(status_writes[i].data == 32'h50 + 32'(i), "waits retire in order");
    end
    complete(0, 16'h0600, 32'h3);
    idle(20);
    check(status_writes.size() == 7, "last waits retire");
    check(st_unmatched == 16'd0, "no unmatched completion");
  endtask

  task automatic test_completions();
    int base;
    test_name = "completions";
    reset_all();
    base = requests.size();

    // one completion answers three invalidations
    inval(16'h0700, 2'd2, 52'h7000);
    inval(16'h0700, 2'd2, 52'h7001);
    inval(16'h0700, 2'd2, 52'h7002);
    wait_desc(15'd60, 1'b1, 1'b0, 1'b0, 32'h60);
    idle(2);
    wait_requests(base, 16'h0700, 3);
    idle(4);
    complete(2, 16'h0700, 32'h7);
    idle(12);
    check(u_scoreboard.entry_valid == '0, "coalesced completion clears three entries");
    check(status_writes.size() == 1, "wait retires");
    check(st_unmatched == 16'd0, "coalesced completion is matched");

    // a second copy, a stranger and two at once
    complete(2, 16'h0700, 32'h7);
    idle(5);
    check(st_unmatched == 16'd1, "duplicate counts as unmatched");
    complete(1, 16'h0777, 32'h1);
    idle(5);
    check(st_unmatched == 16'd2, "unknown completer counts as unmatched");
    rp_cpl_valid = 4'b1001;
    rp_cpl_cid = {16'h0801, 32'd0, 16'h0800};
    rp_cpl_itags = {32'h1, 64'd0, 32'h1};
    @(negedge clk);
    rp_cpl_valid = '0;
    idle(5);
    check(st_unmatched == 16'd4, "two unmatched in one cycle");

    // a completion on another port leaves the entry
    inval(16'h0900, 2'd1, 52'h9000);
    idle(1);
    wait_requests(base, 16'h0900, 1);
    idle(2);
    complete(0, 16'h0900, 32'h1);
    idle(5);
    check(st_unmatched == 16'd5 && u_scoreboard.entry_valid[0], "completion on another port is unmatched");
    complete(1, 16'h0900, 32'h1);
    idle(5);
    check(st_unmatched == 16'd5 && !u_scoreboard.entry_valid[0], "completion on its own port matches");

    // a completion for a request not yet sent is unmatched
    rp_ats_ready[3] = 1'b0;
    inval(16'h0A00, 2'd3, 52'hA000);
    idle(8);
    check(rp_ats_valid[3], "request held at the stalled port");
    complete(3, 16'h0A00, 32'h1);
    idle(5);
    check(st_unmatched == 16'd6 && u_scoreboard.entry_valid[0], "completion before the request is unmatched");
    rp_ats_ready[3] = 1'b1;
    idle(1);
    rp_ats_ready[3] = 1'b0;
    complete(3, 16'h0A00, 32'h1);
    idle(5);
    check(st_unmatched == 16'd6 && !u_scoreboard.entry_valid[0], "completion right after the request matches");
    rp_ats_ready[3] = 1'b1;

    // completion and allocation of one entry in one cycle
    inval(16'h0B00, 2'd0, 52'hB000);
    idle(1);
    wait_requests(base, 16'h0B00, 1);
    idle(2);
    rp_cpl_valid = 4'b0001;
    rp_cpl_cid = {48'd0, 16'h0B00};
    rp_cpl_itags = {96'd0, 32'h1};
    put(1'b0, 16'h0B00, 2'd0, 52'hB001, 15'd0, 1'b0, 1'b0, 1'b0, 32'd0);
    rp_cpl_valid = '0;
    idle(8);
    wait_requests(base, 16'h0B00, 2);
    check(count_requests(base, 16'h0B00) == 2 && u_scoreboard.entry_valid != '0, "second invalidation stays pending");
    check(st_unmatched == 16'd6, "first completion matched");
    complete(0, 16'h0B00, 32'hFFFF_FFFF);
    idle(4);
    check(u_scoreboard.entry_valid == '0 && st_unmatched == 16'd6, "second completion matched");
  endtask

  task automatic test_timeout();
    int base;
    longint start;
    int entry;
    test_name = "timeout";
    reset_all();
    cfg_ats_timeout = 7'd2;
    tick_period = 40;
    base = requests.size();

    // a silent device and a fenced wait behind it
    inval(16'h0C00, 2'd1, 52'hC000);
    start = cycle;
    wait_desc(15'd70, 1'b1, 1'b1, 1'b1, 32'h70);
    wait_desc(15'd71, 1'b1, 1'b0, 1'b0, 32'h71);
    idle(1);
    while (timeouts.size() == 0 && cycle < start + 400) @(negedge clk);
    check(timeouts.size() == 1, "timeout reported");
    if (timeouts.size() == 1) begin
      check(timeouts[0].devid == 16'h0C00 && timeouts[0].port == 2'd1 && timeouts[0].itag == 5'd0
            && timeouts[0].addr == 52'hC000, "timeout fields");
      check(timeouts[0].head_valid && timeouts[0].head == 15'd70, "abort head is the oldest wait");
      check(timeouts[0].cycle - start >= 80 && timeouts[0].cycle - start <= 140, "timeout between 2 and 3 periods, reported within 20 cycles");
      $display("timeout reported %0d cycles after the request was decoded", timeouts[0].cycle - start);
    end
    idle(4);
    check(u_wait.busy == '0, "both waits aborted");
    check(fences == 0 && events == 0 && status_writes.size() == 0, "no status and no fence pulse for the aborted waits");
    check(u_scoreboard.entry_reserved[0] && !u_scoreboard.entry_valid[0], "entry 0 reserved");

    // a later wait does not wait on the reserved entry
    wait_desc(15'd72, 1'b1, 1'b0, 1'b0, 32'h72);
    idle(12);
    check(status_writes.size() == 1 && status_writes[0].data == 32'h72 && u_scoreboard.entry_reserved[0],
          "later wait retires while the entry is reserved");

    // the reserved ITag is held for the device
    inval(16'h0C00, 2'd1, 52'hC001);
    idle(1);
    wait_requests(base, 16'h0C00, 2);
    check(count_requests(base, 16'h0C00) == 2 && requests[requests.size()-1].itag == 5'd1, "new request avoids ITag 0");
    idle(2);
    complete(1, 16'h0C00, 32'h2);
    idle(4);

    // a late completion releases the entry without a free pulse
    free_seen = '0;
    complete(1, 16'h0C00, 32'h1);
    idle(6);
    check(!u_scoreboard.entry_reserved[0], "late completion releases entry 0");
    check(!free_seen[0], "release gives no free pulse");
    check(st_unmatched == 16'd0, "late completion is matched");
    inval(16'h0C00, 2'd1, 52'hC002);
    idle(1);
    wait_requests(base, 16'h0C00, 3);
    check(requests[requests.size()-1].itag == 5'd0, "ITag 0 usable again");
    idle(2);
    complete(1, 16'h0C00, 32'h1);
    idle(4);

    // the second period releases an entry whose completion never comes
    inval(16'h0D00, 2'd2, 52'hD000);
    start = cycle;
    idle(1);
    while (timeouts.size() < 2 && cycle < start + 400) @(negedge clk);
    check(timeouts.size() == 2 && !timeouts[1].head_valid, "second timeout, no wait aborted");
    entry = 0;
    check(u_scoreboard.entry_reserved[entry], "entry reserved");
    start = cycle;
    free_seen = '0;
    while (u_scoreboard.entry_reserved[entry] && cycle < start + 400) @(negedge clk);
    check(!u_scoreboard.entry_reserved[entry] && cycle - start >= 70 && cycle - start <= 125,
          "released after a second period");
    check(!free_seen[entry], "second-period release gives no free pulse");
    check(allocations.size() == 4, "no other allocation");
    cfg_ats_timeout = 7'd127;
    tick_period = 1000000;
  endtask

  // A fenced wait held in the allocation pipeline, behind an invalidation that finds no free
  // ITag, is dropped by a timeout without a fence pulse.
  task automatic test_pipeline_fence();
    int base;
    longint start;
    test_name = "fenced wait in the pipeline";
    reset_all();
    cfg_ats_timeout = 7'd2;
    tick_period = 40;
    base = requests.size();
    for (int i = 0; i < 33; i++) begin
      inval(16'h0600, 2'd2, 52'h6000 + 52'(i));
    end
    wait_desc(15'd50, 1'b1, 1'b0, 1'b1, 32'h50);
    idle(10);
    check(u_wait.busy == '0 && u_scoreboard.s1_valid && u_scoreboard.s1_wait, "fenced wait held in the pipeline");
    start = cycle;
    while (timeouts.size() == 0 && cycle < start + 400) @(negedge clk);
    idle(4);
    check(timeouts.size() >= 1 && timeouts[0].head_valid && timeouts[0].head == 15'd50,
          "timeout aborts the wait in the pipeline");
    check(fences == 0 && status_writes.size() == 0 && u_wait.busy == '0 && !(u_scoreboard.s1_valid && u_scoreboard.s1_wait),
          "no fence pulse for the dropped wait");

    // the device answers late, and the 33rd invalidation then goes out and completes
    complete(2, 16'h0600, 32'hFFFF_FFFF);
    idle(4);
    wait_requests(base, 16'h0600, 33);
    idle(2);
    complete(2, 16'h0600, 32'h1);
    idle(4);
    check(fences == 0, "no fence pulse at all");
    cfg_ats_timeout = 7'd127;
    tick_period = 1000000;
  endtask

  task automatic test_stalled_port();
    int base;
    longint start;
    test_name = "stalled port";
    reset_all();
    cfg_ats_timeout = 7'd1;
    tick_period = 40;
    base = requests.size();
    rp_ats_ready[1] = 1'b0;

    // three requests behind a stalled port time out
    inval(16'h0E00, 2'd1, 52'hE000);
    inval(16'h0E00, 2'd1, 52'hE001);
    inval(16'h0E00, 2'd1, 52'hE002);
    start = cycle;
    idle(1);
    while (timeouts.size() < 3 && cycle < start + 400) @(negedge clk);
    check(timeouts.size() == 3, "three timeouts");
    idle(4);
    check(u_scoreboard.entry_reserved[2:0] == 3'b111, "three entries reserved");
    check(rp_ats_valid[1] && rp_ats_itag[9:5] == 5'd0, "first request still on the port");
    idle(200);
    check(u_scoreboard.entry_reserved[2:0] == 3'b111, "no release while numbers are queued");

    // the port takes the request already on it; the queued ones are dropped
    rp_ats_ready[1] = 1'b1;
    start = cycle;
    idle(20);
    check(count_requests(base, 16'h0E00) == 1 && requests[requests.size()-1].itag == 5'd0, "only the request on the port is sent");
    check(u_scoreboard.entry_reserved[2:0] == 3'b001, "queued entries released, sent one reserved");
    while (u_scoreboard.entry_reserved[0] && cycle < start + 400) @(negedge clk);
    check(!u_scoreboard.entry_reserved[0] && cycle - start >= 120 && cycle - start <= 165,
          "sent entry released two periods after it was accepted");
    check(free_seen[2:0] == 3'b000, "no free pulses");
    cfg_ats_timeout = 7'd127;
    tick_period = 1000000;
  endtask

  task automatic test_quarantine();
    int base;
    test_name = "quarantine";
    reset_all();
    quarantine = 1'b1;
    base = requests.size();

    // a wait ahead of any invalidation retires, the invalidation waits
    wait_desc(15'd80, 1'b1, 1'b0, 1'b0, 32'h80);
    inval(16'h0F00, 2'd0, 52'hF000);
    idle(30);
    check(status_writes.size() == 1, "wait before the invalidation retires");
    check(count_requests(base, 16'h0F00) == 0 && allocations.size() == 0, "no allocation in quarantine");
    complete(0, 16'h0F00, 32'h1);
    idle(5);
    check(st_unmatched == 16'd0, "completion in quarantine dropped uncounted");
    quarantine = 1'b0;
    idle(1);
    wait_requests(base, 16'h0F00, 1);
    check(count_requests(base, 16'h0F00) == 1, "sent after quarantine");
    idle(2);
    complete(0, 16'h0F00, 32'h1);
    idle(4);
    check(u_scoreboard.entry_valid == '0 && st_unmatched == 16'd0, "completes after quarantine");
  endtask

  task automatic test_wait_counts();
    test_name = "wait counts";
    reset_all();

    // IOTLB acknowledgments and both caches' walks
    iotlb_outstanding = '0;
    iotlb_outstanding[3*6 +: 6] = 6'd2;
    ctx_issued_seq = 4'd5;
    ctx_done_seq = 4'd3;
    pasid_issued_seq = 4'd9;
    pasid_done_seq = 4'd8;
    wait_desc(15'd90, 1'b1, 1'b1, 1'b0, 32'h90);
    idle(10);
    check(u_wait.busy != '0 && status_writes.size() == 0, "wait held");
    iotlb_ack_taken = 8'h08;
    iotlb_outstanding[3*6 +: 6] = 6'd1;
    @(negedge clk);
    iotlb_outstanding[3*6 +: 6] = 6'd0;
    @(negedge clk);
    iotlb_ack_taken = 8'h00;
    ctx_done_seq = 4'd5;
    idle(10);
    check(status_writes.size() == 0, "PASID walk still open");
    pasid_done_seq = 4'd9;
    idle(10);
    check(status_writes.size() == 1 && events == 1, "wait retires after both caches");

    // four busy slots stall the next wait
    pasid_issued_seq = 4'd10;
    for (int i = 0; i < 5; i++) begin
      wait_desc(15'd91 + 15'(i), 1'b1, 1'b0, 1'b0, 32'h91 + 32'(i));
    end
    idle(10);
    check(u_wait.busy == 4'hF && u_scoreboard.s2_valid, "fifth wait held in the pipeline");
    pasid_done_seq = 4'd10;
    idle(40);
    check(status_writes.size() == 6, "all retire");
    for (int i = 1; i < status_writes.size(); i++) begin
      check(status_writes[i].data == 32'h90 + 32'(i), "in order");
    end
  endtask

  // Random traffic: a root-port model answers each request after a random delay, joining
  // answers that fall due together for one device, while ports stall at random
  bit random_mode = 1'b0;
  int answer_min = 1;
  int answer_max = 60;
  int seq_of_port [4][$];
  bit [15:0] seq_devid [int];
  longint done_cycle [int];
  int wait_seq [int];

  typedef struct {
    int        seq;
    int        port;
    bit [15:0] devid;
    bit [4:0]  itag;
    longint    due;
  } pending_t;

  pending_t pending_answers [$];

  always @(posedge clk) begin
    if (random_mode && rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (rp_ats_valid[p] && rp_ats_ready[p]) begin
          pending_t answer;
          bit clash;
          clash = 1'b0;
          answer.seq = seq_of_port[p].size() > 0 ? seq_of_port[p].pop_front() : -1;
          answer.port = p;
          answer.devid = rp_ats_devid[p*16 +: 16];
          answer.itag = rp_ats_itag[p*5 +: 5];
          answer.due = cycle + longint'($urandom_range(answer_min, answer_max));
          check(answer.seq >= 0 && seq_devid[answer.seq] == answer.devid, "requests leave each port in order");
          foreach (pending_answers[i]) begin
            if (pending_answers[i].devid == answer.devid && pending_answers[i].itag == answer.itag) clash = 1'b1;
          end
          check(!clash, "ITag unique per device among outstanding requests");
          pending_answers.push_back(answer);
        end
      end
    end
  end

  always @(negedge clk) begin
    if (random_mode) begin
      for (int p = 0; p < 4; p++) begin
        rp_ats_ready[p] = $urandom_range(0, 9) < 8;
      end
      rp_cpl_valid = '0;
      for (int p = 0; p < 4; p++) begin
        int first;
        first = -1;
        for (int i = 0; i < pending_answers.size(); i++) begin
          if (first < 0 && pending_answers[i].port == p && pending_answers[i].due <= cycle) first = i;
        end
        if (first >= 0) begin
          bit [15:0] devid;
          bit [31:0] itags;
          devid = pending_answers[first].devid;
          itags = '0;
          for (int i = pending_answers.size() - 1; i >= 0; i--) begin
            if (pending_answers[i].port == p && pending_answers[i].devid == devid && pending_answers[i].due <= cycle) begin
              itags[pending_answers[i].itag] = 1'b1;
              done_cycle[pending_answers[i].seq] = cycle;
              pending_answers.delete(i);
            end
          end
          rp_cpl_valid[p] = 1'b1;
          rp_cpl_cid[p*16 +: 16] = devid;
          rp_cpl_itags[p*32 +: 32] = itags;
        end
      end
    end
  end

  task automatic test_random(input int descriptors, input int devices, input int slowest, input int fastest);
    int seq = 0;
    int waits = 0;
    longint start;
    test_name = $sformatf("random %0d devices", devices);
    reset_all();
    answer_min = fastest;
    answer_max = slowest;
    random_mode = 1'b1;
    seq_devid.delete();
    done_cycle.delete();
    wait_seq.delete();
    for (int p = 0; p < 4; p++) seq_of_port[p].delete();
    for (int n = 0; n < descriptors; n++) begin
      if ($urandom_range(0, 9) == 0) begin
        wait_seq[waits] = seq;
        wait_desc(15'(seq), 1'b1, 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), 32'(waits));
        waits++;
      end else begin
        bit [15:0] devid = 16'h1000 + 16'($urandom_range(0, devices - 1));
        int port = devid % 4;
        seq_devid[seq] = devid;
        seq_of_port[port].push_back(seq);
        inval(devid, 2'(port), 52'(seq));
      end
      seq++;
      if ($urandom_range(0, 3) == 0) idle($urandom_range(1, 4));
    end
    idle(1);
    start = cycle;
    while ((status_writes.size() < waits || pending_answers.size() > 0 || u_scoreboard.entry_valid != '0)
           && cycle < start + 20000) @(negedge clk);
    idle(10);
    random_mode = 1'b0;
    rp_cpl_valid = '0;
    rp_ats_ready = 4'hF;
    check(status_writes.size() == waits, "every wait retires");
    check(u_scoreboard.entry_valid == '0 && u_scoreboard.entry_reserved == '0, "every invalidation completes");
    check(st_unmatched == 16'd0 && timeouts.size() == 0, "no unmatched completion, no timeout");
    for (int i = 0; i < status_writes.size(); i++) begin
      int w = int'(status_writes[i].data);
      bit early = 1'b0;
      check(w == i, "waits retire in order");
      foreach (seq_devid[k]) begin
        if (k < wait_seq[w] && (!done_cycle.exists(k) || done_cycle[k] >= status_writes[i].cycle)) early = 1'b1;
      end
      check(!early, "wait retires after every older invalidation completed");
    end
    $display("%s: %0d descriptors, %0d waits, %0d requests", test_name, descriptors, waits, requests.size());
  endtask

  // Watchdog
  // A register-domain reset clears UNMATCHED and keeps the entries and the wait slots, so the
  // work already decoded completes.
  task automatic test_register_clear();
    int base;
    logic [SB_ENTRIES-1:0] valid_before;
    bit kept;
    test_name = "register reset";
    reset_all();
    base = requests.size();
    inval(16'h0D00, 2'd1, 52'hD000);
    inval(16'h0D00, 2'd1, 52'hD001);
    wait_desc(15'd90, 1'b1, 1'b1, 1'b0, 32'h90);
    idle(2);
    wait_requests(base, 16'h0D00, 2);
    complete(1, 16'h0D77, 32'h1);
    idle(5);
    check(st_unmatched == 16'd1 && u_wait.busy != '0, "unmatched completion and a waiting slot before the reset");
    valid_before = u_scoreboard.entry_valid;
    lite_reset_core_n = 1'b0;
    kept = 1'b1;
    repeat (6) begin
      @(negedge clk);
      kept &= st_unmatched == 16'd0 && u_scoreboard.entry_valid == valid_before && u_wait.busy != '0;
    end
    complete(1, 16'h0D77, 32'h1);
    idle(5);
    kept &= st_unmatched == 16'd0;
    lite_reset_core_n = 1'b1;
    check(kept, "UNMATCHED held at 0, entries and wait slot kept during the reset");
    complete(1, 16'h0D00, 32'h3);
    idle(12);
    check(u_scoreboard.entry_valid == '0 && status_writes.size() == 1 && status_writes[0].data == 32'h90 && events == 1,
          "wait decoded before the reset retires after it");
    complete(1, 16'h0D77, 32'h1);
    idle(5);
    check(st_unmatched == 16'd1, "UNMATCHED counts again after the reset");
  endtask

  initial begin
    #1ms;
    check(1'b0, "tests finished in time");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    test_allocation();
    settle();
    test_overflow();
    settle();
    test_reuse();
    settle();
    test_completions();
    settle();
    test_register_clear();
    settle();
    test_timeout();
    settle();
    test_pipeline_fence();
    settle();
    test_stalled_port();
    settle();
    test_quarantine();
    settle();
    test_wait_counts();
    settle();
    test_random(3000, 12, 60, 1);
    settle();
    test_random(3000, 3, 400, 50);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
