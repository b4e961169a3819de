route-4: fast-corner hold, faster clock tree, denser supply mesh
================================================================

Commit 4c8a2ec (layout files as of 9b6df9c), ``make gds`` at four threads into
its own folder, then the sign-off command with ``-D pd=`` that folder. It
answers the first whole sign-off run (route-3): functional mode's constraints
hold ``scan_en`` low, the route and repair stages also time both modes at the
fast corner, the clock tree uses SLVT buffers with larger and copied clock
gates, and the M8 and M9 straps stand twice as dense. Synthesis of the frozen
RTL gives 73,515 cells.

================================= ============ ============
figure                            route-3      route-4
================================= ============ ============
setup, placement (estimate)       +43.8 ps     +51.6 ps
setup after the tree (estimate)   +19.1 ps     -180.2 ps
setup / hold, global route        +16.6 /      +15.5 /
after repair                      +14.4 ps     +21.2 ps
hold at the fast corner, global   not timed    +7.4 ps
route after repair
setup / hold, routed              +18.1 /      +20.0 /
                                  +7.3 ps      +14.9 ps
setup / hold after the repair on  +13.2 /      +19.9 /
the routed block                  +10.1 ps     +15.2 ps
hold at the fast corner, same     not timed    +8.0 ps
slew misses after the repair      354          270
router violations, wiring faults  0, 0         0, 0
detailed route / repair stage     3 / 8 min    10 / 13 min
================================= ============ ============

After the tree the placement estimate shows -180 ps, where the SLVT tree
clocks some registers earlier than before; setup and hold repaired together on
the global route win it back, as in the trial with the same tree. Hold at the
fast corner took 10,766 ps of negative slack on the global route before repair.

Clock figures on the routed block, with the grade's derates (make
clock-corners):

========== ========== ============ ========= ===========
corner     clock      insertion    skew      target
========== ========== ============ ========= ===========
slow       clk        331.4 ps     70.3 ps   380, 60 ps
slow       clk_lite   414.2 ps     20.9 ps   450, 60 ps
fast       clk        222.1 ps     52.0 ps
fast       clk_lite   254.0 ps     14.2 ps
========== ========== ============ ========= ===========

Insertion now meets both targets; skew misses by 10 ps at the slow corner. A
third attempt on skew, a 35 ps bound with leaf clusters of at most 20 um, gave
66.5 ps in one trial and 68.7 ps in another, whose repair on the routed block
then lost setup (+0.6 ps against +19.9), so this run keeps the 45 ps bound.

The final block has 127,218 cells (18,098 um2), 98,460 fillers and decaps and
8,814 taps; utilization without fillers is 74.8% against 62% at the start, and
SLVT cells are 4.9%. The own checks on it: floorplan 24 of 24, final layout 12
of 12, the final netlist proved equal to the RTL, 16 of 16 chains flushed,
pending figures 11 of 11 with the slew row listed; the clock-layer report flags
45 of 682 clock nets above the leaves with 0.3 to 4.3 um below M6.

Sign-off
--------

``signoff run signoff/buxton_iqe.toml -D pd=build/pd-r6 --record`` with
every check but the four that share the constraint audit, at four jobs, took
53 minutes; its ``--record`` wrote ``runs/signoff.csv``. The verdict was
SIGNOFF FAIL with 22 checks passed and two failed:

============ ========================================================
verdict      checks
============ ========================================================
PASS         lock, size, placement, structure, design, grid, equiv,
             crossings, lvs, parasitics, corners, bench, rtl,
             coverage, power, macros, ir, routing, gatesim, drc,
             mutants, goals
FAIL         slack (one hold endpoint), electrical
not run      sdc, exceptions, constrained, clocks (run apart)
N/A          frozen, rebuilt, antenna, levels, faults, record
============ ========================================================

=================== ========== ========== ========== ============
slack, ns           SS         TT         FF         mode
=================== ========== ========== ========== ============
setup               +0.0221    +0.1417    +0.1882    func
hold                +0.0128    +0.0085    -0.0004    func
setup               +6.4386    +6.7256    +6.8857    shift
hold                +0.0128    +0.0085    -0.0004    shift
=================== ========== ========== ========== ============

Excerpts of the report::

    FAIL  electrical   6 of 13 items passed, 725 s
            fail slew/func/SS: 4587 pins over; worst wire93197/A 0.2768 ns (at most 0.08), wire93194/A 0.265 ns (at most 0.08)
            fail slew/func/FF: 202 pins over; worst wire93194/A 0.2461 ns (at most 0.08), wire93197/A 0.2444 ns (at most 0.08)
            fail port_buffers: 16 ports meet logic with no buffer or pad between: lk_req_data[56], lk_req_pasid[0], ...
    FAIL  slack        43 of 45 items passed, 730 s
            fail hold/func/FF: -0.000406 ns (at least 0), u_scoreboard/occupied_q[155]$_DFF_P_/QN to u_scoreboard/s2_devid_copy[16][2]$_DFF_P_/SI; 1 of 42456 endpoints miss
    PASS  ir           2 of 2 items passed, 1515 s
            drop/VDD 1.2604 % (at most 2), drop/VSS 1.5141 % (at most 2)
    PASS  drc          3 of 3 items passed, 3169 s
            note: 82307 markers lie in rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3201 s
            30 of 30 caught; control 20 of 20 caught
    figures: synth_cells=73515 die_area_um2=54787 core_area_um2=51964 cell_area_um2=18098 wire_length_um=1.1601e+06 power_mw=173.31 period_ns=0.909 setup_slack_ns=0.022149 hold_slack_ns=-0.000406

Of the 4,587 pins over the slew limit at the slow corner, 4,030 are SE pins of
scan flops and clock gates on the scan_en tree, with slews up to 148 ps. Both
modes hold scan_en constant, so the repairs see no slew on the tree, and they
had sized its buffers down to BUFx2 (the placement builds it of BUFx4), while
the clock gates' SE pins hang on repair buffers with 85 um of wire. Timed with
scan_en free, the routed block of this run has 6,746 SE pins over the limit. A
trial that lets the first repairs buffer the port's nets under case analysis
(``repair_design -case_ports``) and keeps the tree's buffers from the repairs
(dont_touch) had 184 on its routed block, with +6.4 ps of setup and +5.0 ps of
fast-corner hold; it is not yet in the flow. The other pins are the far ends
of long wires, as the layout's own count (270) shows.

The four checks that share the constraint audit ran apart, in a configuration
that included this one and set ``patience = 10``, at two jobs. All four passed,
after 2 hours 3 minutes, most of it the audit of each port in both modes::

    PASS  exceptions   3 of 3 items passed, 7401 s
    PASS  constrained  19 of 19 items passed, 7401 s
            note: timed by set_max_delay alone, with no port budget: lite_rst_n, rst_n
    PASS  clocks       13 of 13 items passed, 7402 s
    PASS  sdc          22 of 22 items passed, 7405 s
    figures: timed_endpoints=87597 exceptions=10 excepted_endpoints=2778 max_delays_ns=10.909

The configuration now sets ``patience = 10`` itself. Over both runs the
layout of route-4 passes 26 checks and fails two: slack on one hold endpoint
at the fast corner and electrical.
A trial that keeps every port buffer through the repairs
(``set_opt_config -keep_port_buffers 1`` before ``buffer_ports``) routed with
+3.5 ps of setup after the repair stage and is not yet judged by the sign-off
command.
