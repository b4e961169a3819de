// Core-domain reset control. The engine reset is registered from engine_rst_early_n, which
// follows the synchronized core reset in and is released only once the core reset has gone and
// both AXI channel blocks report nothing outstanding. A joint reset of both domains is the
// power-on reset: it also resets the channel logic and holds the clock divider for its first 8
// cycles. After a core reset alone the engine stays in quarantine until the
// (2 x ATS_TIMEOUT + 3)th timeout tick after its release.
module iqe_reset_ctl (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        lite_reset_core_n,
  input  logic        fetch_idle,
  input  logic        write_idle,
  input  logic [6:0]  cfg_ats_timeout,
  output logic        engine_rst_early_n,
  output logic        engine_rst_copy_n,
  output logic        joint_rst_n,
  output logic        divider_hold_n,
  output logic        quarantine,
  output logic        timeout_tick,
  output logic        lite_take
);

  logic        joint_now;
  logic        idle_gate;
  logic        engine_rst_n;
  logic [3:0]  hold_count;
  logic        divider_running;
  logic [11:0] tick_count;
  logic        power_on;
  logic [8:0]  quarantine_ticks;
  logic [8:0]  quarantine_ticks_next;

  assign joint_now = !core_reset_n && !lite_reset_core_n;

  // Joint reset
  always_ff @(posedge clk) begin
    joint_rst_n <= !joint_now;
  end

  // Engine reset
  // The idle gate follows the channels while the core reset is asserted and holds once the
  // engine has been released. A channel can still start a transfer in the cycle before the
  // engine reset reaches it and reports it a cycle later, which the gate sees because the
  // synchronized core reset lasts at least two cycles.
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      idle_gate <= fetch_idle && write_idle;
    else
      idle_gate <= idle_gate || (fetch_idle && write_idle);
  end

  assign engine_rst_early_n = core_reset_n && idle_gate;

  always_ff @(posedge clk) begin
    engine_rst_n <= engine_rst_early_n;
  end

  // The register domain's synchronizer takes the engine reset on its asynchronous pins, so it
  // gets a glitch-free copy of its own, registered like the engine's.
  always_ff @(posedge clk) begin
    engine_rst_copy_n <= engine_rst_early_n;
  end

  // Divider hold
  // A count that is not yet known at power-on falls to the last branch, so the count starts
  // from 0 and the hold is seen whole.
  always_ff @(posedge clk) begin
    if (joint_now && (hold_count == 4'd8))
      hold_count <= 4'd8;
    else if (joint_now && (hold_count < 4'd8))
      hold_count <= hold_count + 4'd1;
    else
      hold_count <= 4'd0;
  end

  always_ff @(posedge clk) begin
    divider_hold_n <= !(joint_now && (hold_count != 4'd8));
  end

  // Register-domain phase
  // This copy follows the divider's own state: its lite_phase is high in the first cycle after
  // the hold ends and then toggles.
  always_ff @(posedge clk) begin
    divider_running <= divider_hold_n;
    lite_take <= divider_hold_n && (!divider_running || !lite_take);
  end

  // Timeout tick
  always_ff @(posedge clk) begin
    if (!joint_rst_n) begin
      tick_count <= 12'd0;
      timeout_tick <= 1'b0;
    end else begin
      tick_count <= tick_count + 12'd1;
      timeout_tick <= (tick_count == 12'hFFF);
    end
  end

  // Quarantine
  // The count is loaded throughout the engine reset from the timeout setting, which the core
  // reset keeps, and counts ticks down from the release. The tick runs free, so one tick more
  // than 2 x (ATS_TIMEOUT + 1) makes the quarantine last at least that many periods. The
  // power-on reset leaves no work outstanding, so it starts none. It is taken from the
  // synchronizers directly, a cycle ahead of the engine reset, so a joint reset never loads a
  // count.
  always_comb begin
    quarantine_ticks_next = quarantine_ticks;
    if (!engine_rst_n)
      quarantine_ticks_next = power_on ? 9'd0 : {{1'b0, cfg_ats_timeout} + 8'd1, 1'b1};
    else if (timeout_tick && (quarantine_ticks != 9'd0))
      quarantine_ticks_next = quarantine_ticks - 9'd1;
  end

  always_ff @(posedge clk) begin
    if (joint_now) begin
      power_on <= 1'b1;
      quarantine_ticks <= 9'd0;
      quarantine <= 1'b0;
    end else begin
      if (engine_rst_n)
        power_on <= 1'b0;
      quarantine_ticks <= quarantine_ticks_next;
      quarantine <= (quarantine_ticks_next != 9'd0);
    end
  end

endmodule
