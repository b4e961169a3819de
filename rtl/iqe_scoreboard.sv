// Device-TLB scoreboard. Device-TLB invalidations and waits pass in order through a two-stage
// allocation pipeline: stage one ORs the ITags that the device holds, and stage two takes the
// lowest entry free now whose ITag (entry mod 32) is not in that vector, writing it a cycle
// later, or hands a wait to the wait slots with the current pending vector. Completions are
// registered at the edge. In the next cycle each entry compares the completer ID while the
// valid and ITag bits are copied for each block of 16 entries, and in the cycle after that
// matching entries clear. An entry past its timeout is reported, then stays reserved with its
// ITag until a late completion or a second period, and until its number has left the issue
// queue.
module iqe_scoreboard #(
  parameter int SB_ENTRIES = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  lite_reset_core_n,
  input  logic                  test_enable,
  input  logic                  quarantine,
  input  logic                  timeout_tick,
  input  logic [6:0]            cfg_ats_timeout,

  // Allocation pipeline from decode
  input  logic                  alloc_valid,
  output logic                  alloc_ready,
  input  logic                  alloc_wait,
  input  logic [14:0]           alloc_index,
  input  logic [15:0]           alloc_devid,
  input  logic [1:0]            alloc_port,
  input  logic [51:0]           alloc_addr,
  input  logic                  alloc_size,
  input  logic [19:0]           alloc_pasid,
  input  logic                  alloc_pasid_en,
  input  logic                  alloc_global,
  input  logic                  alloc_event,
  input  logic                  alloc_status_write,
  input  logic                  alloc_fence,
  input  logic [31:0]           alloc_status_data,
  input  logic [63:2]           alloc_status_addr,
  input  logic                  decode_flush,

  // Timeout report to decode
  output logic                  sb_timeout,
  output logic [15:0]           sb_timeout_devid,
  output logic [1:0]            sb_timeout_port,
  output logic [4:0]            sb_timeout_itag,
  output logic [51:0]           sb_timeout_addr,
  output logic                  sb_abort_head_valid,
  output logic [14:0]           sb_abort_head,

  // ATS completions, east edge
  input  logic [3:0]            rp_cpl_valid,
  input  logic [63:0]           rp_cpl_cid,
  input  logic [127:0]          rp_cpl_itags,
  output logic [15:0]           st_unmatched,

  // ATS issue
  output logic                  issue_push_valid,
  output logic [7:0]            issue_push_entry,
  output logic [1:0]            issue_push_port,
  output logic [15:0]           issue_push_devid,
  output logic [51:0]           issue_push_addr,
  output logic                  issue_push_size,
  output logic [19:0]           issue_push_pasid,
  output logic                  issue_push_pasid_en,
  output logic                  issue_push_global,
  input  logic [3:0]            issue_space,
  input  logic [3:0]            issue_sent_valid,
  input  logic [31:0]           issue_sent_entry,
  input  logic                  issue_skip_valid,
  input  logic [7:0]            issue_skip_entry,
  output logic [SB_ENTRIES-1:0] entry_reserved,
  output logic                  payload_read_valid,
  output logic [7:0]            payload_read_entry,
  input  logic                  payload_read_done,
  input  logic [15:0]           payload_read_devid,
  input  logic [1:0]            payload_read_port,
  input  logic [51:0]           payload_read_addr,

  // Wait slots
  output logic                  wait_load,
  output logic [SB_ENTRIES-1:0] wait_load_pending,
  output logic [14:0]           wait_load_index,
  output logic                  wait_load_event,
  output logic                  wait_load_status_write,
  output logic                  wait_load_fence,
  output logic [31:0]           wait_load_status_data,
  output logic [63:2]           wait_load_status_addr,
  input  logic                  wait_space,
  output logic [SB_ENTRIES-1:0] entry_free,
  output logic                  abort_valid,
  output logic [SB_ENTRIES-1:0] abort_entry,
  input  logic                  abort_done,
  input  logic                  abort_slot_valid,
  input  logic [14:0]           abort_slot_index
);

  localparam int BLOCKS = (SB_ENTRIES + 15) / 16;
  localparam int OCTETS = (SB_ENTRIES + 7) / 8;
  localparam int GROUPS = (SB_ENTRIES + 31) / 32;
  localparam int BODY_BITS = 97;

  // Body fields of an invalidation
  localparam int BODY_SIZE = 52;
  localparam int BODY_PASID = 53;
  localparam int BODY_PASID_EN = 73;
  localparam int BODY_GLOBAL = 74;
  localparam int BODY_PORT = 75;

  // Body fields of a wait
  localparam int BODY_DATA = 62;
  localparam int BODY_FENCE = 94;
  localparam int BODY_STATUS_WRITE = 95;
  localparam int BODY_EVENT = 96;

  typedef enum logic [3:0] {
    TIMEOUT_IDLE,
    TIMEOUT_SELECT,
    TIMEOUT_TAKE,
    TIMEOUT_CHECK,
    TIMEOUT_CONFIRM,
    TIMEOUT_READ,
    TIMEOUT_ABORT,
    TIMEOUT_REPORT,
    TIMEOUT_FLUSH
  } timeout_state_t;

  function automatic logic [7:0] entry_number(input logic [SB_ENTRIES-1:0] onehot);
    logic [7:0] number;
    number = '0;
    for (int i = 0; i < SB_ENTRIES; i++) begin
      if (onehot[i]) begin
        number = number | 8'(i);
      end
    end
    return number;
  endfunction

  function automatic logic [3:0] lowest_index(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int b = 15; b >= 0; b--) begin
      if (bits[b]) begin
        index = 4'(b);
      end
    end
    return index;
  endfunction

  // Entry state
  logic [SB_ENTRIES-1:0] entry_valid;
  logic [SB_ENTRIES-1:0] entry_queued;
  logic [SB_ENTRIES-1:0] entry_lapsed;
  logic [SB_ENTRIES-1:0] entry_on_port [4];

  logic [SB_ENTRIES-1:0] valid_next;
  logic [SB_ENTRIES-1:0] reserved_next;
  logic [SB_ENTRIES-1:0] queued_next;
  logic [SB_ENTRIES-1:0] lapsed_next;
  logic [SB_ENTRIES-1:0] hit;
  logic [SB_ENTRIES-1:0] hit_q;
  logic [SB_ENTRIES-1:0] device_match;
  logic [SB_ENTRIES-1:0] candidate;
  logic [SB_ENTRIES-1:0] candidate_bypass;
  logic [SB_ENTRIES-1:0] grant_plain;
  logic [SB_ENTRIES-1:0] grant_bypass;
  logic                  any_plain;
  logic                  any_bypass;
  logic                  bypass_now;
  logic [SB_ENTRIES-1:0] occupied_q;
  logic [SB_ENTRIES-1:0] alloc_grant;
  logic [SB_ENTRIES-1:0] write_entry;
  logic                  write_any;
  logic [15:0]           write_devid;
  logic [1:0]            write_port;
  logic [15:0]           block_write_devid [BLOCKS];
  logic [1:0]            block_write_port [BLOCKS];
  logic [31:0]           write_itag;
  logic [BODY_BITS-1:0]  write_body;
  logic [SB_ENTRIES-1:0] reload;
  logic [16*BLOCKS-1:0] expired;
  logic [BLOCKS-1:0]     expired_block_q;
  logic [3:0]            expired_low_q [BLOCKS];
  logic [7:0]            expired_number;
  logic [7:0]            take_number_q;
  logic [SB_ENTRIES-1:0] take_q;
  logic                  candidate_any;
  logic                  expired_any;

  // Allocation pipeline
  logic                  skid_valid;
  logic                  skid_wait;
  logic [14:0]           skid_index;
  logic [15:0]           skid_devid;
  logic [BODY_BITS-1:0]  skid_body;
  logic                  s1_valid;
  logic                  s1_wait;
  logic [14:0]           s1_index;
  logic [15:0]           s1_devid;
  logic [BODY_BITS-1:0]  s1_body;
  logic                  s2_valid;
  logic                  s2_wait;
  logic [14:0]           s2_index;
  logic [15:0]           s2_devid;
  logic [BODY_BITS-1:0]  s2_body;
  logic [BODY_BITS-1:0]  alloc_body;
  logic                  s2_fresh;
  logic                  refresh;
  logic [31:0]           in_use_now;
  logic [31:0]           in_use_q;
  logic                  bypass_q;
  logic [31:0]           alloc_itag;
  logic [15:0]           compare_devid;
  logic [15:0]           s1_devid_copy [OCTETS];
  logic [15:0]           s2_devid_copy [OCTETS];
  logic [OCTETS-1:0]     refresh_copy;
  logic [15:0]           octet_devid [OCTETS];
  logic [1:0]            s2_port;
  logic                  s2_inval;
  logic                  accept;
  logic                  attempt;
  logic                  fire;
  logic                  wait_fire;
  logic                  s2_leave;
  logic                  s1_advance;
  logic                  s1_free;
  logic                  drop_waits;
  logic                  frozen;

  // Coarse age
  logic [8:0]            period_q [BLOCKS];
  logic [8:0]            tick_count_q [BLOCKS];
  logic [8:0]            tick_count_plus1_q [BLOCKS];
  logic [8:0]            deadline_base_q [BLOCKS];
  logic [8:0]            deadline_long_q [BLOCKS];
  logic [8:0]            tick_count_next [BLOCKS];

  // Completion input registers, then copies by block of 16 entries
  logic [3:0]            cpl_edge_valid_q;
  logic [63:0]           cpl_edge_cid_q [GROUPS];
  logic [127:0]          cpl_edge_itags_q;
  logic [3:0]            cpl_valid_q [BLOCKS];
  logic [63:0]           cpl_itags_q [BLOCKS];
  logic [3:0]            cpl_seen_q;
  logic [3:0]            cpl_checked_q;
  logic [3:0]            cpl_miss_q;
  logic [16*BLOCKS-1:0]  port_hits [4];
  logic [3:0]            block_port_hit_q [BLOCKS];
  logic [3:0]            port_hit;
  logic [2:0]            miss_count;
  logic [16:0]           unmatched_sum;

  // Completions from the issue unit
  logic [SB_ENTRIES-1:0] sent_hit;
  logic [SB_ENTRIES-1:0] done_hit;

  // Timeout sequence
  timeout_state_t        timeout_state;
  logic [SB_ENTRIES-1:0] take_pulse_q;
  logic                  take_confirmed;
  logic [BLOCKS-1:0]   take_held_q;
  logic [16*BLOCKS-1:0] take_held;
  logic                  report;
  logic                  pipe_wait_any;
  logic [14:0]           pipe_wait_index;
  logic [7:0]            take_entry;

  // Stage inputs
  always_comb begin
    if (alloc_wait) begin
      alloc_body = {alloc_event, alloc_status_write, alloc_fence, alloc_status_data, alloc_status_addr};
    end else begin
      alloc_body = {20'd0, alloc_port, alloc_global, alloc_pasid_en, alloc_pasid, alloc_size, alloc_addr};
    end
  end

  assign frozen = timeout_state != TIMEOUT_IDLE;
  assign alloc_ready = ~skid_valid & ~frozen;
  assign accept = alloc_valid & alloc_ready;

  assign s2_port = s2_body[BODY_PORT +: 2];
  assign s2_inval = s2_valid & ~s2_wait;
  assign attempt = s2_inval & s2_fresh & ~frozen & ~quarantine & issue_space[s2_port];
  assign fire = attempt & candidate_any;
  assign wait_fire = s2_valid & s2_wait & wait_space & ~frozen;
  assign s2_leave = fire | wait_fire;
  assign s1_advance = s1_valid & ~frozen & (~s2_valid | s2_leave);
  assign s1_free = ~s1_valid | s1_advance;

  // Oldest wait in the pipeline
  always_comb begin
    pipe_wait_any = 1'b1;
    pipe_wait_index = s2_index;
    if (s2_valid & s2_wait) begin
      pipe_wait_index = s2_index;
    end else if (s1_valid & s1_wait) begin
      pipe_wait_index = s1_index;
    end else if (skid_valid & skid_wait) begin
      pipe_wait_index = skid_index;
    end else begin
      pipe_wait_any = 1'b0;
    end
  end

  // Pipeline valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      if (s1_advance) begin
        s2_valid <= ~(drop_waits & s1_wait);
      end else if (s2_leave | (drop_waits & s2_wait)) begin
        s2_valid <= 1'b0;
      end

      if (s1_free) begin
        if (skid_valid) begin
          s1_valid <= ~(drop_waits & skid_wait);
        end else begin
          s1_valid <= accept & ~(drop_waits & alloc_wait);
        end
      end else if (drop_waits & s1_wait) begin
        s1_valid <= 1'b0;
      end

      if (s1_free) begin
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= ~(drop_waits & alloc_wait);
      end else if (drop_waits & skid_wait) begin
        skid_valid <= 1'b0;
      end

    end
  end

  // Pipeline contents, each stage on its own clock gate
  logic skid_clk;
  logic s1_clk;
  logic s2_clk;

  iqe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (accept & ~s1_free),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  iqe_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_free & (skid_valid | accept)),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  iqe_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_advance),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_wait <= alloc_wait;
    skid_index <= alloc_index;
    skid_devid <= alloc_devid;
    skid_body <= alloc_body;
  end

  always_ff @(posedge s1_clk) begin
    if (skid_valid) begin
      s1_wait <= skid_wait;
      s1_index <= skid_index;
      s1_devid <= skid_devid;
      s1_body <= skid_body;
      for (int q = 0; q < OCTETS; q++) begin
        s1_devid_copy[q] <= skid_devid;
      end
    end else begin
      s1_wait <= alloc_wait;
      s1_index <= alloc_index;
      s1_devid <= alloc_devid;
      s1_body <= alloc_body;
      for (int q = 0; q < OCTETS; q++) begin
        s1_devid_copy[q] <= alloc_devid;
      end
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_wait <= s1_wait;
    s2_index <= s1_index;
    s2_devid <= s1_devid;
    s2_body <= s1_body;
    for (int q = 0; q < OCTETS; q++) begin
      s2_devid_copy[q] <= s1_devid;
    end
  end

  // Stage one: ITags in use by the device
  // A stage-two request that failed to allocate takes the comparators for one cycle to
  // refresh its vector, since completions may have freed ITags since it was built. Each
  // group of 8 entries compares against its own copy of the device registers.
  assign compare_devid = refresh ? s2_devid : s1_devid;

  for (genvar q = 0; q < OCTETS; q++) begin : g_compare
    assign octet_devid[q] = refresh_copy[q] ? s2_devid_copy[q] : s1_devid_copy[q];
  end

  // The entry being written is not yet valid, so its ITag is added by device.
  always_comb begin
    in_use_now = (write_any & (write_devid == compare_devid)) ? write_itag : '0;
    for (int i = 0; i < SB_ENTRIES; i++) begin
      in_use_now[i % 32] = in_use_now[i % 32] | device_match[i];
    end
  end

  // The vector loads every cycle; stage two uses it only after a load from stage one or a refresh.
  always_ff @(posedge clk) begin
    in_use_q <= in_use_now;
    bypass_q <= s1_devid == s2_devid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_fresh <= 1'b0;
      refresh <= 1'b0;
      refresh_copy <= '0;
    end else begin
      if (s1_advance | refresh) begin
        s2_fresh <= 1'b1;
      end else if (s2_inval & ~fire) begin
        s2_fresh <= 1'b0;
      end
      refresh <= s2_inval & ~fire & ~refresh;
      refresh_copy <= {OCTETS{s2_inval & ~fire & ~refresh}};
    end
  end

  // Stage two: lowest free entry with a free ITag
  // The allocation at the edge that loaded this request is not in in_use_q. When it was for
  // the same device its ITag must be left out too, so a second pick without that ITag runs
  // alongside and is chosen by registered signals at the end.
  assign bypass_now = bypass_q & write_any;

  // The pick reads its own copy of the entries' occupancy, which sits beside it, rather than
  // starting from the entries' registers across the scoreboard.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied_q <= '0;
    end else begin
      occupied_q <= valid_next | reserved_next;
    end
  end

  for (genvar i = 0; i < SB_ENTRIES; i++) begin : g_candidate
    assign candidate[i] = ~occupied_q[i] & ~write_entry[i] & ~in_use_q[i % 32];
    assign candidate_bypass[i] = candidate[i] & ~write_itag[i % 32];
  end

  iqe_first_set #(
    .WIDTH (SB_ENTRIES)
  ) u_alloc_pick (
    .request (candidate),
    .grant   (grant_plain),
    .any     (any_plain)
  );

  iqe_first_set #(
    .WIDTH (SB_ENTRIES)
  ) u_alloc_pick_bypass (
    .request (candidate_bypass),
    .grant   (grant_bypass),
    .any     (any_bypass)
  );

  assign alloc_grant = bypass_now ? grant_bypass : grant_plain;
  assign candidate_any = bypass_now ? any_bypass : any_plain;

  always_comb begin
    alloc_itag = '0;
    for (int i = 0; i < SB_ENTRIES; i++) begin
      alloc_itag[i % 32] = alloc_itag[i % 32] | alloc_grant[i];
    end
  end

  // Entry write
  // The grant is registered and written in the next cycle, so that the pick and the entries'
  // update do not share a cycle across the scoreboard. A grant during an attempt is exactly
  // the allocation, since the grant is empty without a candidate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= '0;
      write_any <= 1'b0;
    end else begin
      write_entry <= alloc_grant & {SB_ENTRIES{attempt}};
      write_any <= fire;
    end
  end

  logic write_clk;

  iqe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // Each block of 16 entries loads the device and port from its own copy.
  always_ff @(posedge write_clk) begin
    write_devid <= s2_devid;
    write_port <= s2_port;
    for (int b = 0; b < BLOCKS; b++) begin
      block_write_devid[b] <= s2_devid;
      block_write_port[b] <= s2_port;
    end
    write_itag <= alloc_itag;
    write_body <= s2_body;
  end

  // Request to the issue unit
  // The request leaves from the entry write, so its number is encoded from the registered
  // grant. The issue unit keeps room for the two allocations that this puts in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_push_valid <= 1'b0;
    end else begin
      issue_push_valid <= write_any;
    end
  end

  logic push_clk;

  iqe_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (write_any),
    .test_enable (test_enable),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    issue_push_entry <= entry_number(write_entry);
    issue_push_port <= write_port;
    issue_push_devid <= write_devid;
    issue_push_addr <= write_body[51:0];
    issue_push_size <= write_body[BODY_SIZE];
    issue_push_pasid <= write_body[BODY_PASID +: 20];
    issue_push_pasid_en <= write_body[BODY_PASID_EN];
    issue_push_global <= write_body[BODY_GLOBAL];
  end

  // Wait to its slot
  assign wait_load = wait_fire;
  assign wait_load_pending = entry_valid | write_entry;
  assign wait_load_index = s2_index;
  assign wait_load_event = s2_body[BODY_EVENT];
  assign wait_load_status_write = s2_body[BODY_STATUS_WRITE];
  assign wait_load_fence = s2_body[BODY_FENCE];
  assign wait_load_status_data = s2_body[BODY_DATA +: 32];
  assign wait_load_status_addr = s2_body[61:0];

  // Coarse age
  // Entries keep the tick count at which they expire, so an entry lapses on the (period + 1)th
  // tick after its load, counting a tick in the cycle of the load. The age starts again when
  // the port accepts the request. A reserved entry whose request the port accepts only after
  // the timeout waits two periods from that acceptance, because the device may answer that
  // late. Nine bits hold two periods of the longest timeout. Each block of 16 entries
  // keeps its own tick count, period and deadlines, so the ages are formed beside the
  // entries that load them.
  for (genvar b = 0; b < BLOCKS; b++) begin : g_age
    assign tick_count_next[b] = tick_count_q[b] + 9'(timeout_tick);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        period_q[b] <= 9'd2;
        tick_count_q[b] <= '0;
        tick_count_plus1_q[b] <= 9'd1;
        deadline_base_q[b] <= 9'd2;
        deadline_long_q[b] <= 9'd4;
      end else begin
        period_q[b] <= 9'(cfg_ats_timeout == 7'd0 ? 7'd1 : cfg_ats_timeout) + 9'd1;
        tick_count_q[b] <= tick_count_next[b];
        tick_count_plus1_q[b] <= tick_count_q[b] + 9'd1 + 9'(timeout_tick);
        deadline_base_q[b] <= tick_count_q[b] + period_q[b] + 9'(timeout_tick);
        deadline_long_q[b] <= tick_count_q[b] + {period_q[b][7:0], 1'b0} + 9'(timeout_tick);
      end
    end
  end

  // Completion input registers
  // The port registers stay at the east edge, and the block copies a cycle later sit with
  // their entries, so that neither the input budget nor the match carries the wire across.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_edge_valid_q <= '0;
      for (int b = 0; b < BLOCKS; b++) begin
        cpl_valid_q[b] <= '0;
      end
    end else begin
      cpl_edge_valid_q <= rp_cpl_valid & {4{~quarantine}};
      for (int b = 0; b < BLOCKS; b++) begin
        cpl_valid_q[b] <= cpl_edge_valid_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    // The completer IDs go to every entry in the next cycle, so the port register has a
    // copy for each group of 32 entries.
    for (int g = 0; g < GROUPS; g++) begin
      cpl_edge_cid_q[g] <= rp_cpl_cid;
    end
    cpl_edge_itags_q <= rp_cpl_itags;
    for (int b = 0; b < BLOCKS; b++) begin
      for (int p = 0; p < 4; p++) begin
        cpl_itags_q[b][p*16 +: 16] <= cpl_edge_itags_q[p*32 + (b % 2) * 16 +: 16];
      end
    end
  end

  // Issue unit's sent and skipped entries
  always_comb begin
    for (int i = 0; i < SB_ENTRIES; i++) begin
      sent_hit[i] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        sent_hit[i] = sent_hit[i] | (issue_sent_valid[p] & (issue_sent_entry[p*8 +: 8] == 8'(i)));
      end
      done_hit[i] = sent_hit[i] | (issue_skip_valid & (issue_skip_entry == 8'(i)));
    end
  end

  // Entries
  // The take reaches each entry as its own register, set for the take cycle alone, rather
  // than as the state decoded and sent to every entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_pulse_q <= '0;
    end else begin
      for (int i = 0; i < SB_ENTRIES; i++) begin
        take_pulse_q[i] <= (timeout_state == TIMEOUT_SELECT) & (take_number_q == 8'(i));
      end
    end
  end

  for (genvar i = 0; i < SB_ENTRIES; i++) begin : g_entry
    localparam int BLOCK = i / 16;
    localparam int ITAG = i % 32;

    logic [15:0] devid;
    logic [1:0]  port;
    logic [8:0]  deadline;
    logic        long_reload;
    logic        fields_clk;
    logic        deadline_clk;
    logic        cid_match_q;
    logic        cpl_valid;
    logic        itag_set;
    logic        take;
    logic        restart;
    logic        release_entry;
    logic        lapse;
    logic        due_q;

    // Device, port and deadline, each loaded rarely behind its own clock gate
    iqe_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (write_entry[i]),
      .test_enable (test_enable),
      .gated_clk   (fields_clk)
    );

    iqe_clock_gate u_deadline_gate (
      .clk         (clk),
      .enable      (reload[i]),
      .test_enable (test_enable),
      .gated_clk   (deadline_clk)
    );

    always_ff @(posedge fields_clk) begin
      devid <= block_write_devid[BLOCK];
      port <= block_write_port[BLOCK];
    end

    always_ff @(posedge deadline_clk) begin
      deadline <= long_reload ? deadline_long_q[BLOCK] : deadline_base_q[BLOCK];
    end

    for (genvar p = 0; p < 4; p++) begin : g_port
      assign entry_on_port[p][i] = port == 2'(p);
    end

    assign device_match[i] = (entry_valid[i] | entry_reserved[i]) & (devid == octet_devid[i / 8]);

    // Match: only entries whose request has left the issue unit can complete
    // The completer ID is compared in the cycle of the block copy and the result registered
    // beside the entry. The device can change only at an allocation, which is not sent
    // before this register has followed it.
    always_ff @(posedge clk) begin
      cid_match_q <= cpl_edge_cid_q[i / 32][port*16 +: 16] == devid;
    end

    assign cpl_valid = cpl_valid_q[BLOCK][port];
    assign itag_set = cpl_itags_q[BLOCK][port*16 + ITAG % 16];
    assign hit[i] = cpl_valid & itag_set & cid_match_q
                  & (entry_valid[i] | entry_reserved[i]) & ~entry_queued[i];

    // A late completion in the cycle of a release puts the release off by one cycle. The free
    // pulse is the registered match of an entry that is not reserved, so a reserved entry must
    // still be reserved in the cycle after its own match.
    // Only the entry that expired is taken: one that completed since the pick and was
    // allocated again is valid but not lapsed.
    assign take = take_pulse_q[i] & entry_valid[i] & entry_lapsed[i];
    assign restart = (entry_valid[i] | entry_reserved[i]) & sent_hit[i];
    assign long_reload = (entry_reserved[i] | take) & sent_hit[i];
    assign release_entry = entry_reserved[i] & ~entry_queued[i] & entry_lapsed[i] & ~hit[i];
    assign reload[i] = write_entry[i] | take | restart;
    // The deadline is compared a cycle ahead of the tick, and a reload clears the result, so
    // the tick never sees a deadline that is being replaced.
    always_ff @(posedge clk) begin
      due_q <= ~reload[i] & (deadline == tick_count_plus1_q[BLOCK]);
    end

    assign lapse = timeout_tick & due_q & (entry_valid[i] | entry_reserved[i]);

    assign valid_next[i] = (entry_valid[i] & ~hit[i] & ~take) | write_entry[i];
    assign reserved_next[i] = (entry_reserved[i] & ~release_entry) | (take & entry_valid[i] & ~hit[i]);
    assign queued_next[i] = (entry_queued[i] & ~done_hit[i]) | write_entry[i];
    assign lapsed_next[i] = ~reload[i] & (entry_lapsed[i] | lapse | (hit[i] & entry_reserved[i]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_reserved <= '0;
      entry_queued <= '0;
      entry_lapsed <= '0;
      hit_q <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_reserved <= reserved_next;
      entry_queued <= queued_next;
      entry_lapsed <= lapsed_next;
      hit_q <= hit;
    end
  end

  // Free pulses and unmatched completions
  assign entry_free = hit_q & ~entry_reserved;

  // Matches are gathered by port in blocks of 16 entries over one cycle, then counted.
  for (genvar p = 0; p < 4; p++) begin : g_port_hits
    assign port_hits[p] = (16*BLOCKS)'(hit_q & entry_on_port[p]);
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BLOCKS; b++) begin
      for (int p = 0; p < 4; p++) begin
        block_port_hit_q[b][p] <= |port_hits[p][b*16 +: 16];
      end
    end
  end

  always_comb begin
    port_hit = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      port_hit = port_hit | block_port_hit_q[b];
    end
  end

  assign miss_count = {2'b00, cpl_miss_q[0]} + {2'b00, cpl_miss_q[1]} + {2'b00, cpl_miss_q[2]} + {2'b00, cpl_miss_q[3]};
  assign unmatched_sum = {1'b0, st_unmatched} + 17'(miss_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_seen_q <= '0;
      cpl_checked_q <= '0;
      cpl_miss_q <= '0;
    end else begin
      cpl_seen_q <= cpl_valid_q[0];
      cpl_checked_q <= cpl_seen_q;
      cpl_miss_q <= cpl_checked_q & ~port_hit;
    end
  end

  // The register-domain reset clears the count and keeps the entries.
  always_ff @(posedge clk) begin
    if (!rst_n || !lite_reset_core_n) begin
      st_unmatched <= '0;
    end else begin
      st_unmatched <= unmatched_sum[16] ? 16'hFFFF : unmatched_sum[15:0];
    end
  end

  // Timeouts, one at a time
  // The pick takes two cycles: each block of 16 entries registers whether it holds an
  // expired entry and the lowest one, and the first such block is chosen in the next cycle.
  // An entry that completes meanwhile is no longer valid when it is taken, so the take
  // leaves it alone.
  assign expired = (16*BLOCKS)'(entry_valid & entry_lapsed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expired_block_q <= '0;
    end else begin
      for (int q = 0; q < BLOCKS; q++) begin
        expired_block_q[q] <= |expired[q*16 +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < BLOCKS; q++) begin
      expired_low_q[q] <= lowest_index(expired[q*16 +: 16]);
    end
  end

  always_comb begin
    expired_number = '0;
    for (int q = BLOCKS - 1; q >= 0; q--) begin
      if (expired_block_q[q]) begin
        expired_number = 8'(q * 16) | {4'd0, expired_low_q[q]};
      end
    end
  end

  assign expired_any = |expired_block_q;

  // Whether the taken entry became reserved is gathered in blocks of 16 over one cycle.
  assign take_held = (16*BLOCKS)'(take_q & entry_reserved);

  always_ff @(posedge clk) begin
    for (int q = 0; q < BLOCKS; q++) begin
      take_held_q[q] <= |take_held[q*16 +: 16];
    end
  end

  assign take_confirmed = |take_held_q;
  assign take_entry = take_number_q;
  assign report = (timeout_state == TIMEOUT_ABORT) & abort_done;
  assign drop_waits = report | decode_flush;
  assign abort_entry = take_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_state <= TIMEOUT_IDLE;
      abort_valid <= 1'b0;
      payload_read_valid <= 1'b0;
      sb_timeout <= 1'b0;
      sb_abort_head_valid <= 1'b0;
    end else begin
      abort_valid <= 1'b0;
      payload_read_valid <= 1'b0;
      sb_timeout <= 1'b0;
      case (timeout_state)
        TIMEOUT_IDLE: begin
          if (expired_any) begin
            timeout_state <= TIMEOUT_SELECT;
          end
        end
        TIMEOUT_SELECT: begin
          timeout_state <= TIMEOUT_TAKE;
        end
        TIMEOUT_TAKE: begin
          timeout_state <= TIMEOUT_CHECK;
        end
        TIMEOUT_CHECK: begin
          timeout_state <= TIMEOUT_CONFIRM;
        end
        TIMEOUT_CONFIRM: begin
          // A completion in the take cycle wins, and the entry is not reported
          if (take_confirmed) begin
            payload_read_valid <= 1'b1;
            timeout_state <= TIMEOUT_READ;
          end else begin
            timeout_state <= TIMEOUT_IDLE;
          end
        end
        TIMEOUT_READ: begin
          if (payload_read_done) begin
            abort_valid <= 1'b1;
            timeout_state <= TIMEOUT_ABORT;
          end
        end
        TIMEOUT_ABORT: begin
          // The abort is asked for last, so the report follows its answer by one cycle and
          // carries the oldest aborted slot.
          if (report) begin
            sb_timeout <= 1'b1;
            sb_abort_head_valid <= abort_slot_valid | pipe_wait_any;
            timeout_state <= TIMEOUT_REPORT;
          end
        end
        TIMEOUT_REPORT: begin
          timeout_state <= TIMEOUT_FLUSH;
        end
        default: begin
          timeout_state <= TIMEOUT_IDLE;
        end
      endcase
    end
  end

  logic take_clk;

  iqe_clock_gate u_take_gate (
    .clk         (clk),
    .enable      ((timeout_state == TIMEOUT_IDLE) & expired_any),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_number_q <= expired_number;
  end

  // The number is decoded for the entries in the select cycle.
  logic select_clk;

  iqe_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (timeout_state == TIMEOUT_SELECT),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int i = 0; i < SB_ENTRIES; i++) begin
      take_q[i] <= take_number_q == 8'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (timeout_state == TIMEOUT_CHECK) begin
      payload_read_entry <= take_entry;
      sb_timeout_itag <= take_entry[4:0];
    end
    if (report) begin
      sb_abort_head <= abort_slot_valid ? abort_slot_index : pipe_wait_index;
    end
    if ((timeout_state == TIMEOUT_READ) & payload_read_done) begin
      sb_timeout_devid <= payload_read_devid;
      sb_timeout_port <= payload_read_port;
      sb_timeout_addr <= payload_read_addr;
    end
  end

endmodule
