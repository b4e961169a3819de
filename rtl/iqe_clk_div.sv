// Divide-by-2 clock for the register domain. div_state toggles on every clk edge while the
// divider runs, and the generated clock is taken after the buffer behind it. hold_n is sampled
// into running, and a low running clears div_state, so clk_lite rises first on the second clk
// edge that samples hold_n high. lite_phase is registered from the same state and is high in
// the clk cycle that ends on a rising clk_lite edge.
module iqe_clk_div (
  input  logic clk,
  input  logic hold_n,
  input  logic test_mode,
  output logic clk_lite,
  output logic lite_phase
);

  logic running;
  logic div_state;
  logic divided_clk;
  logic test_mode_n;

  // Divider
  always_ff @(posedge clk) begin
    running <= hold_n;
  end

  always_ff @(posedge clk) begin
    if (!running)
      div_state <= 1'b0;
    else
      div_state <= !div_state;
  end

  // Phase of the next cycle, so that lite_phase comes straight from a flop
  always_ff @(posedge clk) begin
    lite_phase <= hold_n & (!running | div_state);
  end

  BUFx4_ASAP7_75t_L u_div_buf (
    .A (div_state),
    .Y (divided_clk)
  );

  // Clock select
  // The kit has no 2:1 multiplexer, so an AND-OR cell selects clk in test mode.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_clk_select (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (divided_clk),
    .B2 (test_mode_n),
    .Y  (clk_lite)
  );

endmodule
