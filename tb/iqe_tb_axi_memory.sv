// AXI4 memory for the engine's master: descriptor reads, status, record and event writes
module iqe_tb_axi_memory
  import iqe_tb_pkg::*;
(
  input  logic          clk,

  input  logic          arvalid,
  output logic          arready,
  input  logic [63:0]   araddr,
  input  logic [7:0]    arlen,
  input  logic [2:0]    arsize,
  output logic          rvalid,
  input  logic          rready,
  output logic [255:0]  rdata,
  output logic [1:0]    rresp,
  output logic          rlast,

  input  logic          awvalid,
  output logic          awready,
  input  logic [63:0]   awaddr,
  input  logic [7:0]    awlen,
  input  logic [2:0]    awsize,
  input  logic          wvalid,
  output logic          wready,
  input  logic [255:0]  wdata,
  input  logic [31:0]   wstrb,
  input  logic          wlast,
  output logic          bvalid,
  input  logic          bready,
  output logic [1:0]    bresp
);

  typedef struct {
    logic [255:0] data;
    logic [1:0]   resp;
    bit           last;
    longint       ready_cycle;
  } beat_t;

  typedef struct {
    logic [1:0]   resp;
    longint       ready_cycle;
  } response_t;

  beat_t beats[$];
  response_t responses[$];
  int reads_outstanding;
  int writes_outstanding;

  logic          arready_next;
  logic          rvalid_next;
  logic [255:0]  rdata_next;
  logic [1:0]    rresp_next;
  logic          rlast_next;
  logic          read_error_shown;
  logic          awready_next;
  logic          wready_next;
  logic          bvalid_next;
  logic [1:0]    bresp_next;

  // Channel state for the protocol checks
  bit            ar_waiting;
  logic [63:0]   ar_held_addr;
  logic [7:0]    ar_held_len;
  bit            aw_waiting;
  bit            w_waiting;
  logic [63:0]   aw_held_addr;
  logic [2:0]    aw_held_size;
  logic [255:0]  w_held_data;
  logic [31:0]   w_held_strb;
  bit            aw_taken;
  bit            w_taken;
  logic [63:0]   write_addr;
  logic [2:0]    write_size;
  longint        write_first_cycle;
  logic [255:0]  write_data;
  logic [31:0]   write_strb;
  longint        aw_first_cycles[$];
  logic [63:0]   last_write_addr[$];
  logic [2:0]    last_write_size[$];
  longint        w_first_cycles[$];
  int            last_joint;
  longint        bursts;

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bresp = '0;
    arready_next = 0;
    rvalid_next = 0;
    rdata_next = '0;
    rresp_next = '0;
    rlast_next = 0;
    read_error_shown = 0;
    awready_next = 0;
    wready_next = 0;
    bvalid_next = 0;
    bresp_next = '0;
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
    aw_taken = 0;
    w_taken = 0;
    reads_outstanding = 0;
    writes_outstanding = 0;
    last_joint = 0;
    bursts = 0;
  end

  function automatic logic [255:0] read_line(logic [63:0] address);
    longint unsigned line;
    line = longint'(address >> 5);
    if (memory.exists(line))
      return memory[line];
    return '0;
  endfunction

  function automatic bit in_range(logic [63:0] address, logic [63:0] low, logic [63:0] high);
    return address >= low && address < high;
  endfunction

  // Read channel: every burst lies in the invalidation queue's ring, below the tail
  function automatic void check_read(logic [63:0] address, logic [7:0] length);
    logic [63:0] base;
    longint size;
    longint first;
    longint count;
    longint window_start;
    longint window;
    base = ring_base[2];
    size = longint'(1) << ring_log2[2];
    if (address[4:0] != 0 || length > 15) begin
      fail($sformatf("read of %h with length %0d", address, length));
      return;
    end
    if ((address >> 12) != ((address + 64'(length) * 32) >> 12))
      fail($sformatf("read burst at %h of %0d beats crosses a 4 KB boundary", address, length + 1));
    if (address < base || address + 64'(length) * 32 >= base + 64'(size) * 32) begin
      fail($sformatf("read burst at %h of %0d beats leaves the ring at %h of %0d descriptors",
                     address, length + 1, base, size));
      return;
    end
    first = longint'((address - base) >> 5);
    window_start = ring_next[2];
    window = (longint'(iq_tail) - window_start + size) % size;
    for (count = 0; count <= longint'(length); count++) begin
      longint index;
      index = (first + count) % size;
      if ((index - window_start + size) % size >= window)
        fail($sformatf("descriptor %0d fetched outside the valid ring window %0d to %0d",
                       index, window_start, iq_tail));
    end
  endfunction

  // Write classification and checks against the expectations
  function automatic void check_write(logic [63:0] address, logic [2:0] size, logic [255:0] data,
                                      logic [31:0] strobe, longint first_cycle);
    logic [31:0] lanes;
    int source;
    // The engine owes W beats through a core reset and may send them with no strobes
    if (strobe == 0) begin
      if (!(first_cycle >= core_fall_cycle && (core_in_reset || first_cycle <= core_rise_cycle + RESET_LEAVES)))
        fail($sformatf("write to %h with no strobes outside a core reset", address));
      return;
    end
    case (size)
      3'd2: lanes = 32'hF << address[4:0];
      3'd4: lanes = 32'hFFFF << address[4:0];
      3'd5: lanes = 32'hFFFF_FFFF;
      default: begin
        fail($sformatf("write to %h with size %0d", address, size));
        return;
      end
    endcase
    if ((size == 3'd2 && address[1:0] != 0) || (size == 3'd4 && address[3:0] != 0)
        || (size == 3'd5 && address[4:0] != 0))
      fail($sformatf("write to %h is not aligned to its size %0d", address, size));
    if (strobe != lanes)
      fail($sformatf("write to %h size %0d has strobes %h, not %h", address, size, strobe, lanes));

    // Page request record
    if (size == 3'd5 && in_range(address, ring_base[0], ring_base[0] + (64'd32 << ring_log2[0]))) begin
      check_record(0, int'((address - ring_base[0]) >> 5), data);
      return;
    end

    // Fault record
    if (size == 3'd4 && in_range(address, ring_base[1], ring_base[1] + (64'd16 << ring_log2[1]))) begin
      check_record(1, int'((address - ring_base[1]) >> 4), address[4] ? data[255:128] : data[127:0]);
      return;
    end

    if (size != 3'd2) begin
      fail($sformatf("write to %h size %0d is no record of either ring", address, size));
      return;
    end

    // Event message
    source = -1;
    for (int s = 0; s < 3; s++)
      if (ev_addr[s] != 0 && address == ev_addr[s])
        source = s;
    if (source >= 0) begin
      if (data[address[4:2]*32 +: 32] != ev_data[source])
        fail($sformatf("event message of source %0d carries %h, not %h", source, data[address[4:2]*32 +: 32],
                       ev_data[source]));
      ev_messages[source]++;
      counters[CNT_EVENT]++;
      return;
    end

    check_status(address, data[address[4:2]*32 +: 32], first_cycle);
  endfunction

  function automatic void check_status(logic [63:0] address, logic [31:0] value, longint first_cycle);
    status_t expected;
    while (status_queue.size() > 0) begin
      expected = status_queue[0];
      if (expected.addr == address && expected.data == value)
        break;
      if (!may_skip(expected.may_drop, status_truncated)) begin
        fail($sformatf("status write %h to %h, expected %h to %h", value, address, expected.data, expected.addr));
        return;
      end
      void'(status_queue.pop_front());
    end
    if (status_queue.size() == 0) begin
      fail($sformatf("status write %h to %h that no wait asked for", value, address));
      return;
    end
    void'(status_queue.pop_front());
    trace_note($sformatf("status %h to %h (device-TLB %0d, IOTLB %0d acknowledged up to %0d)", value, address,
                         expected.devtlb_before, expected.iotlb_before, iotlb_acked_upto));
    if (expected.may_drop && status_truncated)
      fail($sformatf("status write to %h after an earlier wait's was lost", address));
    if (!expected.may_drop)
      status_truncated = 0;
    if (!devtlb_complete_by(expected.devtlb_before, first_cycle - CPL_TO_STATUS))
      fail($sformatf("wait status %h written before its device-TLB invalidations completed (%s)", value,
                     devtlb_first_open(expected.devtlb_before)));
    if (!iotlb_acked_by(expected.iotlb_before, first_cycle - CPL_TO_STATUS))
      fail($sformatf("wait status %h written before its %0d IOTLB invalidations were acknowledged by every slice",
                     value, expected.iotlb_before));
    if (expected.lk_idle)
      lookup_idle_until = cycle + 4;
  endfunction

  function automatic void check_record(int ring, int slot, logic [255:0] data);
    int key;
    record_t expected;
    string name;
    name = ring == 0 ? "page request" : "fault";
    if (slot != ring_next[ring])
      fail($sformatf("%s record written to slot %0d, expected slot %0d", name, slot, ring_next[ring]));
    ring_next[ring] = (ring_next[ring] + 1) % (1 << ring_log2[ring]);
    if (ring == 0) begin
      key = int'(data[53:52]);
      while (prq_queue[key].size() > 0 && prq_queue[key][0].record != data
             && may_skip(prq_queue[key][0].may_drop, prq_truncated[key]))
        void'(prq_queue[key].pop_front());
      if (prq_queue[key].size() == 0) begin
        fail($sformatf("page request record %h from port %0d was not expected", data, key));
        return;
      end
      expected = prq_queue[key].pop_front();
      if (expected.may_drop && prq_truncated[key])
        fail("page request record after an earlier one of its port was lost");
      if (!expected.may_drop)
        prq_truncated[key] = 0;
    end else begin
      key = int'(data[50:48]);
      while (flt_queue[key].size() > 0 && flt_queue[key][0].record[127:0] != data[127:0]
             && may_skip(flt_queue[key][0].may_drop, flt_truncated[key]))
        void'(flt_queue[key].pop_front());
      if (flt_queue[key].size() == 0) begin
        fail($sformatf("fault record %h from slice %0d was not expected", data[127:0], key));
        return;
      end
      expected = flt_queue[key].pop_front();
      if (expected.may_drop && flt_truncated[key])
        fail("fault record after an earlier one of its slice was lost");
      if (!expected.may_drop)
        flt_truncated[key] = 0;
      data[255:128] = '0;
    end
    if (expected.record != data)
      fail($sformatf("%s record %h, expected %h", name, data, expected.record));
  endfunction

  always @(posedge clk) begin
    bit joint_now;
    joint_now = joint_reset_count != last_joint;
    last_joint = joint_reset_count;

    // A joint reset clears the interconnect too
    if (joint_now) begin
      beats.delete();
      responses.delete();
      reads_outstanding = 0;
      writes_outstanding = 0;
      ar_waiting = 0;
      aw_waiting = 0;
      w_waiting = 0;
      aw_taken = 0;
      w_taken = 0;
      aw_first_cycles.delete();
      w_first_cycles.delete();
      last_write_addr.delete();
      last_write_size.delete();
      rvalid_next = 0;
      bvalid_next = 0;
    end

    if (armed) begin
      // Constant fields
      if (araddr[4:0] !== 5'd0 || arlen[7:4] !== 4'd0 || arsize !== 3'd5 || awlen !== 8'd0)
        fail($sformatf("fixed AXI fields differ: araddr[4:0] %h arlen %h arsize %h awlen %h",
                       araddr[4:0], arlen, arsize, awlen));
      if (wlast !== wvalid)
        fail("m_axi_wlast differs from m_axi_wvalid");
      if (joint_quiet_window() && (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0))
        fail("AXI valid high during a joint reset");
      if ($isunknown({arvalid, awvalid, wvalid, rready, bready}))
        fail("AXI control output unknown");
    end

    if (armed && !joint_active()) begin
      // Read address
      if (ar_waiting) begin
        if (!arvalid)
          fail("m_axi_arvalid fell before its handshake");
        else if (araddr != ar_held_addr || arlen != ar_held_len)
          fail("read address changed before its handshake");
      end
      if (arvalid && arready) begin
        beat_t beat;
        longint ready_cycle;
        check_read(araddr, arlen);
        trace_note($sformatf("read %h, %0d beats", araddr, arlen + 1));
        ready_cycle = cycle + between(axi_read_latency_min, axi_read_latency_max);
        for (int i = 0; i <= int'(arlen); i++) begin
          logic [63:0] address;
          address = araddr + 64'(i) * 32;
          beat.data = read_line(address);
          beat.resp = (read_error_high > read_error_low && in_range(address, read_error_low, read_error_high))
                      ? read_error_resp : 2'b00;
          beat.last = i == int'(arlen);
          beat.ready_cycle = ready_cycle;
          beats.push_back(beat);
        end
        reads_outstanding++;
        bursts++;
        if (reads_outstanding > 4)
          fail($sformatf("%0d descriptor reads in flight, more than four", reads_outstanding));
        ar_waiting = 0;
      end else begin
        ar_waiting = arvalid;
        ar_held_addr = araddr;
        ar_held_len = arlen;
      end

      // Read data
      if (rvalid && rready) begin
        beat_t beat;
        beat = beats.pop_front();
        if (beat.last)
          reads_outstanding--;
      end

      // Write address and data, which the engine presents in the same cycle
      if (awvalid && !aw_waiting && !aw_taken)
        aw_first_cycles.push_back(cycle);
      if (wvalid && !w_waiting && !w_taken)
        w_first_cycles.push_back(cycle);
      if (aw_waiting) begin
        if (!awvalid)
          fail("m_axi_awvalid fell before its handshake");
        else if (awaddr != aw_held_addr || awsize != aw_held_size)
          fail("write address changed before its handshake");
      end
      if (w_waiting) begin
        if (!wvalid)
          fail("m_axi_wvalid fell before its handshake");
        else if (wdata != w_held_data || wstrb != w_held_strb)
          fail("write data changed before its handshake");
      end
      if (aw_first_cycles.size() > 0 && w_first_cycles.size() > 0) begin
        if (aw_first_cycles[0] != w_first_cycles[0])
          fail($sformatf("AW presented in cycle %0d and its W in cycle %0d", aw_first_cycles[0], w_first_cycles[0]));
      end
      if (awvalid && awready && !aw_taken) begin
        write_addr = awaddr;
        write_size = awsize;
        aw_taken = 1;
        aw_waiting = 0;
      end else begin
        aw_waiting = awvalid && !aw_taken;
        aw_held_addr = awaddr;
        aw_held_size = awsize;
      end
      if (wvalid && wready && !w_taken) begin
        write_data = wdata;
        write_strb = wstrb;
        w_taken = 1;
        w_waiting = 0;
      end else begin
        w_waiting = wvalid && !w_taken;
        w_held_data = wdata;
        w_held_strb = wstrb;
      end
      if (aw_taken && w_taken) begin
        response_t response;
        longint first_cycle;
        first_cycle = aw_first_cycles.size() > 0 ? aw_first_cycles.pop_front() : cycle;
        if (w_first_cycles.size() > 0)
          void'(w_first_cycles.pop_front());
        for (int lane = 0; lane < 32; lane++)
          if (write_strb[lane]) begin
            longint unsigned line;
            logic [255:0] word;
            line = longint'(write_addr >> 5);
            word = memory.exists(line) ? memory[line] : '0;
            word[lane*8 +: 8] = write_data[lane*8 +: 8];
            memory[line] = word;
          end
        check_write(write_addr, write_size, write_data, write_strb, first_cycle);
        response.resp = (write_error_high > write_error_low && in_range(write_addr, write_error_low, write_error_high))
                        ? write_error_resp : 2'b00;
        response.ready_cycle = cycle + between(axi_b_latency_min, axi_b_latency_max);
        responses.push_back(response);
        writes_outstanding++;
        last_write_addr.push_back(write_addr);
        last_write_size.push_back(write_size);
        aw_taken = 0;
        w_taken = 0;
      end

      // Write response; a record's tail moves after it
      if (bvalid && bready) begin
        logic [63:0] address;
        logic [2:0] size;
        void'(responses.pop_front());
        writes_outstanding--;
        address = last_write_addr.pop_front();
        size = last_write_size.pop_front();
        if (size == 3'd5)
          counters[CNT_PRQREC]++;
        else if (size == 3'd4)
          counters[CNT_FLTREC]++;
        else if (!(address == ev_addr[0] || address == ev_addr[1] || address == ev_addr[2]))
          counters[CNT_STATUS]++;
      end
    end

    // Next outputs
    arready_next = chance(axi_arready_probability);
    awready_next = chance(axi_awready_probability);
    wready_next = chance(axi_wready_probability);
    if (rvalid && !rready && !joint_now) begin
      rvalid_next = 1;
    end else if (beats.size() > 0 && beats[0].ready_cycle <= cycle && chance(axi_rvalid_probability)) begin
      rvalid_next = 1;
      rdata_next = beats[0].data;
      rresp_next = beats[0].resp;
      rlast_next = beats[0].last;
      read_error_shown = beats[0].resp[1];
    end else begin
      // Between beats rresp shows the other class than the last beat's, so that a response
      // flag taken without rvalid turns a good descriptor into a fetch error or hides one.
      rvalid_next = 0;
      rdata_next = {8{rnd()}};
      rlast_next = 0;
      rresp_next = {!read_error_shown, 1'(rnd())};
    end
    if (bvalid && !bready && !joint_now) begin
      bvalid_next = 1;
    end else if (responses.size() > 0 && responses[0].ready_cycle <= cycle) begin
      bvalid_next = 1;
      bresp_next = responses[0].resp;
    end else begin
      bvalid_next = 0;
      bresp_next = 2'(rnd());
    end
    axi_busy = reads_outstanding > 0 || writes_outstanding > 0 || arvalid || awvalid || wvalid;
    if (axi_busy)
      axi_last_active = cycle;
  end

  always @(negedge clk) begin
    arready <= arready_next;
    awready <= awready_next;
    wready <= wready_next;
    rvalid <= rvalid_next;
    rdata <= rdata_next;
    rresp <= rresp_next;
    rlast <= rlast_next;
    bvalid <= bvalid_next;
    bresp <= bresp_next;
  end

endmodule
