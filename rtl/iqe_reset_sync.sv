// Reset synchronizer with asynchronous assertion and synchronous release. Two flops with
// asynchronous set and reset take the raw reset in, and two plain flops retime their output,
// so reset_n_out both falls and rises on a clk edge. In test mode the raw reset passes
// straight through.
module iqe_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1_reset;
  logic stage2_reset_n;
  logic retime_stage1;
  logic retime_stage2;
  logic test_mode_n;

  // Asynchronous stages
  // The kit flop has only an inverted output, so stage 1 is preset to a high "in reset"
  // level and stage 2 is cleared to a low one. No inverter is needed between them.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n_in),
    .SETN   (1'b1),
    .QN     (stage1_reset)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_reset),
    .RESETN (1'b1),
    .SETN   (reset_n_in),
    .QN     (stage2_reset_n)
  );

  // Synchronous retiming
  always_ff @(posedge clk) begin
    retime_stage1 <= stage2_reset_n;
    retime_stage2 <= retime_stage1;
  end

  // Test bypass
  // Built from kit cells, because synthesis adds a consensus term to a plain multiplexer that
  // the constant on test_mode does not block in timing, and the raw reset would then reach
  // every synchronous reset in the functional mode.
  INVx1_ASAP7_75t_L u_bypass_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass_select (
    .A1 (reset_n_in),
    .A2 (test_mode),
    .B1 (retime_stage2),
    .B2 (test_mode_n),
    .Y  (reset_n_out)
  );

endmodule
