// Translation slice on the lookup port: lookups and fills, each response checked on its cycle
module iqe_tb_lookup
  import iqe_tb_pkg::*;
(
  input  logic          clk,

  output logic          req_valid,
  input  logic          req_ready,
  output logic          req_fill,
  output logic          req_pasid_cache,
  output logic [3:0]    req_id,
  output logic [15:0]   req_sid,
  output logic [19:0]   req_pasid,
  output logic [15:0]   req_did,
  output logic [7:0]    req_epoch,
  output logic [127:0]  req_data,
  input  logic          rsp_valid,
  input  logic [3:0]    rsp_id,
  input  logic          rsp_hit,
  input  logic [127:0]  rsp_data,
  input  logic [7:0]    rsp_epoch
);

  // The response register is loaded on the fourth edge after the accepting one
  localparam int RESPONSE_EDGE = 4;

  typedef struct {
    bit      pending;
    bit      optional_response;
    longint  due;
    longint  accepted;
    lookup_t request;
  } slot_t;

  slot_t         slots[8];
  lookup_t       shown;
  bit            valid_next;
  longint        fill_block_until;
  int            last_joint;
  bit            core_reset_before;

  initial begin
    req_valid = 0;
    req_fill = 0;
    req_pasid_cache = 0;
    req_id = '0;
    req_sid = '0;
    req_pasid = '0;
    req_did = '0;
    req_epoch = '0;
    req_data = '0;
    valid_next = 0;
    fill_block_until = 0;
    last_joint = 0;
    core_reset_before = 0;
    lookup_latency_max = 0;
    for (int i = 0; i < 8; i++)
      slots[i].pending = 0;
  end

  function automatic void check_response(slot_t slot);
    lookup_t e;
    logic [7:0] offset;
    e = slot.request;
    lookups_checked++;
    trace_note($sformatf("lookup %s %04x/%h id %0d: hit %0d epoch %0d data %h", e.pasid_cache ? "PASID" : "context",
                         e.sid, e.pasid, rsp_id, rsp_hit, rsp_epoch, rsp_data));
    if (rsp_id != e.id)
      fail($sformatf("lookup response ID %0d, expected %0d", rsp_id, e.id));
    if (e.learn)
      epoch_base[e.pasid_cache] = rsp_epoch - e.epoch_low;
    offset = rsp_epoch - epoch_base[e.pasid_cache] - e.epoch_low;
    if (offset > 8'(e.epoch_high - e.epoch_low))
      fail($sformatf("%s lookup of %04x/%h returned epoch %0d, expected %0d to %0d", e.pasid_cache ? "PASID" : "context",
                     e.sid, e.pasid, rsp_epoch, 8'(epoch_base[e.pasid_cache] + e.epoch_low),
                     8'(epoch_base[e.pasid_cache] + e.epoch_high)));
    case (e.hit_mode)
      0: if (rsp_hit !== 1'b0)
           fail($sformatf("%s lookup of %04x/%h hit, expected a miss", e.pasid_cache ? "PASID" : "context", e.sid, e.pasid));
      1: if (rsp_hit !== 1'b1)
           fail($sformatf("%s lookup of %04x/%h missed, expected a hit", e.pasid_cache ? "PASID" : "context", e.sid, e.pasid));
      default: ;
    endcase
    if (rsp_hit && e.hit_mode != 3 && rsp_data != e.data)
      fail($sformatf("%s lookup of %04x/%h returned %h, expected %h", e.pasid_cache ? "PASID" : "context", e.sid,
                     e.pasid, rsp_data, e.data));
    if (!rsp_hit && rsp_data != '0)
      fail($sformatf("lookup miss of %04x returned data %h, not 0", e.sid, rsp_data));
    if (int'(cycle - 1 - slot.accepted) > lookup_latency_max)
      lookup_latency_max = int'(cycle - 1 - slot.accepted);
  endfunction

  always @(posedge clk) begin
    int index;
    bit joint_now;
    joint_now = joint_reset_count != last_joint;
    last_joint = joint_reset_count;
    index = int'(cycle % 8);

    // A reset cancels lookups in flight; responses already due may still appear
    if (core_in_reset && !core_reset_before)
      for (int i = 0; i < 8; i++)
        slots[i].optional_response = 1;
    core_reset_before = core_in_reset;

    if (armed) begin
      if ($isunknown({rsp_valid, req_ready}))
        fail("lookup port control output unknown");
      if (slots[index].pending && slots[index].due == cycle) begin
        if (rsp_valid)
          check_response(slots[index]);
        else if (!slots[index].optional_response)
          fail($sformatf("no lookup response on the fourth edge after acceptance (ID %0d)", slots[index].request.id));
        slots[index].pending = 0;
      end else if (rsp_valid)
        fail($sformatf("lookup response ID %0d with no lookup accepted four edges before", rsp_id));
      if (core_quiet_window() && req_ready)
        fail("lk_req_ready high during a core reset");
      if (core_quiet_window() && rsp_valid)
        fail("lk_rsp_valid high during a core reset");
      if (cycle <= fill_block_until && req_ready)
        fail("lk_req_ready high in the three cycles after a fill was accepted");
      if (lookup_idle_until != 0) begin
        if (req_ready)
          lookup_idle_until = 0;
        else if (cycle > lookup_idle_until) begin
          fail("wait status written while a cache walk decoded before it was still running");
          lookup_idle_until = 0;
        end
      end
    end

    // Acceptance
    if (req_valid && req_ready && armed) begin
      lookup_t request;
      request = lookup_queue.pop_front();
      if (!request.background)
        lookup_foreground--;
      if (request.fill) begin
        fill_block_until = cycle + 3;
        trace_note($sformatf("fill %s %04x/%h DID %04x epoch %0d", request.pasid_cache ? "PASID" : "context",
                             request.sid, request.pasid, request.did, req_epoch));
      end
      else begin
        int slot;
        slot = int'((cycle + RESPONSE_EDGE + 1) % 8);
        slots[slot].pending = 1;
        slots[slot].optional_response = core_in_reset;
        slots[slot].due = cycle + RESPONSE_EDGE + 1;
        slots[slot].accepted = cycle;
        slots[slot].request = request;
      end
    end
    if (joint_now) begin
      lookup_queue.delete();
      lookup_foreground = 0;
      for (int i = 0; i < 8; i++)
        slots[i].pending = 0;
    end

    // A fill presents an epoch relative to the one learnt, so it waits for that response
    valid_next = lookup_queue.size() > 0;
    if (valid_next && lookup_queue[0].fill)
      for (int i = 0; i < 8; i++)
        if (slots[i].pending && slots[i].request.learn)
          valid_next = 0;
    if (valid_next) begin
      shown = lookup_queue[0];
      if (shown.fill)
        shown.epoch = shown.epoch + epoch_base[shown.pasid_cache];
    end else begin
      shown.fill = 1'(rnd());
      shown.pasid_cache = 1'(rnd());
      shown.sid = 16'(rnd());
      shown.pasid = 20'(rnd());
      shown.did = 16'(rnd());
      shown.epoch = 8'(rnd());
      shown.id = 4'(rnd());
      shown.data = {rnd(), rnd(), rnd(), rnd()};
    end
    lookup_busy = lookup_queue.size() > 0;
    for (int i = 0; i < 8; i++)
      if (slots[i].pending)
        lookup_busy = 1;
  end

  always @(negedge clk) begin
    req_valid <= valid_next;
    req_fill <= shown.fill;
    req_pasid_cache <= shown.pasid_cache;
    req_id <= shown.id;
    req_sid <= shown.sid;
    req_pasid <= shown.pasid;
    req_did <= shown.did;
    req_epoch <= shown.epoch;
    req_data <= shown.data;
  end

endmodule
