// PASID cache of 256 sets and four ways, one tag macro and one data macro a way, found by source ID and PASID.
// A request held in the port's input registers reads its tags on the next edge, and they are compared as they leave
// the macros. The second edge registers the hit of each way, in one copy for every 4 data bits, and reads the data
// macros from a set register of the cache's own. The third edge ORs the data of each pair of ways, masked by their
// own hit copies, into that pair's answer register, and the port registers the OR of the answers on the fourth. A
// fill writes on the fourth edge from the cache's own registers. Invalidations queue as walks, which start once no
// request is in flight.
module iqe_pasid_cache (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           joint_rst_n,

  // request in the port's input registers
  input  logic           req_valid,
  input  logic           req_fill,
  input  logic [15:0]    req_sid,
  input  logic [19:0]    req_pasid,
  input  logic [15:0]    req_did,
  input  logic [7:0]     req_epoch,
  input  logic [127:0]   req_data,

  // answer, valid in the cycle after the third edge
  output logic           rsp_hit,
  output logic [127:0]   rsp_data,
  output logic [7:0]     rsp_epoch,

  // walk state for the port's ready
  output logic           walk_request,
  output logic           walk_busy,

  // invalidations from decode
  input  logic           pasid_inv_valid,
  output logic           pasid_inv_ready,
  input  logic [1:0]     pasid_inv_gran,
  input  logic [15:0]    pasid_inv_did,
  input  logic [19:0]    pasid_inv_pasid,
  output logic [3:0]     pasid_issued_seq,
  output logic [3:0]     pasid_done_seq
);

  // tag word: [0] valid, [16:1] SID, [36:17] PASID, [52:37] DID, the rest 0
  // Each hit register copy masks one group of 4 data bits of its way.
  localparam int GROUPS = 32;
  localparam int GROUP_BITS = 4;

  logic [7:0]                 request_set;

  logic [7:0]                 epoch;
  logic [7:0]                 epoch_before;
  logic                       restart;

  logic [2:0][37:0]           queue;
  logic [1:0]                 queue_count;
  logic [1:0]                 queue_count_next;
  logic [1:0]                 push_slot;
  logic [37:0]                new_entry;
  logic                       walk_pop;

  logic                       walk_active;
  logic [8:0]                 walk_step;
  logic                       walk_start;
  logic                       walk_last;
  logic                       walk_selective;
  logic                       walk_by_pasid;
  logic [15:0]                walk_did;
  logic [19:0]                walk_pasid;
  logic [7:0]                 walk_set;
  logic                       walk_read;
  logic                       walk_write;
  logic [3:0]                 walk_did_match;
  logic [3:0]                 walk_pasid_match;
  logic [3:0]                 walk_tag_match;
  logic [3:0]                 walk_clear;
  logic                       pipe_empty;

  logic [3:0]                 tag_enable;
  logic [3:0]                 tag_write;
  logic [7:0]                 tag_address;
  logic [63:0]                tag_write_data;
  logic [3:0][63:0]           tag_read_data;
  logic [3:0]                 data_enable;
  logic [3:0][127:0]          data_read_data;

  logic                       s1_valid;
  logic                       s1_lookup;
  logic                       s1_fill;
  logic                       s1_fill_current;
  logic [7:0]                 s1_epoch;
  logic [7:0]                 s1_set;
  logic [35:0]                s1_key;
  logic [15:0]                s1_did;
  logic [127:0]               fill_data;
  logic [3:0]                 tag_hit;

  logic                       s2_valid;
  logic                       s2_lookup;
  logic                       s2_fill_write;
  logic [7:0]                 s2_epoch;
  logic [3:0][GROUPS-1:0]     hit_copy;
  logic [3:0]                 hit_way;
  logic [3:0]                 invalid_way;
  logic [3:0]                 walk_match;

  logic                       s3_valid;
  logic [3:0]                 tag_write_way;
  logic [3:0]                 data_write_way;

  logic [3:0]                 first_invalid;
  logic [3:0]                 victim_way;
  logic [3:0]                 fill_way;
  logic [1:0][127:0]          pair_select;
  logic [1:0][127:0]          pair_data;
  logic [7:0]                 lfsr;

  assign request_set = req_pasid[7:0] ^ req_sid[7:0];

  // walk requests
  // The first cycle after an engine reset requests a global walk of its own, so the cache starts empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end else begin
      restart <= 1'b0;
    end
  end

  assign walk_request = rst_n && (restart || (pasid_inv_valid && pasid_inv_ready));

  // epoch
  // Only the joint reset clears the epoch, so a fill fetched before a core reset never matches again.
  always_ff @(posedge clk) begin
    if (!joint_rst_n) begin
      epoch <= '0;
      epoch_before <= '0;
    end else begin
      epoch_before <= epoch;
      if (walk_request) begin
        epoch <= epoch + 8'd1;
      end
    end
  end

  // walk queue, head in slot 0
  // An entry holds [37] selective, [36] DID and PASID, [35:20] DID, [19:0] PASID.
  // A granularity other than 2 or 3 walks the whole cache.
  assign new_entry[37] = !restart && pasid_inv_gran[1];
  assign new_entry[36] = !restart && pasid_inv_gran == 2'd3;
  assign new_entry[35:20] = pasid_inv_did;
  assign new_entry[19:0] = pasid_inv_pasid;
  assign queue_count_next = queue_count + {1'b0, walk_request} - {1'b0, walk_pop};
  assign push_slot = queue_count - {1'b0, walk_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (walk_request && push_slot == 2'd0) begin
        queue[0] <= new_entry;
      end else if (walk_pop) begin
        queue[0] <= queue[1];
      end
      if (walk_request && push_slot == 2'd1) begin
        queue[1] <= new_entry;
      end else if (walk_pop) begin
        queue[1] <= queue[2];
      end
      if (walk_request && push_slot == 2'd2) begin
        queue[2] <= new_entry;
      end
    end
  end

  // sequence numbers and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pasid_issued_seq <= '0;
      pasid_done_seq <= '0;
      pasid_inv_ready <= 1'b0;
      walk_busy <= 1'b0;
    end else begin
      pasid_issued_seq <= pasid_issued_seq + {3'd0, walk_request};
      pasid_done_seq <= pasid_done_seq + {3'd0, walk_pop};
      pasid_inv_ready <= queue_count_next != 2'd3;
      walk_busy <= queue_count_next != 2'd0;
    end
  end

  // walk control
  assign walk_selective = queue[0][37];
  assign walk_by_pasid = queue[0][36];
  assign walk_did = queue[0][35:20];
  assign walk_pasid = queue[0][19:0];
  assign pipe_empty = !req_valid && !s1_valid && !s2_valid && !s3_valid;
  assign walk_start = !walk_active && queue_count != 2'd0 && pipe_empty;
  assign walk_pop = walk_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_step <= '0;
      walk_last <= 1'b0;
    end else begin
      if (walk_start) begin
        walk_active <= 1'b1;
        walk_step <= '0;
        walk_last <= 1'b0;
      end else if (walk_active) begin
        walk_active <= !walk_last;
        walk_step <= walk_step + 9'd1;
        walk_last <= walk_step == (walk_selective ? 9'd510 : 9'd254);
      end
    end
  end

  // A selective walk takes sets in pairs: read both, then write back both. Each set's tags are compared as they
  // leave the macros, and the match of each way is held until the set's write. 256 pairs of four steps make 512
  // cycles.
  assign walk_set = walk_selective ? {walk_step[8:2], walk_step[0]} : walk_step[7:0];
  assign walk_read = walk_active && walk_selective && !walk_step[1];
  assign walk_write = walk_active && (!walk_selective || walk_step[1]);

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      walk_did_match[way] = tag_read_data[way][52:37] == walk_did;
      walk_pasid_match[way] = tag_read_data[way][36:17] == walk_pasid;
      walk_tag_match[way] = tag_read_data[way][0] && walk_did_match[way] && (!walk_by_pasid || walk_pasid_match[way]);
      walk_clear[way] = walk_write && (!walk_selective || walk_match[way]);
    end
  end

  // macro controls
  // The data macros are read one edge after the tags, so that their output is the data capture register and the
  // hit copies mask it directly. A fill writes its set, tag and data from the stage 1 registers.
  assign tag_address = walk_active ? walk_set : request_set;
  assign tag_write_data = walk_active ? 64'd0 : {11'd0, s1_did, s1_key, 1'b1};

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_enable[way] = req_valid || tag_write_way[way] || walk_read || walk_clear[way];
      tag_write[way] = tag_write_way[way] || walk_clear[way];
      data_enable[way] = s1_lookup || data_write_way[way];
    end
  end

  // macros
  iqe_sram_256x64 u_tag0 (
    .clk        (clk),
    .enable     (tag_enable[0]),
    .write      (tag_write[0]),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data[0])
  );

  iqe_sram_256x64 u_tag1 (
    .clk        (clk),
    .enable     (tag_enable[1]),
    .write      (tag_write[1]),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data[1])
  );

  iqe_sram_256x64 u_tag2 (
    .clk        (clk),
    .enable     (tag_enable[2]),
    .write      (tag_write[2]),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data[2])
  );

  iqe_sram_256x64 u_tag3 (
    .clk        (clk),
    .enable     (tag_enable[3]),
    .write      (tag_write[3]),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data[3])
  );

  iqe_sram_256x128 u_data0 (
    .clk        (clk),
    .enable     (data_enable[0]),
    .write      (data_write_way[0]),
    .address    (s1_set),
    .write_data (fill_data),
    .read_data  (data_read_data[0])
  );

  iqe_sram_256x128 u_data1 (
    .clk        (clk),
    .enable     (data_enable[1]),
    .write      (data_write_way[1]),
    .address    (s1_set),
    .write_data (fill_data),
    .read_data  (data_read_data[1])
  );

  iqe_sram_256x128 u_data2 (
    .clk        (clk),
    .enable     (data_enable[2]),
    .write      (data_write_way[2]),
    .address    (s1_set),
    .write_data (fill_data),
    .read_data  (data_read_data[2])
  );

  iqe_sram_256x128 u_data3 (
    .clk        (clk),
    .enable     (data_enable[3]),
    .write      (data_write_way[3]),
    .address    (s1_set),
    .write_data (fill_data),
    .read_data  (data_read_data[3])
  );

  // stage 1: request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_lookup <= 1'b0;
      s1_fill <= 1'b0;
      s1_fill_current <= 1'b0;
      s1_epoch <= '0;
    end else begin
      s1_valid <= req_valid;
      s1_lookup <= req_valid && !req_fill;
      if (req_valid) begin
        s1_fill <= req_fill;
        s1_fill_current <= req_fill && req_epoch == epoch_before;
        s1_epoch <= epoch_before;
      end
    end
  end

  // The port changes its input registers only when it accepts a request, and a fill holds the port until it has
  // written, so these registers follow the input registers on every edge and still hold the fill at its write.
  // Like the answer registers, they carry no reset, since a valid bit or write enable that the reset clears
  // qualifies every use of them.
  always_ff @(posedge clk) begin
    s1_set <= request_set;
    s1_key <= {req_pasid, req_sid};
    s1_did <= req_did;
    fill_data <= req_data;
  end

  // tag compare on the macros' output
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_hit[way] = tag_read_data[way][0] && tag_read_data[way][36:1] == s1_key;
    end
  end

  // stage 2: hits
  // The hit of each way is registered once for every 4 data bits, so that the fanout of the select is spent in the
  // compare cycle, and each copy drives only the few gates of its bits wherever the placer puts them.
  // Only a lookup sets the hit copies, so the answer is 0 unless this cache answers a lookup at the next edge,
  // which lets the port OR the answers of both caches.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_lookup <= 1'b0;
      s2_fill_write <= 1'b0;
      s2_epoch <= '0;
      hit_copy <= '0;
      hit_way <= '0;
      invalid_way <= '0;
      walk_match <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_lookup <= s1_lookup;
      s2_fill_write <= s1_valid && s1_fill && s1_fill_current;
      if (s1_valid) begin
        s2_epoch <= s1_epoch;
      end
      for (int way = 0; way < 4; way++) begin
        hit_copy[way] <= {GROUPS{s1_lookup && tag_hit[way]}};
        hit_way[way] <= s1_valid && tag_hit[way];
        invalid_way[way] <= !tag_read_data[way][0];
        walk_match[way] <= walk_tag_match[way];
      end
    end
  end

  // fill way
  assign first_invalid[0] = invalid_way[0];
  assign first_invalid[1] = invalid_way[1] && !invalid_way[0];
  assign first_invalid[2] = invalid_way[2] && invalid_way[1:0] == 2'b00;
  assign first_invalid[3] = invalid_way[3] && invalid_way[2:0] == 3'b000;
  assign victim_way = 4'b0001 << lfsr[1:0];
  assign fill_way = (hit_way != 4'd0) ? hit_way : ((invalid_way != 4'd0) ? first_invalid : victim_way);

  // way select
  // Ways 0 and 1, and ways 2 and 3, face each other across one pin channel. Each pair selects its hit way into
  // its own answer register, and the two answers are ORed on their way to the port.
  always_comb begin
    pair_select = '0;
    for (int way = 0; way < 4; way++) begin
      for (int group = 0; group < GROUPS; group++) begin
        pair_select[way / 2][group * GROUP_BITS +: GROUP_BITS] |=
          {GROUP_BITS{hit_copy[way][group]}} & data_read_data[way][group * GROUP_BITS +: GROUP_BITS];
      end
    end
  end

  // stage 3: answer and fill way
  // The write way is registered once for the tag macros and once for the data macros, which stand at opposite
  // edges of the block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      tag_write_way <= '0;
      data_write_way <= '0;
      rsp_hit <= 1'b0;
      rsp_epoch <= '0;
    end else begin
      s3_valid <= s2_valid;
      tag_write_way <= {4{s2_fill_write}} & fill_way;
      data_write_way <= {4{s2_fill_write}} & fill_way;
      rsp_hit <= s2_lookup && hit_way != 4'd0;
      if (s2_lookup) begin
        rsp_epoch <= s2_epoch;
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_data <= pair_select;
  end

  assign rsp_data = pair_data[0] | pair_data[1];

  // victim choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 8'h01;
    end else begin
      lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
    end
  end

endmodule
