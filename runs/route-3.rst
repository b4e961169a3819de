route-3: first routed block with scan, and the first whole sign-off run
=======================================================================

Commit 749117c, ``make gds`` at four threads (synthesis at 1297ef7's RTL,
73,723 cells), then ``signoff run signoff/buxton_iqe.toml`` whole. This is the
first run of the flow that CI now runs: scan flops before placement and 16
chains stitched after global placement, estimates with the kit's extraction
rules, a second repair on the legal placement, functional and shift mode after
the tree, setup and hold repaired together on the global route, long nets on
M4 to M7, detailed routing, the repair stage on the routed block, filler and
the merged GDS.

================================= ================ ================
figure                            slow corner      note
================================= ================ ================
setup, placement                  +43.8 ps         estimate
setup, global route (ideal clock) +13.4 ps
setup / hold after the tree       +19.1 / +10.0 ps
setup / hold, global route        +16.6 / +14.4 ps after repair
setup / hold, routed              +18.1 / +7.3 ps  extracted
setup / hold after the repair     +13.2 / +10.1 ps extracted
router violations                 0                wiring faults 0
slew over 80 ps (data) or 50 ps   354 pins         after the repair
(clock)
================================= ================ ================

The flow took 15 minutes from the power grid to the GDS; detailed routing took
3 minutes and the repair on the routed block 8. The final block has 117,108
cells, 102,561 fillers and decaps and 8,814 taps; utilization without fillers is
73.2% (62% at the start), and SLVT cells are 1.8% of the cells. The final
netlist is proved equal to the RTL (``make equiv-layout``), all 16 chains flush
on it, and the floorplan (24 items) and final layout (12 items) checks pass.

Clock figures on the routed block, with the grade's derates:

========== ========== ============ ========= ===========
corner     clock      insertion    skew      target
========== ========== ============ ========= ===========
slow       clk        423.2 ps     97.6 ps   380, 60 ps
slow       clk_lite   497.9 ps     19.6 ps   450, 60 ps
fast       clk        253.5 ps     54.1 ps
fast       clk_lite   298.6 ps     13.5 ps
========== ========== ============ ========= ===========

The latest registers were those behind one wait slot's clock gate, about 100 ps
behind the earliest; 98% of the registers lay within 74 ps. The clock-layer
report lists 847 clock nets above the leaves, of which 34 have 0.3 to 4.7 um of
wire below M6 beyond 1 um of a pin, all of them short nets between cells that
stand side by side.

Sign-off
--------

The whole run took about 80 minutes at four jobs. The synthesized netlist was
rebuilt while it ran (a constraint change), after the checks that read it
(size, structure, equivalence, rtl, crossings) had finished; the later bench
runs on the netlists passed on the new one, which is proved equal to the RTL.

The verdict was SIGNOFF FAIL, with 20 checks passed:

============ ========================================================
verdict      checks
============ ========================================================
PASS         lock, placement, size, grid, design, equiv, lvs, rtl,
             bench, crossings, corners, routing, power, coverage,
             macros, gatesim, drc, mutants, goals
FAIL         structure, slack, electrical, ir
ERROR        sdc, exceptions, constrained, clocks (time-out), record
N/A          frozen, rebuilt, antenna, levels, faults
============ ========================================================

Excerpts of the report::

    FAIL  slack        37 of 45 items passed, 1213 s
            fail setup/func/SS: -1.0033 ns (at least 0), scan_en to u_fault/gen_input[1].u_input_gate/u_icg/SE; 16850 of 62936 endpoints miss
            fail hold/func/FF: -0.026568 ns (at least 0), u_fetch/r_data_q[125]$_DFF_P_/QN to u_fetch/u_prefetch/u_macro/wd_in[125]; 2037 of 62933 endpoints miss
            fail removal/shift/FF: -0.006423 ns (at least 0), u_reset_ctl/engine_rst_copy_n$_DFF_P_/QN to u_core_reset_lite_sync/u_stage2/SETN
    FAIL  electrical   6 of 13 items passed, 1209 s
            fail slew/func/SS: 412 pins over; worst load_slew58756/A 0.3002 ns (at most 0.08)
            fail port_buffers: 7 ports meet logic with no buffer or pad between: lk_req_data[32], lk_req_data[38], ...
    FAIL  ir           0 of 2 items passed, 2295 s
            fail drop/VDD: 3.018 % (at most 2), 21.1 mV at u_ctx_cache/u_tag3/u_macro (100.693, 142.128)
            fail drop/VSS: 3.5659 % (at most 2), 25 mV at u_fault/u_record_hi/u_macro (206.378, 150.816)
    PASS  drc          3 of 3 items passed, 4653 s
            note: 66324 markers lie in 15 rules that stock blocks break too, and are not judged
    ERROR sdc          0 of 1 items passed, 4858 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The four checks that share the constraint audit timed out: the audit had
covered 1,442 of the block's 3,346 ports in 60 minutes. The record check
needs a first row in ``runs/signoff.csv``, which a run with ``--record``
writes.

Failures by class:

* Structure: 22 constant outputs and 134 unread inputs had no ``[[allow]]``
  entry (AXI4 fields fixed by the design, reserved descriptor bits, response
  bit 0, register byte offsets). The entries now stand in the configuration
  with their reasons.
* Slack, setup: functional mode timed ``scan_en`` into every scan flop and
  clock gate at the core clock (-1.0 ns at SS, 16,850 endpoints), since the
  layout had held it low in a constraint file of its own. Functional mode's
  constraints now hold it low, as the layout did.
* Slack, hold: -26.6 ps at the fast corner on 2,037 endpoints, nearly all SRAM
  data and address inputs, whose timing view is typical at every corner; -7.2
  ps at the typical corner on 37; a removal check of the engine-reset
  synchronizer in shift mode at the fast corner by -6.4 ps. The layout had
  repaired hold at the slow corner alone. The route and repair stages now also
  time both modes at the fast corner.
* Electrical: 412 pins over the slew limits at the slow corner, mostly the
  inputs of buffers at the far end of long wires; and 7 lookup-port inputs
  whose port buffer the repairs had taken out.
* IR drop: 3.0% on VDD and 3.6% on VSS at SRAMs near the north edge, against
  2%. The M8 and M9 straps now stand twice as dense.
