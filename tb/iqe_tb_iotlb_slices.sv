// Eight IOTLB slices: invalidations with in-order acknowledgments, and fault reports
module iqe_tb_iotlb_slices
  import iqe_tb_pkg::*;
(
  input  logic          clk,

  input  logic [7:0]    inv_valid,
  output logic [7:0]    inv_ready,
  output logic [7:0]    inv_ack,
  input  logic [1:0]    inv_gran,
  input  logic [15:0]   inv_did,
  input  logic          inv_pasid_en,
  input  logic [19:0]   inv_pasid,
  input  logic [5:0]    inv_am,
  input  logic          inv_ih,
  input  logic [51:0]   inv_addr,
  output logic [7:0]    flt_valid,
  input  logic [7:0]    flt_ready,
  output logic [127:0]  flt_sid,
  output logic [159:0]  flt_pasid,
  output logic [7:0]    flt_pasid_en,
  output logic [7:0]    flt_write,
  output logic [7:0]    flt_exec,
  output logic [7:0]    flt_priv,
  output logic [63:0]   flt_reason,
  output logic [415:0]  flt_addr
);

  typedef struct {
    int     seq;
    longint due;
  } ack_t;

  logic [7:0]    inv_ready_next;
  logic [7:0]    inv_ack_next;
  logic [7:0]    flt_valid_next;
  fault_t        flt_shown[8];
  ack_t          acks[8][$];
  longint        last_ack[8];
  int            current;
  logic [7:0]    taken;
  logic [7:0]    valid_before;
  logic [98:0]   held;
  int            last_joint;

  initial begin
    inv_ready = '0;
    inv_ack = '0;
    flt_valid = '0;
    flt_sid = '0;
    flt_pasid = '0;
    flt_pasid_en = '0;
    flt_write = '0;
    flt_exec = '0;
    flt_priv = '0;
    flt_reason = '0;
    flt_addr = '0;
    inv_ready_next = '0;
    inv_ack_next = '0;
    flt_valid_next = '0;
    current = -1;
    taken = '0;
    valid_before = '0;
    last_joint = 0;
    for (int s = 0; s < 8; s++)
      last_ack[s] = 0;
  end

  function automatic logic [98:0] payload();
    return {inv_gran, inv_did, inv_pasid_en, inv_pasid, inv_am, inv_ih, inv_addr};
  endfunction

  function automatic bit payload_matches(int seq);
    iotlb_t e;
    e = iotlbs[seq];
    if (inv_gran != e.gran || inv_pasid_en != e.pasid_en || inv_am != e.am || inv_addr != e.addr)
      return 0;
    if (e.check_did && inv_did != e.did)
      return 0;
    if (e.check_pasid && inv_pasid != e.pasid)
      return 0;
    if (e.check_ih && inv_ih != e.ih)
      return 0;
    return 1;
  endfunction

  function automatic int match_iotlb();
    int seq;
    while (iotlb_queue.size() > 0) begin
      seq = iotlb_queue[0];
      if (payload_matches(seq))
        break;
      if (!may_skip(iotlbs[seq].may_drop, iotlb_truncated)) begin
        fail($sformatf("IOTLB invalidation gran %0d DID %04x PASID %0d/%h AM %0d IH %0d address %h; expected %0d: gran %0d DID %04x PASID %0d/%h AM %0d IH %0d address %h",
                       inv_gran, inv_did, inv_pasid_en, inv_pasid, inv_am, inv_ih, inv_addr, seq, iotlbs[seq].gran,
                       iotlbs[seq].did, iotlbs[seq].pasid_en, iotlbs[seq].pasid, iotlbs[seq].am, iotlbs[seq].ih,
                       iotlbs[seq].addr));
        return -1;
      end
      iotlbs[seq].stale = 1;
      void'(iotlb_queue.pop_front());
    end
    if (iotlb_queue.size() == 0) begin
      fail($sformatf("IOTLB invalidation gran %0d DID %04x address %h that no descriptor asked for",
                     inv_gran, inv_did, inv_addr));
      return -1;
    end
    seq = iotlb_queue.pop_front();
    trace_note($sformatf("IOTLB %0d gran %0d DID %04x", seq, inv_gran, inv_did));
    if (iotlbs[seq].may_drop && iotlb_truncated)
      fail($sformatf("IOTLB invalidation %0d after an earlier one was lost", seq));
    if (!iotlbs[seq].may_drop)
      iotlb_truncated = 0;
    if (cycle < quarantine_end)
      fail($sformatf("IOTLB invalidation during the quarantine, %0d cycles before its end", quarantine_end - cycle));
    if (iotlbs[seq].fence && !(devtlb_complete_by(iotlbs[seq].fence_devtlb, cycle - CPL_TO_STATUS)
                               && iotlb_acked_by(iotlbs[seq].fence_iotlb, cycle - CPL_TO_STATUS)))
      fail($sformatf("IOTLB invalidation %0d sent before the fenced wait ahead of it retired (%s)", seq,
                     devtlb_first_open(iotlbs[seq].fence_devtlb)));
    return seq;
  endfunction

  always @(posedge clk) begin
    bit joint_now;
    bit busy;
    joint_now = joint_reset_count != last_joint;
    last_joint = joint_reset_count;
    busy = 0;

    if (joint_now)
      for (int s = 0; s < 8; s++)
        acks[s].delete();

    // Reset windows
    if (core_quiet_window()) begin
      if (inv_valid !== 8'h00)
        fail("iotlb_inv_valid high during a core reset");
      if (flt_ready !== 8'h00)
        fail("iotlb_flt_ready high during a core reset");
    end
    if (core_quiet_window() && current >= 0) begin
      current = -1;
      taken = '0;
    end
    if (armed && $isunknown({inv_valid, flt_ready}))
      fail("IOTLB slice control output unknown");
    // With the AXI4 master drained before rst_n rises, the engine leaves reset five cycles
    // later, and the fault buffer, which the reset emptied, is ready from then on
    if (armed && !test_mode_on && !core_in_reset && core_rise_cycle > 0 && cycle == core_rise_cycle + ENGINE_LEAVES
        && axi_last_active < core_rise_cycle && flt_ready !== 8'hFF)
      fail($sformatf("iotlb_flt_ready %h, not all high, %0d cycles after the core reset's release", flt_ready,
                     ENGINE_LEAVES));

    // Invalidations, one payload for all slices, held until each has taken it
    if (armed && !core_quiet_window()) begin
      for (int s = 0; s < 8; s++)
        if (valid_before[s] && !inv_valid[s] && !core_in_reset)
          fail($sformatf("iotlb_inv_valid[%0d] fell before its handshake", s));
      if (inv_valid != 0) begin
        if (current < 0) begin
          current = match_iotlb();
          held = payload();
          taken = '0;
          if (current < 0)
            current = -2;
        end else if (payload() != held)
          fail("IOTLB payload changed before every slice had taken it");
        if ((inv_valid & taken) != 0)
          fail($sformatf("IOTLB slices %b presented a new invalidation before all eight took the last", inv_valid & taken));
        for (int s = 0; s < 8; s++)
          if (inv_valid[s] && inv_ready[s] && !taken[s]) begin
            ack_t ack;
            taken[s] = 1'b1;
            if (current >= 0) begin
              iotlbs[current].accepted_mask[s] = 1'b1;
              ack.seq = current;
              ack.due = cycle + between(slice_ack_min[s], slice_ack_max[s]);
              acks[s].push_back(ack);
              if (acks[s].size() > 63)
                fail($sformatf("IOTLB slice %0d holds %0d unacknowledged invalidations, more than 63", s, acks[s].size()));
            end
          end
        if (taken == 8'hFF) begin
          counters[CNT_IOTLB]++;
          iotlb_times.push_back(cycle);
          current = -1;
          taken = '0;
        end
      end
      valid_before = inv_valid & ~(inv_ready & inv_valid);
    end else
      valid_before = '0;

    // Acknowledgments in acceptance order, one a cycle, seen by the engine next cycle
    inv_ack_next = '0;
    for (int s = 0; s < 8; s++) begin
      if (acks[s].size() > 0) begin
        busy = 1;
        if (acks[s][0].due <= cycle && last_ack[s] < cycle) begin
          ack_t ack;
          ack = acks[s].pop_front();
          inv_ack_next[s] = 1'b1;
          last_ack[s] = cycle;
          counters[CNT_ACK]++;
          iotlbs[ack.seq].acked_mask[s] = 1'b1;
          if (iotlbs[ack.seq].acked_mask == 8'hFF)
            iotlbs[ack.seq].full_ack_cycle = cycle + 1;
        end
      end
    end

    // Faults
    for (int s = 0; s < 8; s++) begin
      if (flt_valid[s] && flt_ready[s] && flt_inject[s].size() > 0)
        void'(flt_inject[s].pop_front());
      flt_valid_next[s] = flt_inject[s].size() > 0;
      if (flt_inject[s].size() > 0) begin
        flt_shown[s] = flt_inject[s][0];
        busy = 1;
      end else
        flt_shown[s] = '{sid: 16'(rnd()), pasid: 20'(rnd()), pasid_en: 1'(rnd()), write: 1'(rnd()),
                         execute: 1'(rnd()), priv: 1'(rnd()), reason: 8'(rnd()), addr: {20'(rnd()), rnd()}};
      inv_ready_next[s] = chance(slice_ready_probability[s]);
    end
    if (inv_valid != 0 && armed)
      busy = 1;
    slices_busy = busy;
  end

  always @(negedge clk) begin
    inv_ready <= inv_ready_next;
    inv_ack <= inv_ack_next;
    flt_valid <= flt_valid_next;
    for (int s = 0; s < 8; s++) begin
      flt_sid[s*16 +: 16] <= flt_shown[s].sid;
      flt_pasid[s*20 +: 20] <= flt_shown[s].pasid;
      flt_pasid_en[s] <= flt_shown[s].pasid_en;
      flt_write[s] <= flt_shown[s].write;
      flt_exec[s] <= flt_shown[s].execute;
      flt_priv[s] <= flt_shown[s].priv;
      flt_reason[s*8 +: 8] <= flt_shown[s].reason;
      flt_addr[s*52 +: 52] <= flt_shown[s].addr;
    end
  end

endmodule
