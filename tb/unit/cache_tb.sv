// Unit test of the lookup port with the context and PASID caches
`timescale 1ns/1ps
module cache_tb;

  // Stimulus changes 0.1 ns after a rising edge. The monitor samples at the falling edge and labels what it sees
  // with the rising edge that follows, the edge at which the sampled values take effect.

  logic clk = 1'b0;

  always #0.5 clk = !clk;

  logic           rst_early_n = 1'b0;
  logic           rst_n = 1'b0;
  logic           joint_rst_n = 1'b0;

  // The test drives the early engine reset, and the units take a registered copy, as in the top.
  always @(posedge clk) begin
    rst_n <= rst_early_n;
  end

  logic           lk_req_valid = 1'b0;
  logic           lk_req_ready;
  logic           lk_req_fill = 1'b0;
  logic           lk_req_pasid_cache = 1'b0;
  logic [3:0]     lk_req_id = '0;
  logic [15:0]    lk_req_sid = '0;
  logic [19:0]    lk_req_pasid = '0;
  logic [15:0]    lk_req_did = '0;
  logic [7:0]     lk_req_epoch = '0;
  logic [127:0]   lk_req_data = '0;
  logic           lk_rsp_valid;
  logic [3:0]     lk_rsp_id;
  logic           lk_rsp_hit;
  logic [127:0]   lk_rsp_data;
  logic [7:0]     lk_rsp_epoch;

  logic           ctx_inv_valid = 1'b0;
  logic           ctx_inv_ready;
  logic [1:0]     ctx_inv_gran = '0;
  logic [15:0]    ctx_inv_did = '0;
  logic [15:0]    ctx_inv_sid = '0;
  logic [3:0]     ctx_issued_seq;
  logic [3:0]     ctx_done_seq;
  logic           pasid_inv_valid = 1'b0;
  logic           pasid_inv_ready;
  logic [1:0]     pasid_inv_gran = '0;
  logic [15:0]    pasid_inv_did = '0;
  logic [19:0]    pasid_inv_pasid = '0;
  logic [3:0]     pasid_issued_seq;
  logic [3:0]     pasid_done_seq;

  logic           ctx_req_valid;
  logic           pasid_req_valid;
  logic           req_fill;
  logic [15:0]    req_sid;
  logic [19:0]    req_pasid;
  logic [15:0]    req_did;
  logic [7:0]     req_epoch;
  logic [127:0]   req_data;
  logic           ctx_rsp_hit;
  logic [127:0]   ctx_rsp_data;
  logic [7:0]     ctx_rsp_epoch;
  logic           pasid_rsp_hit;
  logic [127:0]   pasid_rsp_data;
  logic [7:0]     pasid_rsp_epoch;
  logic           ctx_walk_request;
  logic           ctx_walk_busy;
  logic           pasid_walk_request;
  logic           pasid_walk_busy;

  iqe_lookup_port u_port (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst_early_n        (rst_early_n),
    .lk_req_valid       (lk_req_valid),
    .lk_req_ready       (lk_req_ready),
    .lk_req_fill        (lk_req_fill),
    .lk_req_pasid_cache (lk_req_pasid_cache),
    .lk_req_id          (lk_req_id),
    .lk_req_sid         (lk_req_sid),
    .lk_req_pasid       (lk_req_pasid),
    .lk_req_did         (lk_req_did),
    .lk_req_epoch       (lk_req_epoch),
    .lk_req_data        (lk_req_data),
    .lk_rsp_valid       (lk_rsp_valid),
    .lk_rsp_id          (lk_rsp_id),
    .lk_rsp_hit         (lk_rsp_hit),
    .lk_rsp_data        (lk_rsp_data),
    .lk_rsp_epoch       (lk_rsp_epoch),
    .ctx_req_valid      (ctx_req_valid),
    .pasid_req_valid    (pasid_req_valid),
    .req_fill           (req_fill),
    .req_sid            (req_sid),
    .req_pasid          (req_pasid),
    .req_did            (req_did),
    .req_epoch          (req_epoch),
    .req_data           (req_data),
    .ctx_rsp_hit        (ctx_rsp_hit),
    .ctx_rsp_data       (ctx_rsp_data),
    .ctx_rsp_epoch      (ctx_rsp_epoch),
    .pasid_rsp_hit      (pasid_rsp_hit),
    .pasid_rsp_data     (pasid_rsp_data),
    .pasid_rsp_epoch    (pasid_rsp_epoch),
    .ctx_walk_request   (ctx_walk_request),
    .ctx_walk_busy      (ctx_walk_busy),
    .pasid_walk_request (pasid_walk_request),
    .pasid_walk_busy    (pasid_walk_busy)
  );

  iqe_ctx_cache u_ctx (
    .clk            (clk),
    .rst_n          (rst_n),
    .joint_rst_n    (joint_rst_n),
    .req_valid      (ctx_req_valid),
    .req_fill       (req_fill),
    .req_sid        (req_sid),
    .req_did        (req_did),
    .req_epoch      (req_epoch),
    .req_data       (req_data),
    .rsp_hit        (ctx_rsp_hit),
    .rsp_data       (ctx_rsp_data),
    .rsp_epoch      (ctx_rsp_epoch),
    .walk_request   (ctx_walk_request),
    .walk_busy      (ctx_walk_busy),
    .ctx_inv_valid  (ctx_inv_valid),
    .ctx_inv_ready  (ctx_inv_ready),
    .ctx_inv_gran   (ctx_inv_gran),
    .ctx_inv_did    (ctx_inv_did),
    .ctx_inv_sid    (ctx_inv_sid),
    .ctx_issued_seq (ctx_issued_seq),
    .ctx_done_seq   (ctx_done_seq)
  );

  iqe_pasid_cache u_pasid (
    .clk              (clk),
    .rst_n            (rst_n),
    .joint_rst_n      (joint_rst_n),
    .req_valid        (pasid_req_valid),
    .req_fill         (req_fill),
    .req_sid          (req_sid),
    .req_pasid        (req_pasid),
    .req_did          (req_did),
    .req_epoch        (req_epoch),
    .req_data         (req_data),
    .rsp_hit          (pasid_rsp_hit),
    .rsp_data         (pasid_rsp_data),
    .rsp_epoch        (pasid_rsp_epoch),
    .walk_request     (pasid_walk_request),
    .walk_busy        (pasid_walk_busy),
    .pasid_inv_valid  (pasid_inv_valid),
    .pasid_inv_ready  (pasid_inv_ready),
    .pasid_inv_gran   (pasid_inv_gran),
    .pasid_inv_did    (pasid_inv_did),
    .pasid_inv_pasid  (pasid_inv_pasid),
    .pasid_issued_seq (pasid_issued_seq),
    .pasid_done_seq   (pasid_done_seq)
  );

  // results
  int passed = 0;
  int failed = 0;
  int errors = 0;
  string test_name = "reset";
  int edge_count = 0;

  task automatic error(input string what);
    errors++;
    if (errors <= 40) begin
      $display("ERROR [%s] edge %0d: %s", test_name, edge_count, what);
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    errors = 0;
  endtask

  task automatic end_test();
    if (errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  // reference model
  // Caches are indexed 0 (context) and 1 (PASID). A context key is the SID, a PASID key is {PASID, SID}.
  typedef struct {
    bit           valid;
    bit [35:0]    key;
    bit [15:0]    did;
    bit [127:0]   data;
  } entry_t;

  typedef struct {
    int           cache;
    int           gran;
    bit [15:0]    did;
    bit [19:0]    value;
    int           requested;
  } walk_t;

  typedef struct {
    int           accepted;
    bit [3:0]     id;
    bit           hit;
    bit [127:0]   data;
    bit [7:0]     epoch;
  } expect_t;

  typedef struct {
    int           cache;
    int           due;
    bit           current;
    bit [35:0]    key;
    bit [15:0]    did;
    bit [127:0]   data;
  } fill_t;

  entry_t         model [2][256][4];
  bit [7:0]       model_epoch [2];
  bit [3:0]       model_issued [2];
  bit [3:0]       model_done [2];
  walk_t          walks [2][$];
  expect_t        expected [$];
  fill_t          fills [$];
  bit             rst_n_before = 1'b0;
  bit             reset_seen = 1'b0;

  int             latency_min = 1000;
  int             latency_max = 0;
  int             responses = 0;
  int             fills_written = 0;
  int             fills_dropped = 0;
  int             victims = 0;
  int             walk_cycles [2];
  int             walk_cycle_log [$];
  int             ready_low_until = 0;
  int             reset_entry_edge = 0;
  int             accept_edges [$];
  int             accepts_since [2];
  bit             rsp_seen [int];
  bit             rsp_hit_at [int];
  bit [127:0]     rsp_data_at [int];
  bit [7:0]       rsp_epoch_at [int];

  function automatic bit [7:0] set_of(input int cache, input bit [35:0] key);
    if (cache == 0) begin
      return key[7:0];
    end
    return key[23:16] ^ key[7:0];
  endfunction

  function automatic int find_way(input int cache, input bit [35:0] key);
    bit [7:0] set = set_of(cache, key);
    for (int way = 0; way < 4; way++) begin
      if (model[cache][set][way].valid && model[cache][set][way].key == key) begin
        return way;
      end
    end
    return -1;
  endfunction

  function automatic void apply_walk(input walk_t walk);
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 4; way++) begin
        entry_t entry = model[walk.cache][set][way];
        bit clear;
        if (walk.gran == 2) begin
          clear = entry.did == walk.did;
        end else if (walk.gran == 3 && walk.cache == 0) begin
          clear = entry.did == walk.did && entry.key[15:0] == walk.value[15:0];
        end else if (walk.gran == 3) begin
          clear = entry.did == walk.did && entry.key[35:16] == walk.value;
        end else begin
          clear = 1'b1;
        end
        if (clear) begin
          model[walk.cache][set][way].valid = 1'b0;
        end
      end
    end
  endfunction

  // tag macro writes of a fill this edge, one bit a way
  function automatic bit [3:0] fill_writes(input int cache);
    bit [3:0] ways;
    if (cache == 0) begin
      ways = {u_ctx.u_tag3.enable && u_ctx.u_tag3.write && u_ctx.u_tag3.write_data[0],
              u_ctx.u_tag2.enable && u_ctx.u_tag2.write && u_ctx.u_tag2.write_data[0],
              u_ctx.u_tag1.enable && u_ctx.u_tag1.write && u_ctx.u_tag1.write_data[0],
              u_ctx.u_tag0.enable && u_ctx.u_tag0.write && u_ctx.u_tag0.write_data[0]};
    end else begin
      ways = {u_pasid.u_tag3.enable && u_pasid.u_tag3.write && u_pasid.u_tag3.write_data[0],
              u_pasid.u_tag2.enable && u_pasid.u_tag2.write && u_pasid.u_tag2.write_data[0],
              u_pasid.u_tag1.enable && u_pasid.u_tag1.write && u_pasid.u_tag1.write_data[0],
              u_pasid.u_tag0.enable && u_pasid.u_tag0.write && u_pasid.u_tag0.write_data[0]};
    end
    return ways;
  endfunction

  function automatic int way_of(input bit [3:0] ways);
    for (int way = 0; way < 4; way++) begin
      if (ways == 4'b0001 << way) begin
        return way;
      end
    end
    return -1;
  endfunction

  // monitor
  always @(negedge clk) begin
    monitor_edge();
  end

  task automatic monitor_edge();
    bit [3:0] issued_now [2];
    bit [3:0] done_now [2];
    bit walk_requested [2];
    bit [3:0] written [2];

    edge_count++;
    issued_now[0] = ctx_issued_seq;
    issued_now[1] = pasid_issued_seq;
    done_now[0] = ctx_done_seq;
    done_now[1] = pasid_done_seq;
    written[0] = fill_writes(0);
    written[1] = fill_writes(1);

    // no unknown control output once a reset has been seen
    if (reset_seen && $isunknown({lk_req_ready, lk_rsp_valid, lk_rsp_hit, lk_rsp_id, ctx_inv_ready, pasid_inv_ready,
                                  ctx_issued_seq, ctx_done_seq, pasid_issued_seq, pasid_done_seq})) begin
      error("unknown control output");
    end
    if (reset_seen && lk_rsp_valid && $isunknown({lk_rsp_data, lk_rsp_epoch})) begin
      error("unknown response data");
    end
    if (!rst_n_before) begin
      reset_seen = 1'b1;
    end

    if (!rst_n && rst_n_before) begin
      reset_entry_edge = edge_count;
    end
    if (!rst_n && lk_req_valid && lk_req_ready) begin
      error("request accepted at an edge at which the port is in reset");
    end

    if (!rst_n) begin
      // engine reset: work in flight is lost, the epoch is kept unless the reset is joint
      expected.delete();
      fills.delete();
      for (int cache = 0; cache < 2; cache++) begin
        walks[cache].delete();
        model_issued[cache] = '0;
        model_done[cache] = '0;
        if (!joint_rst_n) begin
          model_epoch[cache] = '0;
        end
      end
      if (lk_req_ready && !rst_n_before) begin
        error("ready during reset");
      end
      if (lk_rsp_valid && !rst_n_before) begin
        error("response during reset");
      end
    end else begin
      // fill writes at this edge
      for (int cache = 0; cache < 2; cache++) begin
        bit expected_write = 1'b0;
        for (int index = 0; index < fills.size(); index++) begin
          if (fills[index].cache == cache && fills[index].due == edge_count) begin
            fill_t fill = fills[index];
            bit [7:0] set = set_of(cache, fill.key);
            int expected_way = find_way(cache, fill.key);
            expected_write = 1'b1;
            if (!fill.current) begin
              if (written[cache] != 4'd0) begin
                error("fill with an old epoch was written");
              end
              fills_dropped++;
            end else if (way_of(written[cache]) < 0) begin
              error($sformatf("fill not written to one way (ways %b)", written[cache]));
            end else begin
              if (expected_way < 0) begin
                for (int way = 3; way >= 0; way--) begin
                  if (!model[cache][set][way].valid) begin
                    expected_way = way;
                  end
                end
              end
              if (expected_way < 0) begin
                expected_way = way_of(written[cache]);
                victims++;
              end
              if (way_of(written[cache]) != expected_way) begin
                error($sformatf("fill wrote way %0d, expected %0d", way_of(written[cache]), expected_way));
              end
              model[cache][set][expected_way].valid = 1'b1;
              model[cache][set][expected_way].key = fill.key;
              model[cache][set][expected_way].did = fill.did;
              model[cache][set][expected_way].data = fill.data;
              fills_written++;
            end
          end
        end
        if (!expected_write && written[cache] != 4'd0) begin
          error("tag write with no fill due");
        end
      end
      fills = fills.find(item) with (item.due > edge_count);

      // finished walks
      for (int cache = 0; cache < 2; cache++) begin
        if (issued_now[cache] != model_issued[cache]) begin
          error($sformatf("cache %0d issued %0d, expected %0d", cache, issued_now[cache], model_issued[cache]));
        end
        while (done_now[cache] != model_done[cache]) begin
          if (walks[cache].size() == 0) begin
            error($sformatf("cache %0d finished a walk that was not requested", cache));
            model_done[cache] = done_now[cache];
          end else begin
            walk_t walk = walks[cache].pop_front();
            apply_walk(walk);
            walk_cycle_log.push_back(edge_count - 1 - walk.requested);
            model_done[cache] = model_done[cache] + 4'd1;
          end
        end
      end

      // responses
      if (lk_rsp_valid) begin
        if (expected.size() == 0) begin
          error("response with no lookup outstanding");
        end else begin
          expect_t item = expected.pop_front();
          int latency = edge_count - 1 - item.accepted;
          responses++;
          latency_min = latency < latency_min ? latency : latency_min;
          latency_max = latency > latency_max ? latency : latency_max;
          if (latency != 4) begin
            error($sformatf("latency %0d", latency));
          end
          if (lk_rsp_id != item.id || lk_rsp_hit != item.hit || lk_rsp_epoch != item.epoch || lk_rsp_data != item.data) begin
            error($sformatf("response id %0d hit %0d epoch %0d data %h, expected id %0d hit %0d epoch %0d data %h",
                            lk_rsp_id, lk_rsp_hit, lk_rsp_epoch, lk_rsp_data, item.id, item.hit, item.epoch, item.data));
          end
          rsp_seen[item.accepted] = 1'b1;
          rsp_hit_at[item.accepted] = lk_rsp_hit;
          rsp_data_at[item.accepted] = lk_rsp_data;
          rsp_epoch_at[item.accepted] = lk_rsp_epoch;
        end
      end

      // ready rules
      if (lk_req_ready && edge_count <= ready_low_until) begin
        error("ready in a cycle after a walk request or a fill");
      end
      if (lk_req_ready && (u_ctx.walk_active || u_pasid.walk_active)) begin
        error("ready while a walk runs");
      end

      // acceptance at this edge
      if (lk_req_valid && lk_req_ready) begin
        int cache = lk_req_pasid_cache ? 1 : 0;
        bit [35:0] key = cache == 1 ? {lk_req_pasid, lk_req_sid} : {20'd0, lk_req_sid};
        accept_edges.push_back(edge_count);
        accepts_since[0]++;
        accepts_since[1]++;
        if (lk_req_fill) begin
          fill_t fill;
          fill.cache = cache;
          fill.due = edge_count + 4;
          fill.current = lk_req_epoch == model_epoch[cache];
          fill.key = key;
          fill.did = lk_req_did;
          fill.data = lk_req_data;
          fills.push_back(fill);
          ready_low_until = edge_count + 3;
        end else begin
          expect_t item;
          int way = find_way(cache, key);
          item.accepted = edge_count;
          item.id = lk_req_id;
          item.hit = way >= 0;
          item.data = way >= 0 ? model[cache][set_of(cache, key)][way].data : '0;
          item.epoch = model_epoch[cache];
          expected.push_back(item);
        end
      end

      // walk requests at this edge
      walk_requested[0] = ctx_inv_valid && ctx_inv_ready;
      walk_requested[1] = pasid_inv_valid && pasid_inv_ready;
      for (int cache = 0; cache < 2; cache++) begin
        walk_t walk;
        walk.cache = cache;
        walk.requested = edge_count;
        if (!rst_n_before) begin
          walk.gran = 1;
          walk.did = '0;
          walk.value = '0;
        end else if (cache == 0) begin
          walk.gran = int'(ctx_inv_gran);
          walk.did = ctx_inv_did;
          walk.value = {4'd0, ctx_inv_sid};
        end else begin
          walk.gran = int'(pasid_inv_gran);
          walk.did = pasid_inv_did;
          walk.value = pasid_inv_pasid;
        end
        if (walk_requested[cache] || !rst_n_before) begin
          walks[cache].push_back(walk);
          model_epoch[cache] = model_epoch[cache] + 8'd1;
          model_issued[cache] = model_issued[cache] + 4'd1;
          ready_low_until = edge_count + 1 > ready_low_until ? edge_count + 1 : ready_low_until;
          accepts_since[cache] = 0;
        end
        if (walks[cache].size() > 3) begin
          error("more than three walks outstanding");
        end
      end

      // walk length
      if (u_ctx.walk_active) begin
        walk_cycles[0]++;
      end
      if (u_pasid.walk_active) begin
        walk_cycles[1]++;
      end
    end
    rst_n_before = rst_n;
  endtask

  // stimulus
  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      next_cycle();
    end
  endtask

  // Presents one request and returns the edge that accepted it. Valid stays high between back-to-back calls.
  task automatic request(input bit fill, input int cache, input bit [15:0] sid, input bit [19:0] pasid,
                         input bit [15:0] did, input bit [7:0] epoch, input bit [127:0] data, output int accepted);
    lk_req_valid = 1'b1;
    lk_req_fill = fill;
    lk_req_pasid_cache = cache == 1;
    lk_req_id = lk_req_id + 4'd1;
    lk_req_sid = sid;
    lk_req_pasid = pasid;
    lk_req_did = did;
    lk_req_epoch = epoch;
    lk_req_data = data;
    forever begin
      @(negedge clk);
      if (lk_req_ready) begin
        break;
      end
    end
    next_cycle();
    accepted = edge_count;
    lk_req_valid = 1'b0;
  endtask

  task automatic lookup(input int cache, input bit [15:0] sid, input bit [19:0] pasid, output bit hit,
                        output bit [127:0] data, output bit [7:0] epoch);
    int accepted;
    request(1'b0, cache, sid, pasid, '0, '0, '0, accepted);
    while (!rsp_seen.exists(accepted)) begin
      next_cycle();
    end
    hit = rsp_hit_at[accepted];
    data = rsp_data_at[accepted];
    epoch = rsp_epoch_at[accepted];
  endtask

  // A lookup that misses, then a fill with the epoch that the miss returned
  task automatic fetch(input int cache, input bit [15:0] sid, input bit [19:0] pasid, input bit [15:0] did,
                       input bit [127:0] data);
    bit hit;
    bit [127:0] old_data;
    bit [7:0] epoch;
    int accepted;
    lookup(cache, sid, pasid, hit, old_data, epoch);
    request(1'b1, cache, sid, pasid, did, epoch, data, accepted);
  endtask

  task automatic fill_now(input int cache, input bit [15:0] sid, input bit [19:0] pasid, input bit [15:0] did,
                          input bit [127:0] data);
    int accepted;
    request(1'b1, cache, sid, pasid, did, model_epoch[cache], data, accepted);
  endtask

  task automatic expect_lookup(input int cache, input bit [15:0] sid, input bit [19:0] pasid, input bit want_hit,
                               input string what);
    bit hit;
    bit [127:0] data;
    bit [7:0] epoch;
    lookup(cache, sid, pasid, hit, data, epoch);
    if (hit != want_hit) begin
      error($sformatf("%s: hit %0d, expected %0d", what, hit, want_hit));
    end
  endtask

  task automatic invalidate(input int cache, input int gran, input bit [15:0] did, input bit [19:0] value);
    if (cache == 0) begin
      ctx_inv_valid = 1'b1;
      ctx_inv_gran = 2'(gran);
      ctx_inv_did = did;
      ctx_inv_sid = value[15:0];
      forever begin
        @(negedge clk);
        if (ctx_inv_ready) begin
          break;
        end
      end
      next_cycle();
      ctx_inv_valid = 1'b0;
    end else begin
      pasid_inv_valid = 1'b1;
      pasid_inv_gran = 2'(gran);
      pasid_inv_did = did;
      pasid_inv_pasid = value;
      forever begin
        @(negedge clk);
        if (pasid_inv_ready) begin
          break;
        end
      end
      next_cycle();
      pasid_inv_valid = 1'b0;
    end
  endtask

  task automatic wait_idle();
    int limit = 3000;
    while (!(lk_req_ready && ctx_inv_ready && pasid_inv_ready && walks[0].size() == 0 && walks[1].size() == 0
             && expected.size() == 0 && fills.size() == 0) && limit > 0) begin
      next_cycle();
      limit--;
    end
    if (limit == 0) begin
      error("port did not become idle");
    end
  endtask

  function automatic bit [127:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic engine_reset(input bit joint, input int length);
    rst_early_n = 1'b0;
    joint_rst_n = !joint;
    wait_cycles(length);
    rst_early_n = 1'b1;
    joint_rst_n = 1'b1;
  endtask

  // tests
  initial begin
    run_tests();
    $finish;
  end

  task automatic run_tests();
    bit hit;
    bit [127:0] data;
    bit [7:0] epoch;
    int accepted;
    int first;
    bit [7:0] epoch_before;
    bit [15:0] sid;
    bit [19:0] pasid;

    void'($urandom(7));
    wait_cycles(2);

    begin_test("joint reset and the first walk");
    engine_reset(1'b1, 32);
    first = edge_count;
    while (!lk_req_ready && edge_count < first + 400) begin
      next_cycle();
    end
    if (!lk_req_ready) begin
      error("ready never rose after reset");
    end
    $display("  ready %0d cycles after release", edge_count - first);
    if (walk_cycles[0] != 256 || walk_cycles[1] != 256) begin
      error($sformatf("reset walks took %0d and %0d cycles", walk_cycles[0], walk_cycles[1]));
    end
    lookup(0, 16'h1234, '0, hit, data, epoch);
    if (hit || epoch != 8'd1 || data != '0) begin
      error($sformatf("first context lookup hit %0d epoch %0d", hit, epoch));
    end
    lookup(1, 16'h1234, 20'h5, hit, data, epoch);
    if (hit || epoch != 8'd1) begin
      error($sformatf("first PASID lookup hit %0d epoch %0d", hit, epoch));
    end
    if (ctx_issued_seq != 4'd1 || ctx_done_seq != 4'd1 || pasid_issued_seq != 4'd1 || pasid_done_seq != 4'd1) begin
      error("sequence numbers after the reset walk");
    end
    end_test();

    begin_test("lookup miss, fill an invalid way, hit");
    fetch(0, 16'h0a10, '0, 16'h0042, 128'h11);
    expect_lookup(0, 16'h0a10, '0, 1'b1, "context after fill");
    expect_lookup(0, 16'h0b10, '0, 1'b0, "context other bus, same set");
    fetch(1, 16'h0a10, 20'h00033, 16'h0042, 128'h22);
    expect_lookup(1, 16'h0a10, 20'h00033, 1'b1, "PASID after fill");
    expect_lookup(1, 16'h0a10, 20'h00034, 1'b0, "PASID other PASID");
    expect_lookup(0, 16'h0a10, '0, 1'b1, "context after PASID fill");
    wait_idle();
    end_test();

    begin_test("fill the way that holds the key");
    fill_now(0, 16'h0a10, '0, 16'h0043, 128'h33);
    fill_now(1, 16'h0a10, 20'h00033, 16'h0043, 128'h44);
    expect_lookup(0, 16'h0a10, '0, 1'b1, "context refill");
    expect_lookup(1, 16'h0a10, 20'h00033, 1'b1, "PASID refill");
    wait_idle();
    end_test();

    begin_test("victims in a full set");
    for (int index = 0; index < 12; index++) begin
      fill_now(0, {8'(index + 1), 8'h20}, '0, 16'(index), random_data());
      fill_now(1, 16'h0120 ^ 16'(index), 20'h00100 ^ 20'(index), 16'(index), random_data());
    end
    for (int index = 0; index < 12; index++) begin
      lookup(0, {8'(index + 1), 8'h20}, '0, hit, data, epoch);
      lookup(1, 16'h0120 ^ 16'(index), 20'h00100 ^ 20'(index), hit, data, epoch);
    end
    wait_idle();
    if (victims < 10) begin
      error($sformatf("only %0d victims", victims));
    end
    end_test();

    begin_test("fill with an old epoch is dropped");
    request(1'b1, 0, 16'h3344, '0, 16'h7, model_epoch[0] - 8'd1, 128'h55, accepted);
    request(1'b1, 1, 16'h3344, 20'h9, 16'h7, model_epoch[1] + 8'd1, 128'h66, accepted);
    expect_lookup(0, 16'h3344, '0, 1'b0, "context old epoch");
    expect_lookup(1, 16'h3344, 20'h9, 1'b0, "PASID other epoch");
    wait_idle();
    if (fills_dropped != 2) begin
      error($sformatf("%0d fills dropped", fills_dropped));
    end
    end_test();

    begin_test("global walk of the context cache");
    for (int index = 0; index < 8; index++) begin
      fill_now(0, 16'($urandom()), '0, 16'(index), random_data());
    end
    epoch_before = model_epoch[0];
    walk_cycles[0] = 0;
    invalidate(0, 1, '0, '0);
    lookup(0, 16'h0a10, '0, hit, data, epoch);
    if (hit || epoch != epoch_before + 8'd1) begin
      error($sformatf("after global walk hit %0d epoch %0d", hit, epoch));
    end
    if (walk_cycles[0] != 256) begin
      error($sformatf("global walk took %0d cycles", walk_cycles[0]));
    end
    $display("  global walk %0d cycles, %0d from request to done", walk_cycles[0], walk_cycle_log[$]);
    expect_lookup(1, 16'h0a10, 20'h00033, 1'b1, "PASID kept by a context walk");
    wait_idle();
    end_test();

    begin_test("selective walks of the context cache");
    for (int index = 0; index < 24; index++) begin
      fill_now(0, {8'(index % 3), 8'(index % 5)}, '0, 16'h100 + 16'(index % 2), random_data());
    end
    fill_now(0, 16'h0205, '0, 16'h0100, 128'h77);
    fill_now(0, 16'h0206, '0, 16'h0100, 128'h78);
    fill_now(0, 16'h0305, '0, 16'h0100, 128'h79);
    walk_cycles[0] = 0;
    invalidate(0, 3, 16'h0100, 20'h00205);
    expect_lookup(0, 16'h0205, '0, 1'b0, "device walk cleared its entry");
    expect_lookup(0, 16'h0206, '0, 1'b1, "device walk kept another function");
    expect_lookup(0, 16'h0305, '0, 1'b1, "device walk kept another bus");
    if (walk_cycles[0] != 512) begin
      error($sformatf("device walk took %0d cycles", walk_cycles[0]));
    end
    $display("  device walk %0d cycles, %0d from request to done", walk_cycles[0], walk_cycle_log[$]);
    invalidate(0, 2, 16'h0101, '0);
    for (int index = 0; index < 24; index++) begin
      lookup(0, {8'(index % 3), 8'(index % 5)}, '0, hit, data, epoch);
    end
    expect_lookup(0, 16'h0206, '0, 1'b1, "domain walk kept another domain");
    wait_idle();
    end_test();

    begin_test("walks of the PASID cache");
    for (int index = 0; index < 24; index++) begin
      fill_now(1, 16'h0400 + 16'(index % 4), 20'h00010 + 20'(index % 6), 16'h200 + 16'(index % 2), random_data());
    end
    walk_cycles[1] = 0;
    invalidate(1, 3, 16'h0200, 20'h00012);
    for (int index = 0; index < 24; index++) begin
      lookup(1, 16'h0400 + 16'(index % 4), 20'h00010 + 20'(index % 6), hit, data, epoch);
    end
    if (walk_cycles[1] != 512) begin
      error($sformatf("PASID walk took %0d cycles", walk_cycles[1]));
    end
    invalidate(1, 2, 16'h0201, '0);
    for (int index = 0; index < 24; index++) begin
      lookup(1, 16'h0400 + 16'(index % 4), 20'h00010 + 20'(index % 6), hit, data, epoch);
    end
    invalidate(1, 1, '0, '0);
    expect_lookup(1, 16'h0a10, 20'h00033, 1'b0, "PASID global walk");
    wait_idle();
    end_test();

    begin_test("back-to-back lookups do not starve a walk");
    fill_now(0, 16'h0555, '0, 16'h9, 128'h99);
    wait_idle();
    fork
      begin
        for (int index = 0; index < 120; index++) begin
          request(1'b0, index % 2, 16'h0555 + 16'(index % 7), 20'(index), '0, '0, '0, accepted);
        end
      end
      begin
        wait_cycles(30);
        invalidate(0, 1, '0, '0);
        first = edge_count;
        while (ctx_done_seq != ctx_issued_seq) begin
          next_cycle();
        end
        $display("  walk done %0d cycles after its request, lookups accepted meanwhile %0d", edge_count - first,
                 accepts_since[0]);
        if (accepts_since[0] != 0) begin
          error("lookups accepted between the walk request and its end");
        end
      end
    join
    wait_idle();
    end_test();

    begin_test("fill racing a walk");
    fill_now(0, 16'h0666, '0, 16'h5, 128'h5);
    fill_now(1, 16'h0666, 20'h6, 16'h5, 128'h6);
    wait_idle();
    epoch_before = model_epoch[0];
    // fill and walk request accepted at the same edge
    fork
      request(1'b1, 0, 16'h0777, '0, 16'h5, model_epoch[0], 128'h7, accepted);
      invalidate(0, 1, '0, '0);
    join
    if (ctx_issued_seq == ctx_done_seq) begin
      error("walk done too early");
    end
    if (fills_written == 0) begin
      error("no fill written");
    end
    expect_lookup(0, 16'h0777, '0, 1'b0, "fill accepted with the walk request is cleared");
    expect_lookup(0, 16'h0666, '0, 1'b0, "older entry cleared");
    // a fill fetched before the walk arrives after it
    request(1'b1, 0, 16'h0888, '0, 16'h5, epoch_before, 128'h8, accepted);
    expect_lookup(0, 16'h0888, '0, 1'b0, "fill from before the walk dropped");
    // PASID fill racing a selective PASID walk
    fork
      request(1'b1, 1, 16'h0999, 20'h7, 16'h5, model_epoch[1], 128'h9, accepted);
      invalidate(1, 2, 16'h5, '0);
    join
    expect_lookup(1, 16'h0999, 20'h7, 1'b0, "PASID fill racing a domain walk");
    expect_lookup(1, 16'h0666, 20'h6, 1'b0, "PASID domain walk");
    wait_idle();
    end_test();

    begin_test("three walks outstanding");
    for (int index = 0; index < 6; index++) begin
      fill_now(0, 16'h0d00 + 16'(index), '0, 16'h7, random_data());
      fill_now(1, 16'h0d00, 20'(index), 16'h7, random_data());
    end
    fork
      begin
        invalidate(0, 2, 16'h1, '0);
        invalidate(0, 3, 16'h1, 20'h1);
        invalidate(0, 1, '0, '0);
        first = edge_count;
        invalidate(0, 2, 16'h2, '0);
        $display("  fourth walk accepted %0d cycles after the third", edge_count - first);
        if (edge_count - first < 256) begin
          error("fourth walk accepted while three were outstanding");
        end
      end
      begin
        invalidate(1, 2, 16'h4, '0);
        invalidate(1, 3, 16'h7, 20'h1234);
        invalidate(1, 2, 16'h3, '0);
      end
      begin
        wait_cycles(8);
        if (ctx_inv_ready) begin
          error("context ready with three walks outstanding");
        end
        if (ctx_issued_seq - ctx_done_seq != 4'd3) begin
          error("issued minus done is not 3");
        end
      end
    join
    wait_idle();
    for (int index = 0; index < 6; index++) begin
      expect_lookup(0, 16'h0d00 + 16'(index), '0, 1'b0, "context entry after the queued global walk");
      expect_lookup(1, 16'h0d00, 20'(index), 1'b1, "PASID entry of another domain");
    end
    end_test();

    // Each way of one set holds an entry in which every 4-bit group differs from the same group of the other ways,
    // so a hit register copy that masks the wrong way shows in the data. Fills follow each other with no gap, so
    // each write must take its key and data from the cache's own registers while the port already holds the next
    // request.
    begin_test("every way and data group, back to back");
    invalidate(0, 1, '0, '0);
    invalidate(1, 1, '0, '0);
    wait_idle();
    for (int way = 0; way < 4; way++) begin
      bit [127:0] pattern [2];
      for (int cache = 0; cache < 2; cache++) begin
        for (int group = 0; group < 32; group++) begin
          pattern[cache][group * 4 +: 4] = 4'(group + 4 * way + 8 * cache);
        end
      end
      request(1'b1, 0, {8'h11 + 8'(way), 8'h5a}, '0, 16'h21, model_epoch[0], pattern[0], accepted);
      request(1'b1, 1, 16'h0077, 20'h00100 * 20'(way + 1), 16'h21, model_epoch[1], pattern[1], accepted);
    end
    for (int way = 0; way < 4; way++) begin
      request(1'b0, 0, {8'h11 + 8'(way), 8'h5a}, '0, '0, '0, '0, accepted);
      request(1'b0, 1, 16'h0077, 20'h00100 * 20'(way + 1), '0, '0, '0, accepted);
      request(1'b0, 0, {8'h21 + 8'(way), 8'h5a}, '0, '0, '0, '0, accepted);
      request(1'b0, 1, 16'h0077, 20'h00100 * 20'(way + 5), '0, '0, '0, accepted);
    end
    wait_idle();
    for (int way = 0; way < 4; way++) begin
      if (!model[0][8'h5a][way].valid || model[0][8'h5a][way].key[15:8] != 8'h11 + 8'(way)) begin
        error($sformatf("context way %0d does not hold its entry", way));
      end
      if (!model[1][8'h77][way].valid || model[1][8'h77][way].key[35:16] != 20'h00100 * 20'(way + 1)) begin
        error($sformatf("PASID way %0d does not hold its entry", way));
      end
    end
    // A lookup answers with the data it read even when a fill of its key follows it at once.
    request(1'b0, 0, 16'h115a, '0, '0, '0, '0, accepted);
    first = accepted;
    request(1'b1, 0, 16'h115a, '0, 16'h21, model_epoch[0], 128'h0f0f, accepted);
    request(1'b0, 1, 16'h0077, 20'h00100, '0, '0, '0, accepted);
    request(1'b1, 1, 16'h0077, 20'h00100, 16'h21, model_epoch[1], 128'hf0f0, accepted);
    request(1'b0, 0, 16'h115a, '0, '0, '0, '0, accepted);
    wait_idle();
    if (rsp_data_at[first][3:0] != 4'h0 || !rsp_hit_at[accepted] || rsp_data_at[accepted] != 128'h0f0f) begin
      error("lookup around a fill of its key");
    end
    end_test();

    begin_test("lookup and fill of one key in flight");
    fork
      begin
        request(1'b0, 0, 16'h0abc, '0, '0, '0, '0, accepted);
        request(1'b1, 0, 16'h0abc, '0, 16'h1, model_epoch[0], 128'habc, accepted);
        request(1'b0, 0, 16'h0abc, '0, '0, '0, '0, accepted);
        first = accepted;
      end
    join
    wait_idle();
    if (!rsp_hit_at[first]) begin
      error("lookup after the fill missed");
    end
    end_test();

    begin_test("core reset keeps the epoch");
    for (int index = 0; index < 6; index++) begin
      fill_now(0, 16'h0c00 + 16'(index), '0, 16'h1, random_data());
      fill_now(1, 16'h0c00, 20'(index), 16'h1, random_data());
    end
    wait_idle();
    epoch_before = model_epoch[1];
    fork
      begin
        for (int index = 0; index < 40; index++) begin
          request(1'(index % 3 == 0), index % 2, 16'h0c00 + 16'(index % 6), 20'(index % 6), 16'h1,
                  model_epoch[index % 2], random_data(), accepted);
        end
      end
      begin
        wait_cycles(25);
        rst_early_n = 1'b0;
        wait_cycles(6);
        rst_early_n = 1'b1;
        first = edge_count;
      end
    join_any
    disable fork;
    lk_req_valid = 1'b0;
    wait_cycles(2);
    // the first access in the first cycle that is ready again
    request(1'b1, 1, 16'h0c00, 20'd1, 16'h1, epoch_before, 128'hdead, accepted);
    $display("  first request accepted %0d cycles after release", accepted - first);
    if (model_epoch[1] != epoch_before + 8'd1) begin
      error("epoch not advanced once by the reset walk");
    end
    lookup(1, 16'h0c00, 20'd1, hit, data, epoch);
    if (hit || epoch != epoch_before + 8'd1) begin
      error($sformatf("after core reset hit %0d epoch %0d, before %0d", hit, epoch, epoch_before));
    end
    for (int index = 0; index < 6; index++) begin
      expect_lookup(0, 16'h0c00 + 16'(index), '0, 1'b0, "context entry after core reset");
    end
    if (ctx_issued_seq != 4'd1 || ctx_done_seq != 4'd1) begin
      error("sequence numbers after core reset");
    end
    wait_idle();
    end_test();

    // A lookup is presented in every cycle while a core reset is asserted at four phases. The
    // port takes lookups up to the edge before it enters reset and none at an edge in reset,
    // and after the release it waits for the reset walks.
    begin_test("lookups in every cycle around a core reset");
    for (int phase = 0; phase < 4; phase++) begin
      int taken_before;
      wait_idle();
      accept_edges.delete();
      walk_cycles[0] = 0;
      lk_req_valid = 1'b1;
      lk_req_fill = 1'b0;
      lk_req_pasid_cache = 1'b0;
      lk_req_sid = 16'h0c01;
      wait_cycles(3 + phase);
      rst_early_n = 1'b0;
      wait_cycles(5);
      rst_early_n = 1'b1;
      first = edge_count;
      while (!lk_req_ready && edge_count < first + 400) begin
        next_cycle();
      end
      next_cycle();
      lk_req_valid = 1'b0;
      taken_before = 0;
      foreach (accept_edges[index]) begin
        if (accept_edges[index] == reset_entry_edge - 1) begin
          taken_before++;
        end
      end
      if (taken_before != 1) begin
        error("lookup not taken at the edge before the port enters reset");
      end
      if (walk_cycles[0] != 256) begin
        error("port ready before the reset walk");
      end
    end
    wait_idle();
    end_test();

    begin_test("core reset during a walk");
    fill_now(0, 16'h0e01, '0, 16'h8, 128'he1);
    fill_now(1, 16'h0e01, 20'h8, 16'h8, 128'he2);
    wait_idle();
    epoch_before = model_epoch[0];
    invalidate(0, 2, 16'h1, '0);
    invalidate(1, 3, 16'h1, 20'h1);
    wait_cycles(100);
    if (!u_ctx.walk_active || !u_pasid.walk_active) begin
      error("walks not running at the reset");
    end
    engine_reset(1'b0, 4);
    wait_idle();
    if (model_epoch[0] != epoch_before + 8'd2) begin
      error("epoch not advanced by the walk and the reset walk");
    end
    lookup(0, 16'h0e01, '0, hit, data, epoch);
    if (hit || epoch != epoch_before + 8'd2) begin
      error($sformatf("context after reset during a walk: hit %0d epoch %0d", hit, epoch));
    end
    expect_lookup(1, 16'h0e01, 20'h8, 1'b0, "PASID after reset during a walk");
    if (ctx_issued_seq != 4'd1 || ctx_done_seq != 4'd1 || pasid_issued_seq != 4'd1 || pasid_done_seq != 4'd1) begin
      error("sequence numbers after reset during a walk");
    end
    end_test();

    begin_test("random traffic");
    for (int index = 0; index < 20000; index++) begin
      int cache = $urandom_range(1);
      int choice = $urandom_range(99);
      sid = {4'd0, 4'($urandom_range(7)), 4'd0, 4'($urandom_range(15))};
      pasid = 20'($urandom_range(7));
      if (choice < 55) begin
        request(1'b0, cache, sid, pasid, '0, '0, '0, accepted);
      end else if (choice < 97) begin
        request(1'b1, cache, sid, pasid, 16'($urandom_range(3)), model_epoch[cache] - 8'(choice == 96),
                random_data(), accepted);
      end else begin
        lk_req_valid = 1'b0;
        repeat ($urandom_range(1, 4)) begin
          invalidate(cache, $urandom_range(1, 3), 16'($urandom_range(3)), cache == 0 ? {4'd0, sid} : pasid);
          cache = $urandom_range(1);
        end
      end
    end
    lk_req_valid = 1'b0;
    wait_idle();
    end_test();

    begin_test("joint reset clears the epoch");
    fill_now(0, 16'h0f01, '0, 16'h8, 128'hf1);
    engine_reset(1'b1, 32);
    wait_idle();
    lookup(0, 16'h0f01, '0, hit, data, epoch);
    if (hit || epoch != 8'd1) begin
      error($sformatf("after joint reset hit %0d epoch %0d", hit, epoch));
    end
    lookup(1, 16'h0f01, 20'h0, hit, data, epoch);
    if (hit || epoch != 8'd1) begin
      error($sformatf("PASID after joint reset hit %0d epoch %0d", hit, epoch));
    end
    end_test();

    $display("lookup latency: %0d to %0d cycles from the accepting edge to the response edge, %0d responses",
             latency_min, latency_max, responses);
    $display("fills written %0d, dropped %0d, victims %0d", fills_written, fills_dropped, victims);
    $display("%0d passed, %0d failed", passed, failed);
  endtask

  initial begin
    #2000000;
    $display("time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
