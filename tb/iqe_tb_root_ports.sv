// Four root ports: ATS requests and completions, page requests and page group responses
module iqe_tb_root_ports
  import iqe_tb_pkg::*;
(
  input  logic          clk,

  input  logic [3:0]    ats_valid,
  output logic [3:0]    ats_ready,
  input  logic [63:0]   ats_devid,
  input  logic [19:0]   ats_itag,
  input  logic [207:0]  ats_addr,
  input  logic [3:0]    ats_size,
  input  logic [79:0]   ats_pasid,
  input  logic [3:0]    ats_pasid_en,
  input  logic [3:0]    ats_global,
  output logic [3:0]    cpl_valid,
  output logic [63:0]   cpl_cid,
  output logic [127:0]  cpl_itags,
  output logic [3:0]    prq_valid,
  input  logic [3:0]    prq_ready,
  output logic [63:0]   prq_devid,
  output logic [79:0]   prq_pasid,
  output logic [3:0]    prq_pasid_en,
  output logic [3:0]    prq_read,
  output logic [3:0]    prq_write,
  output logic [3:0]    prq_exec,
  output logic [3:0]    prq_priv,
  output logic [3:0]    prq_last,
  output logic [35:0]   prq_group,
  output logic [207:0]  prq_addr,
  input  logic [3:0]    prs_valid,
  output logic [3:0]    prs_ready,
  input  logic [63:0]   prs_devid,
  input  logic [79:0]   prs_pasid,
  input  logic [3:0]    prs_pasid_en,
  input  logic [35:0]   prs_group,
  input  logic [15:0]   prs_code
);

  // Outputs for the next cycle
  logic [3:0]    ats_ready_next;
  logic [3:0]    cpl_valid_next;
  logic [63:0]   cpl_cid_next;
  logic [127:0]  cpl_itags_next;
  logic [3:0]    prq_valid_next;
  logic [3:0]    prs_ready_next;
  page_request_t prq_shown[4];

  // Port state
  bit            ats_presenting[4];
  int            ats_seq[4];
  logic [127:0]  ats_held[4];
  bit            prs_presenting[4];
  logic [127:0]  prs_held[4];
  int            outstanding[4][$];
  int            by_device[logic [15:0]][$];
  int            separate_left[$];
  longint        command_start;
  bit            command_active;
  int            last_joint;
  bit            last_core_reset;

  initial begin
    ats_ready = '0;
    cpl_valid = '0;
    cpl_cid = '0;
    cpl_itags = '0;
    prq_valid = '0;
    prq_devid = '0;
    prq_pasid = '0;
    prq_pasid_en = '0;
    prq_read = '0;
    prq_write = '0;
    prq_exec = '0;
    prq_priv = '0;
    prq_last = '0;
    prq_group = '0;
    prq_addr = '0;
    prs_ready = '0;
    ats_ready_next = '0;
    cpl_valid_next = '0;
    cpl_cid_next = '0;
    cpl_itags_next = '0;
    prq_valid_next = '0;
    prs_ready_next = '0;
    command_active = 0;
    last_joint = 0;
    last_core_reset = 0;
    for (int p = 0; p < 4; p++) begin
      ats_presenting[p] = 0;
      prs_presenting[p] = 0;
    end
  end

  function automatic logic [127:0] ats_fields(int p);
    return {ats_devid[p*16 +: 16], ats_itag[p*5 +: 5], ats_addr[p*52 +: 52], ats_size[p], ats_pasid[p*20 +: 20],
            ats_pasid_en[p], ats_global[p]};
  endfunction

  function automatic logic [127:0] prs_fields(int p);
    return {prs_devid[p*16 +: 16], prs_pasid[p*20 +: 20], prs_pasid_en[p], prs_group[p*9 +: 9], prs_code[p*4 +: 4]};
  endfunction

  // A request holds its device's ITag while it cannot have been freed
  function automatic bit holds_itag(int seq, longint now);
    request_t r;
    longint period;
    r = requests[seq];
    period = longint'(ats_timeout) * 4096;
    if (r.stale)
      return 0;
    if (r.completed && r.cpl_cycle <= now - CPL_TO_REUSE)
      return 0;
    if (r.excluded && !r.completed) begin
      if (r.presented && !r.accepted)
        return 1;
      if (r.accepted)
        return now < r.accept_cycle + period || now < r.push_cycle + 2 * period;
      return now < r.push_cycle + 2 * period;
    end
    return r.presented || r.ghost || r.excluded;
  endfunction

  function automatic bit ats_matches(int seq, int p);
    request_t r;
    r = requests[seq];
    if (ats_devid[p*16 +: 16] != r.devid || ats_addr[p*52 +: 52] != r.addr || ats_size[p] != r.size
        || ats_pasid_en[p] != r.pasid_en || ats_global[p] != r.global_bit)
      return 0;
    if (r.pasid_en && ats_pasid[p*20 +: 20] != r.pasid)
      return 0;
    return 1;
  endfunction

  function automatic int match_ats(int p);
    int seq;
    while (ats_queue[p].size() > 0) begin
      seq = ats_queue[p][0];
      if (ats_matches(seq, p))
        break;
      if (!may_skip(requests[seq].may_drop, ats_truncated[p])) begin
        fail($sformatf("ATS request on port %0d: device %04x address %h size %0d PASID %0d/%h global %0d; expected request %0d: device %04x address %h size %0d PASID %0d/%h global %0d",
                       p, ats_devid[p*16 +: 16], ats_addr[p*52 +: 52], ats_size[p], ats_pasid_en[p],
                       ats_pasid[p*20 +: 20], ats_global[p], seq, requests[seq].devid, requests[seq].addr,
                       requests[seq].size, requests[seq].pasid_en, requests[seq].pasid, requests[seq].global_bit));
        return -1;
      end
      void'(ats_queue[p].pop_front());
    end
    if (ats_queue[p].size() == 0) begin
      fail($sformatf("ATS request on port %0d for device %04x address %h that no descriptor asked for",
                     p, ats_devid[p*16 +: 16], ats_addr[p*52 +: 52]));
      return -1;
    end
    seq = ats_queue[p].pop_front();
    if (requests[seq].may_drop && ats_truncated[p])
      fail($sformatf("ATS request %0d on port %0d after an earlier one was lost", seq, p));
    if (!requests[seq].may_drop)
      ats_truncated[p] = 0;
    return seq;
  endfunction

  // Checks when a request first appears on its port
  function automatic void first_presentation(int p, int seq);
    logic [4:0] itag;
    logic [15:0] devid;
    itag = ats_itag[p*5 +: 5];
    devid = ats_devid[p*16 +: 16];
    trace_note($sformatf("ATS %0d port %0d device %04x ITag %0d", seq, p, devid, itag));
    if (cycle < quarantine_end)
      fail($sformatf("ATS request on port %0d during the quarantine, %0d cycles before its end", p,
                     quarantine_end - cycle));
    if (!requests[seq].itag_any && itag != requests[seq].itag)
      fail($sformatf("ATS request %0d for device %04x carries ITag %0d, the allocation rule gives %0d",
                     seq, devid, itag, requests[seq].itag));
    if (requests[seq].fence && !(devtlb_complete_by(requests[seq].fence_devtlb, cycle - CPL_TO_STATUS)
                                 && iotlb_acked_by(requests[seq].fence_iotlb, cycle - CPL_TO_STATUS)))
      fail($sformatf("ATS request %0d sent before the fenced wait ahead of it retired (%s)", seq,
                     devtlb_first_open(requests[seq].fence_devtlb)));
    if (by_device.exists(devid)) begin
      int others[$];
      others = by_device[devid];
      foreach (others[i])
        if (others[i] != seq && requests[others[i]].itag == itag && holds_itag(others[i], cycle))
          fail($sformatf("ATS request %0d gives device %04x ITag %0d, which request %0d still holds", seq, devid,
                         itag, others[i]));
    end
    requests[seq].itag = itag;
    requests[seq].presented = 1;
    requests[seq].present_cycle = cycle;
    by_device[devid].push_back(seq);
    if (by_device[devid].size() > 40) begin
      int oldest;
      oldest = by_device[devid][0];
      if (!holds_itag(oldest, cycle) && requests[oldest].completed)
        void'(by_device[devid].pop_front());
    end
  endfunction

  function automatic bit prs_matches(prs_t e, int p);
    if (prs_devid[p*16 +: 16] != e.devid || prs_code[p*4 +: 4] != e.code || prs_pasid_en[p] != e.pasid_en
        || prs_group[p*9 +: 9] != e.group)
      return 0;
    if (e.pasid_en && prs_pasid[p*20 +: 20] != e.pasid)
      return 0;
    return 1;
  endfunction

  function automatic void check_prs(int p);
    prs_t e;
    if (prs_auto_queue[p].size() > 0 && prs_matches(prs_auto_queue[p][0], p)) begin
      void'(prs_auto_queue[p].pop_front());
      return;
    end
    while (prs_queue[p].size() > 0 && !prs_matches(prs_queue[p][0], p)) begin
      e = prs_queue[p][0];
      if (!may_skip(e.may_drop, prs_truncated[p])) begin
        fail($sformatf("page group response on port %0d: device %04x group %0d code %0d PASID %0d/%h; expected device %04x group %0d code %0d PASID %0d/%h",
                       p, prs_devid[p*16 +: 16], prs_group[p*9 +: 9], prs_code[p*4 +: 4], prs_pasid_en[p],
                       prs_pasid[p*20 +: 20], e.devid, e.group, e.code, e.pasid_en, e.pasid));
        return;
      end
      void'(prs_queue[p].pop_front());
    end
    if (prs_queue[p].size() == 0) begin
      fail($sformatf("page group response on port %0d for device %04x group %0d that was not asked for", p,
                     prs_devid[p*16 +: 16], prs_group[p*9 +: 9]));
      return;
    end
    e = prs_queue[p].pop_front();
    if (e.may_drop && prs_truncated[p])
      fail($sformatf("page group response on port %0d after an earlier one was lost", p));
    if (e.fence && !(devtlb_complete_by(e.fence_devtlb, cycle - CPL_TO_STATUS)
                     && iotlb_acked_by(e.fence_iotlb, cycle - CPL_TO_STATUS)))
      fail($sformatf("page group response on port %0d sent before the fenced wait ahead of it retired", p));
  endfunction

  // Completion of a set of requests of one device on one port, sampled by the engine next cycle
  function automatic void send(int p, logic [15:0] cid, logic [31:0] itags);
    trace_note($sformatf("completion port %0d device %04x ITags %h", p, cid, itags));
    if (cpl_valid_next[p])
      fail($sformatf("bench: two completions on port %0d in one cycle", p));
    cpl_valid_next[p] = 1;
    cpl_cid_next[p*16 +: 16] = cid;
    cpl_itags_next[p*32 +: 32] = itags;
  endfunction

  function automatic void mark_completed(int seq, int p, logic [15:0] cid, logic [31:0] itags);
    if (requests[seq].completed)
      return;
    requests[seq].completed = 1;
    requests[seq].cpl_cycle = cycle + 1;
    requests[seq].cpl_port = p;
    requests[seq].cpl_cid = cid;
    requests[seq].cpl_itags = itags;
    for (int i = 0; i < outstanding[p].size(); i++)
      if (outstanding[p][i] == seq) begin
        outstanding[p].delete(i);
        break;
      end
  endfunction

  function automatic bit all_accepted(input int seqs[$]);
    foreach (seqs[i])
      if (!requests.exists(seqs[i]) || !requests[seqs[i]].accepted)
        return 0;
    return 1;
  endfunction

  // One command of the script at a time, in order
  function automatic void run_command();
    completion_cmd_t command;
    int p;
    logic [31:0] itags;
    if (completion_cmds.size() == 0)
      return;
    command = completion_cmds[0];
    if (!command_active) begin
      command_active = 1;
      command_start = cycle;
    end
    if (command.raw || command.from_slot) begin
      int repeats;
      repeats = command.repeats;
      if (command.from_slot)
        command = saved_completions[command.save_slot];
      send(command.port, command.cid, command.itags);
      if (repeats > 1) begin
        completion_cmds[0].repeats = repeats - 1;
        return;
      end
      void'(completion_cmds.pop_front());
      completion_cmds_done++;
      command_active = 0;
      return;
    end
    if (!all_accepted(command.seqs)) begin
      if (cycle > command_start + 60000) begin
        fail($sformatf("bench: completion waits for requests that never reached the port (%0d first)",
                       command.seqs[0]));
        void'(completion_cmds.pop_front());
        completion_cmds_done++;
        command_active = 0;
      end
      return;
    end
    p = requests[command.seqs[0]].port;
    itags = '0;
    foreach (command.seqs[i]) begin
      if (requests[command.seqs[i]].port != p || requests[command.seqs[i]].devid != requests[command.seqs[0]].devid)
        fail("bench: one completion for requests of different devices");
      itags[requests[command.seqs[i]].itag] = 1'b1;
    end
    if (command.save_slot >= 0) begin
      saved_completions[command.save_slot].raw = 1;
      saved_completions[command.save_slot].port = p;
      saved_completions[command.save_slot].cid = requests[command.seqs[0]].devid;
      saved_completions[command.save_slot].itags = itags;
      void'(completion_cmds.pop_front());
      completion_cmds_done++;
      command_active = 0;
      return;
    end
    if (command.separate) begin
      int seq;
      seq = command.seqs.pop_front();
      send(p, requests[seq].devid, 32'b1 << requests[seq].itag);
      mark_completed(seq, p, requests[seq].devid, 32'b1 << requests[seq].itag);
      completion_cmds[0].seqs = command.seqs;
      if (command.seqs.size() > 0)
        return;
    end else begin
      send(p, requests[command.seqs[0]].devid, itags);
      foreach (command.seqs[i])
        mark_completed(command.seqs[i], p, requests[command.seqs[0]].devid, itags);
    end
    void'(completion_cmds.pop_front());
    completion_cmds_done++;
    command_active = 0;
  endfunction

  // The root port answers each accepted request once its delay has passed
  function automatic void auto_complete(int p);
    int best;
    logic [31:0] itags;
    logic [15:0] devid;
    int chosen[$];
    if (cpl_valid_next[p])
      return;
    best = -1;
    for (int i = 0; i < outstanding[p].size(); i++) begin
      int seq;
      seq = outstanding[p][i];
      if (requests[seq].due > 0 && requests[seq].due <= cycle && (best < 0 || requests[seq].due < requests[best].due))
        best = seq;
    end
    if (best < 0)
      return;
    devid = requests[best].devid;
    itags = 32'b1 << requests[best].itag;
    chosen.push_back(best);
    if (chance(rp_coalesce[p]))
      for (int i = 0; i < outstanding[p].size(); i++) begin
        int seq;
        seq = outstanding[p][i];
        if (seq != best && requests[seq].devid == devid && requests[seq].due > 0 && requests[seq].due <= cycle + 64
            && !itags[requests[seq].itag]) begin
          itags[requests[seq].itag] = 1'b1;
          chosen.push_back(seq);
        end
      end
    send(p, devid, itags);
    foreach (chosen[i])
      mark_completed(chosen[i], p, devid, itags);
  endfunction

  always @(posedge clk) begin
    bit joint_now;
    bit busy;
    joint_now = joint_reset_count != last_joint;
    last_joint = joint_reset_count;
    cpl_valid_next = '0;
    busy = 0;

    if (joint_now)
      for (int p = 0; p < 4; p++)
        outstanding[p].delete();

    for (int p = 0; p < 4; p++) begin
      // Reset windows
      if (core_quiet_window()) begin
        ats_presenting[p] = 0;
        prs_presenting[p] = 0;
        if (ats_valid[p] !== 1'b0 || prs_valid[p] !== 1'b0)
          fail($sformatf("root port %0d valid high during a core reset", p));
        if (prq_ready[p] !== 1'b0)
          fail($sformatf("rp_prq_ready[%0d] high during a core reset", p));
      end
      if (armed && $isunknown({ats_valid[p], prs_valid[p], prq_ready[p]}))
        fail($sformatf("root port %0d control output unknown", p));

      // ATS requests
      if (armed && !core_quiet_window()) begin
        if (ats_presenting[p] && !ats_valid[p]) begin
          if (!core_in_reset)
            fail($sformatf("ATS request %0d on port %0d withdrawn before its handshake", ats_seq[p], p));
          ats_presenting[p] = 0;
        end
        if (ats_valid[p]) begin
          if (!ats_presenting[p]) begin
            ats_seq[p] = match_ats(p);
            if (ats_seq[p] >= 0)
              first_presentation(p, ats_seq[p]);
            ats_held[p] = ats_fields(p);
            ats_presenting[p] = 1;
          end else if (ats_fields(p) != ats_held[p])
            fail($sformatf("ATS request on port %0d changed before its handshake", p));
          if (ats_ready[p]) begin
            int seq;
            seq = ats_seq[p];
            ats_presenting[p] = 0;
            counters[CNT_ATS]++;
            ats_times.push_back(cycle);
            if (seq >= 0) begin
              requests[seq].accepted = 1;
              requests[seq].accept_cycle = cycle;
              if (!requests[seq].completed) begin
                outstanding[p].push_back(seq);
                if (requests[seq].auto_answer && !silent_device.exists(requests[seq].devid))
                  requests[seq].due = cycle + between(rp_delay_min[p], rp_delay_max[p]) - 1;
              end
            end
          end
        end
      end

      // Page requests
      if (prq_valid[p] && prq_ready[p] && prq_inject[p].size() > 0)
        void'(prq_inject[p].pop_front());

      // Page group responses
      if (armed && !core_quiet_window()) begin
        if (prs_presenting[p] && !prs_valid[p]) begin
          if (!core_in_reset)
            fail($sformatf("page group response on port %0d withdrawn before its handshake", p));
          prs_presenting[p] = 0;
        end
        if (prs_valid[p]) begin
          if (!prs_presenting[p]) begin
            check_prs(p);
            prs_held[p] = prs_fields(p);
            prs_presenting[p] = 1;
          end else if (prs_fields(p) != prs_held[p])
            fail($sformatf("page group response on port %0d changed before its handshake", p));
          if (prs_ready[p]) begin
            prs_presenting[p] = 0;
            counters[CNT_PRS]++;
          end
        end
      end
    end

    // Completions: script commands first, then automatic answers
    run_command();
    for (int p = 0; p < 4; p++) begin
      auto_complete(p);
      for (int i = 0; i < outstanding[p].size(); i++)
        if (requests[outstanding[p][i]].due > 0)
          busy = 1;
      // A port held stalled by the script keeps its request, and is not waited for
      if ((ats_valid[p] === 1'b1 && rp_ready_probability[p] > 0) || prs_valid[p] === 1'b1 || prq_inject[p].size() > 0)
        busy = 1;
    end
    if (completion_cmds.size() > 0)
      busy = 1;
    rp_busy = busy;

    // Next outputs
    for (int p = 0; p < 4; p++) begin
      ats_ready_next[p] = chance(rp_ready_probability[p]);
      prs_ready_next[p] = chance(prs_ready_probability[p]);
      prq_valid_next[p] = prq_inject[p].size() > 0;
      if (prq_inject[p].size() > 0)
        prq_shown[p] = prq_inject[p][0];
      else
        prq_shown[p] = '{devid: 16'(rnd()), pasid: 20'(rnd()), pasid_en: 1'(rnd()), read: 1'(rnd()),
                         write: 1'(rnd()), execute: 1'(rnd()), priv: 1'(rnd()), last: 1'(rnd()),
                         group: 9'(rnd()), addr: {20'(rnd()), rnd()}};
      if (!cpl_valid_next[p]) begin
        cpl_cid_next[p*16 +: 16] = 16'(rnd());
        cpl_itags_next[p*32 +: 32] = rnd();
      end
    end
  end

  always @(negedge clk) begin
    ats_ready <= ats_ready_next;
    prs_ready <= prs_ready_next;
    cpl_valid <= cpl_valid_next;
    cpl_cid <= cpl_cid_next;
    cpl_itags <= cpl_itags_next;
    prq_valid <= prq_valid_next;
    for (int p = 0; p < 4; p++) begin
      prq_devid[p*16 +: 16] <= prq_shown[p].devid;
      prq_pasid[p*20 +: 20] <= prq_shown[p].pasid;
      prq_pasid_en[p] <= prq_shown[p].pasid_en;
      prq_read[p] <= prq_shown[p].read;
      prq_write[p] <= prq_shown[p].write;
      prq_exec[p] <= prq_shown[p].execute;
      prq_priv[p] <= prq_shown[p].priv;
      prq_last[p] <= prq_shown[p].last;
      prq_group[p*9 +: 9] <= prq_shown[p].group;
      prq_addr[p*52 +: 52] <= prq_shown[p].addr;
    end
  end

endmodule
