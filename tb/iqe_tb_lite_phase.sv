// Checks that the register port moves only on the clk edges that lite_phase marks
module iqe_tb_lite_phase
  import iqe_tb_pkg::*;
(
  input  logic        clk,
  input  logic        lite_phase,
  input  logic [64:0] port_inputs,
  input  logic [40:0] port_outputs
);

  logic        cycle_phase;
  realtime     rise_time;
  logic [40:0] outputs_before;
  logic [64:0] off_edge_inputs;
  bit          off_edge_before;

  initial begin
    cycle_phase = 1'bx;
    rise_time = -1.0;
    outputs_before = 'x;
    off_edge_before = 0;
  end

  // Phase of the current cycle, read at the falling edge where it is stable
  always @(negedge clk)
    cycle_phase = lite_phase;

  always @(posedge clk)
    rise_time = $realtime;

  // Outputs
  // A change is legal only at the rising clk edge that ends a cycle with lite_phase high, which
  // is where clk_lite rises. Test mode clocks the register domain with clk, so neither check
  // holds there.
  always @(port_outputs) begin
    if (armed && !test_mode_on && !(cycle_phase === 1'b1 && clk === 1'b1 && $realtime == rise_time))
      fail($sformatf("s_axil_ outputs changed from %h to %h at %0.3f ns, %s", outputs_before, port_outputs,
                     $realtime, (clk !== 1'b1 || $realtime != rise_time) ? "away from a rising clk edge"
                                                                        : "at a clk edge with lite_phase low before it"));
    outputs_before = port_outputs;
  end

  // Inputs
  // The bench drives other values in every cycle with lite_phase low, and the results must not
  // change. Values that stood unchanged through such an edge would leave that untested.
  always @(posedge clk) begin
    if (armed && !test_mode_on && cycle_phase === 1'b1 && off_edge_before && port_inputs === off_edge_inputs)
      fail("s_axil_ inputs were the same at the clk edge before a clk_lite edge");
    off_edge_before = cycle_phase === 1'b0 && !test_mode_on;
    off_edge_inputs = port_inputs;
  end

endmodule
