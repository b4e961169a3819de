// AXI4-Lite master on the register port, stepping on the clk_lite edges that lite_phase marks
module iqe_tb_lite_master
  import iqe_tb_pkg::*;
(
  input  logic          clk,
  input  logic          lite_phase,

  output logic          awvalid,
  input  logic          awready,
  output logic [11:0]   awaddr,
  output logic          wvalid,
  input  logic          wready,
  output logic [31:0]   wdata,
  output logic [3:0]    wstrb,
  input  logic          bvalid,
  output logic          bready,
  input  logic [1:0]    bresp,
  output logic          arvalid,
  input  logic          arready,
  output logic [11:0]   araddr,
  input  logic          rvalid,
  output logic          rready,
  input  logic [31:0]   rdata,
  input  logic [1:0]    rresp
);

  typedef enum int {IDLE, WRITE, WRITE_RESPONSE, READ, READ_RESPONSE} state_t;

  state_t        state;
  lite_request_t current;
  bit            aw_on;
  bit            w_on;
  bit            ar_on;
  bit            b_on;
  bit            r_on;
  bit            aw_done;
  bit            w_done;
  int            aw_delay;
  int            w_delay;
  int            response_delay;
  int            attempt;
  longint        started;
  longint        taken_cycle;
  logic [31:0]   write_value;
  int            previous_tail;
  bit            b_waiting;
  bit            r_waiting;
  logic [31:0]   r_held;
  logic [1:0]    b_held;
  bit            lite_reset_before;
  bit            probe_reading;
  logic [31:0]   probe_value;
  logic [63:0]   idle_value;
  bit            again_on;
  bit            again_open;
  logic [11:0]   again_addr;
  int            reads_taken;
  int            reset_mark;
  int            watch_delay;

  initial begin
    state = IDLE;
    aw_on = 0;
    w_on = 0;
    ar_on = 0;
    b_on = 0;
    r_on = 0;
    b_waiting = 0;
    r_waiting = 0;
    lite_reset_before = 0;
    probe_reading = 0;
    idle_value = '0;
    again_on = 0;
    again_open = 0;
    reads_taken = 0;
    watch_delay = -1;
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
  end

  function automatic void finish();
    lite_done++;
    state = IDLE;
    probe_reading = 0;
  endfunction

  function automatic void start_write(logic [31:0] value);
    state = WRITE;
    write_value = value;
    aw_done = 0;
    w_done = 0;
    case (rnd() % 4)
      0: begin aw_delay = 0; w_delay = 1; end
      1: begin aw_delay = 1; w_delay = 0; end
      2: begin aw_delay = 0; w_delay = 2; end
      default: begin aw_delay = 0; w_delay = 0; end
    endcase
  endfunction

  function automatic void start_read();
    state = READ;
    ar_on = 1;
  endfunction

  function automatic void write_response();
    string name;
    name = $sformatf("register write %h to %03x", write_value, current.addr);
    trace_note($sformatf("%s: %0d", name, bresp));
    // A CTRL write counts only if no reset came between its start and its response
    if (current.addr == 12'h008 && bresp == 2'b00 && current.strobe == 4'hF && reset_mark == resets_asserted
        && !core_in_reset && !lite_in_reset)
      iq_enabled = write_value[0];
    if (current.kind == LITE_PROBE) begin
      if (bresp == 2'b10) begin
        // The engine leaves reset once the reset input has risen and the AXI4 master has
        // drained; the register domain sees that about four clk_lite cycles later.
        if (!core_in_reset && taken_cycle > (axi_last_active > core_rise_cycle ? axi_last_active : core_rise_cycle) + 30)
          fail($sformatf("%s answered SLVERR %0d cycles after the core reset's release and the AXI drain", name,
                         taken_cycle - core_rise_cycle));
        attempt++;
        if (attempt > 64)
          fail("register writes still refused long after the core reset");
        start_write(current.data + 32'(attempt));
        return;
      end
      if (bresp != 2'b00)
        fail($sformatf("%s answered %0d", name, bresp));
      probe_reading = 1;
      probe_value = write_value;
      start_read();
      return;
    end
    if (current.resp != 3 && bresp != 2'(current.resp))
      fail($sformatf("%s answered %0d, expected %0d", name, bresp, current.resp));
    if (current.addr == 12'h020 && bresp != 2'b00)
      iq_tail = previous_tail;
    finish();
  endfunction

  // IQ_STOPPED against IQE, ITE and IFE in the same read
  function automatic void check_iq_stopped(logic [31:0] value);
    if (value[2:0] != 3'b000 && !value[8])
      fail($sformatf("STATUS reads %h: an error bit without IQ_STOPPED", value));
    if (value[2:0] == 3'b000 && value[8] && iq_enabled)
      fail($sformatf("STATUS reads %h: IQ_STOPPED with IQ_EN set and no error bit", value));
  endfunction

  function automatic void read_response();
    trace_note($sformatf("register read %03x: %h", current.addr, rdata));
    if (rresp != 2'b00)
      fail($sformatf("register read of %03x answered %0d", current.addr, rresp));
    if (current.addr == 12'h00C)
      check_iq_stopped(rdata);
    if (probe_reading) begin
      if (rdata != probe_value)
        fail($sformatf("register %03x reads %h after the first accepted write of %h", current.addr, rdata, probe_value));
      finish();
      return;
    end
    if (current.addr == 12'h004) begin
      sb_entries = int'(rdata[7:0]) * 8;
      if (sb_entries < 48 || sb_entries > 160 || sb_entries % 16 != 0)
        fail($sformatf("CAP gives %0d scoreboard entries", sb_entries));
    end
    if (current.kind == LITE_POLL) begin
      if ((rdata & current.mask) == current.expected) begin
        finish();
        return;
      end
      if (cycle > started + current.timeout) begin
        fail($sformatf("register %03x still reads %h after %0d cycles, expected %h under mask %h", current.addr,
                       rdata, current.timeout, current.expected, current.mask));
        finish();
        return;
      end
      start_read();
      return;
    end
    if ((rdata & current.mask) != current.expected)
      fail($sformatf("register %03x reads %h, expected %h under mask %h", current.addr, rdata, current.expected,
                     current.mask));
    finish();
  endfunction

  always @(posedge clk) begin
    if (lite_phase === 1'b1) begin
      // Register-domain reset: the port is idle, and a started access is presented again
      if (lite_quiet_window() && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0
                                  || rvalid !== 1'b0))
        fail($sformatf("AXI4-Lite port not idle during a register-domain reset, %0d clk_lite edges in: awready %b wready %b arready %b bvalid %b rvalid %b",
                       lite_in_reset ? lite_edges - lite_fall_edge + 1 : lite_edges - lite_rise_edge + 1,
                       awready, wready, arready, bvalid, rvalid));
      if (lite_in_reset && !lite_reset_before) begin
        again_on = 0;
        again_open = 0;
        watch_delay = -1;
        if (state == WRITE_RESPONSE || state == READ_RESPONSE)
          finish();
        else if (state == WRITE && (aw_done || w_done))
          start_write(write_value);
      end
      lite_reset_before = lite_in_reset;

      if (lite_armed && !lite_quiet_window()) begin
        if ($isunknown({awready, wready, arready, bvalid, rvalid}))
          fail("AXI4-Lite control output unknown");
        if (b_waiting && !lite_in_reset && (!bvalid || bresp != b_held))
          fail("s_axil_bvalid fell or its response changed before the handshake");
        if (r_waiting && !lite_in_reset && (!rvalid || rdata != r_held))
          fail("s_axil_rvalid fell or its data changed before the handshake");
        if (bvalid && state != WRITE_RESPONSE)
          fail("s_axil_bvalid with no write accepted");
        if (rvalid && state != READ_RESPONSE && !again_open)
          fail("s_axil_rvalid with no read accepted");
        b_waiting = bvalid && !b_on;
        r_waiting = rvalid && !r_on && !again_open;

        // Every sixteenth read is asked for again as soon as it is taken, which AXI4-Lite allows.
        // The slave takes one read at a time, so the repeat must wait for the first's response;
        // its data is not compared, though a STATUS read still gets the IQ_STOPPED check. A write
        // may also read STATUS alongside it through the same path.
        if (again_open && rvalid) begin
          if (again_addr == 12'h00C)
            check_iq_stopped(rdata);
          again_open = 0;
        end
        if (again_on && arready) begin
          if (state == READ_RESPONSE)
            fail($sformatf("a second read of %03x taken before the first one's response", again_addr));
          again_on = 0;
          again_open = 1;
        end
        r_held = rdata;
        b_held = bresp;

        // Handshakes on this edge
        case (state)
          WRITE: begin
            if (aw_on && awready) begin
              aw_on = 0;
              aw_done = 1;
            end
            if (w_on && wready) begin
              w_on = 0;
              w_done = 1;
            end
            if (aw_done && w_done) begin
              taken_cycle = cycle;
              watch_delay = current.watch;
              if (current.addr == 12'h020 && current.strobe == 4'hF) begin
                previous_tail = iq_tail;
                iq_tail = int'(write_value[14:0]);
              end
              state = WRITE_RESPONSE;
              response_delay = current.timeout > 0 ? int'(current.timeout) : between(0, 2);
            end
          end
          WRITE_RESPONSE: begin
            if (b_on && bvalid) begin
              b_on = 0;
              write_response();
            end
          end
          READ: begin
            if (ar_on && arready) begin
              ar_on = 0;
              state = READ_RESPONSE;
              reads_taken++;
              if (current.kind == LITE_READ && reads_taken % 16 == 0) begin
                again_on = 1;
                again_addr = current.addr;
              end
              response_delay = between(0, 2);
            end
          end
          READ_RESPONSE: begin
            if (r_on && rvalid) begin
              r_on = 0;
              read_response();
            end
          end
          default: ;
        endcase
      end

      // STATUS read alongside a write
      if (watch_delay == 0) begin
        again_on = 1;
        again_addr = 12'h00C;
      end
      if (watch_delay >= 0)
        watch_delay--;

      // Next access and its channel timing
      if (state == IDLE && lite_queue.size() > 0 && !again_on && !again_open && watch_delay < 0) begin
        current = lite_queue.pop_front();
        started = cycle;
        reset_mark = resets_asserted;
        attempt = 0;
        if (current.kind == LITE_WRITE || current.kind == LITE_PROBE)
          start_write(current.data);
        else
          start_read();
      end
      if (state == WRITE) begin
        if (!aw_done && !aw_on) begin
          if (aw_delay == 0)
            aw_on = 1;
          else
            aw_delay--;
        end
        if (!w_done && !w_on) begin
          if (w_delay == 0)
            w_on = 1;
          else
            w_delay--;
        end
      end
      if ((state == WRITE_RESPONSE && !b_on) || (state == READ_RESPONSE && !r_on)) begin
        if (response_delay == 0) begin
          b_on = state == WRITE_RESPONSE;
          r_on = state == READ_RESPONSE;
        end else
          response_delay--;
      end
    end
    lite_busy = state != IDLE || lite_queue.size() > 0 || again_on || again_open || watch_delay >= 0;
    if (lite_phase === 1'b1)
      idle_value = {rnd(), rnd()};
  end

  // Inputs change right after the clk_lite edge
  // Channels without valid carry random values, which the slave must not take
  longint unsigned noise_state = 64'h3C6EF372FE94F82B;

  function automatic logic [63:0] noise();
    noise_state ^= noise_state >> 12;
    noise_state ^= noise_state << 25;
    noise_state ^= noise_state >> 27;
    return noise_state * 64'h2545F4914F6CDD1D;
  endfunction

  always @(negedge clk) begin
    awvalid <= aw_on;
    awaddr <= aw_on ? current.addr : idle_value[11:0];
    wvalid <= w_on;
    wdata <= w_on ? write_value : idle_value[43:12];
    wstrb <= w_on ? current.strobe : idle_value[47:44];
    bready <= b_on;
    arvalid <= ar_on || again_on;
    araddr <= ar_on ? current.addr : again_on ? again_addr : idle_value[59:48];
    rready <= r_on || again_open;
    // The slave samples only at the clk_lite edges, so every input is random in a cycle with
    // lite_phase low. These draws come from a stream of their own, so the bench's draws are unchanged.
    // Test mode clocks the slave with clk, so it takes every cycle.
    if (lite_phase !== 1'b1 && !test_mode_on) begin
      {awvalid, awaddr, wvalid, wdata} <= 46'(noise());
      {wstrb, bready, arvalid, araddr, rready} <= 19'(noise());
    end
  end

endmodule
