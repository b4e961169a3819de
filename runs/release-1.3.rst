release-1.3: run route-14, release 1.3
======================================

Release 1.3 is commit 65c8f74. It mends one defect of STATUS: IQ_STOPPED
followed IQE, ITE and IFE a core cycle late, so a register read in that cycle
showed an error bit with IQ_STOPPED clear, or IQ_STOPPED still set after the
bits were cleared. Decode registered IQ_STOPPED from the OR of the registered
error bits. Now only the disabled-and-drained term is registered, and
IQ_STOPPED is its OR with the error bits themselves, so the two change in the
same core cycle. No other register, queue or status behaviour changed.

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of it with
``build/`` empty (run route-14): synthesis, the layout at four threads to the
GDS, the sign-off command at four jobs and every own check. It gave
``SIGNOFF PASS buxton_iqe: 27 passed`` (not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record) and ``sign-off command exit 0, own checks exit
0``, in about 104 minutes: 26 for synthesis and layout, 72 for the sign-off
command and 6 for the own checks, with other runs on the machine. The clone
stood where the locked files are not beside it, so the command's lock check
had nothing to compare. ``signoff lock`` in the working checkout of the same
commit gave ``LOCK PASS`` (30 locked files equal, no pending row off the
locked list). ``make handoff`` then ran in the same clone on that layout
(below).

Route-14's final DEF and GDS are the same files, byte for byte, as those of dev
build r14d (SHA-256 409f0355... and 0e203c43...).

The sign-off command's summary, in the order its checks ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 39 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  crossings    6 of 6 items passed, 175 s
    PASS  lvs          7 of 7 items passed, 382 s
    PASS  equiv        6 of 6 items passed, 605 s
    PASS  rtl          6 of 6 items passed, 626 s
    PASS  bench        15 of 15 items passed, 716 s
    PASS  parasitics   3 of 3 items passed, 797 s
    PASS  electrical   13 of 13 items passed, 797 s
    PASS  slack        45 of 45 items passed, 801 s
    PASS  corners      11 of 11 items passed, 801 s
    PASS  coverage     4 of 4 items passed, 899 s
    PASS  power        3 of 3 items passed, 990 s
    PASS  ir           2 of 2 items passed, 1526 s
    PASS  routing      6 of 6 items passed, 2196 s
    PASS  macros       23 of 23 items passed, 2412 s
    PASS  gatesim      24 of 24 items passed, 3133 s
    PASS  drc          3 of 3 items passed, 4075 s
    PASS  exceptions   3 of 3 items passed, 4246 s
    PASS  clocks       13 of 13 items passed, 4248 s
    PASS  constrained  19 of 19 items passed, 4248 s
    PASS  sdc          22 of 22 items passed, 4251 s
    PASS  mutants      2 of 2 items passed, 4295 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS buxton_iqe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures line::

    bench_devtlb_cycles_per_inv=12.883 bench_decode_cycles_per_desc=1 bench_lookup_latency_cycles=4 synth_cells=75308 die_area_um2=54787 core_area_um2=51964 cell_area_um2=17773 wire_length_um=1.1778e+06 power_mw=171.99 period_ns=0.909 setup_slack_ns=0.036596 hold_slack_ns=0.007406 timed_endpoints=1.1128e+05 exceptions=9 excepted_endpoints=2778 max_delays_ns=10.909

The mutant draw caught 30 of 30 and 20 of 20 in control logic, and coverage
stayed at 100% of lines and branches.

The test
--------

Every STATUS read in every bench run now fails the run if it shows IQE, ITE or
IFE without IQ_STOPPED, or IQ_STOPPED with IQ_EN set and no error bit. A write
can also read STATUS beside it, 0 to 2 ``clk_lite`` cycles after it is taken,
which is the only way to meet the cycle in which a clear takes effect. The
``errors`` run adds 48 rounds each of causes 1, 2 and 6 and of a fetch error:
the bad descriptor after 0 to 3 good ones, STATUS polled back to back from 0
to 2 cycles after the tail write, then cleared with the read beside the
write. The ``timeout`` run adds 40 rounds of ITE, 20 after a joint reset of 40
cycles and 20 after one of 41, because a timeout keeps its phase against
``clk_lite`` until the next joint reset.

On the RTL of release 1.2 (commit becf239, with ``+keep_going``):

======== ======================== ======= =================================== ================================ =============
run      kind                     rounds  error bit shown without IQ_STOPPED  IQ_STOPPED left after the clear  rounds failed
======== ======================== ======= =================================== ================================ =============
errors   cause 1                  48      4                                   16                               18
errors   cause 2                  48      4                                   16                               20
errors   cause 6                  48      5                                   16                               19
errors   fetch error              48      6                                   16                               19
timeout  ITE, reset of 40 cycles  20      0                                   7                                7
timeout  ITE, reset of 41 cycles  20      6                                   7                                13
======== ======================== ======= =================================== ================================ =============

The first failing lines::

    FAIL test_errors .478 s: BENCH FAIL cycle 11678: STATUS reads 00000001: an error bit without IQ_STOPPED
    FAIL test_timeout 4.08 s: BENCH FAIL cycle 164760: STATUS reads 00000100: IQ_STOPPED with IQ_EN set and no error bit

The other ten runs passed. With the fix all twelve pass, in 30.8 s in
Verilator (25.1 s before the new rounds) and 19.4 s in the four-state
simulator, and every unit bench passes.

In RTL simulation the register domain samples the core's values just after the
shared clock edge, because ``clk_lite`` comes from a flop; in the block the
divided clock arrives about 70 ps later and samples them before it. So the
simulator shows the old defect's setting direction only where an error sets on
a ``clk_lite`` edge, and its clearing direction only in the read beside the
write at offset 0, while the block would show the setting direction and not
the clearing one. The test meets both directions, and the fixed RTL agrees in
every cycle, but this difference between simulation and the block holds for
every core status that the register port reads.

Layout
------

The fix moved the placement, and two faults of the flow showed on the new one.

The route stage stopped before detailed routing (dev build r14a): its first
global route left one track of overflow on one M4 edge by the scoreboard
(195.5, 66.1 um), beside the root net of a gated clock. The repair on the
global route then reroutes the changed nets and the nets around congestion,
and that route, whose guides detailed routing follows, had no overflow, but
the stage had never read it. The stage now removes the first route's
congestion markers before the repair and gates on the markers left after it
(``route_overflow``); the first route's figure stays in the report as
``first_route_overflow``. On the tree stage's database with the layer
adjustment raised to 0.75, an incremental route that ended with overflow
stored markers, so the gate fails there.

The routed block of r14b left four clock pins over the 50 ps limit by the
sign-off extraction:

========================================= ======== ==========================================
pin                                       slew     net
========================================= ======== ==========================================
``clkbuf_2_0__f_clk/A``                   59.6 ps  ``clknet_1_0_0_clk``, BUFx24 driver
``clkbuf_2_1__f_clk/A``                   58.1 ps  the same net
``clkbuf_2_0_0_u_scoreboard__08264_/A``   51.0 ps  the root net of a scoreboard clock gate
``clkbuf_2_1_0_u_scoreboard__08264_/A``   50.8 ps  the same net
========================================= ======== ==========================================

The first net's loads stand 75 um west and 67 um east of its driver, so its
reach stayed under the tree stage's 80 um bound while its wire was about twice
that. Both drivers were already BUFx24, so the resize rounds could do nothing.
Such a driver now shares its loads with a copy of itself beside it, cut where
the two groups spread least, and the nets whose pins changed are routed again.
Three splits took the pins over the limit from 5 to 0, but the earlier
arrivals behind them took fast-corner hold from +10.1 to -0.5 ps (r14c), so
the routed-block repair now runs once more after any split (r14d, the
release's layout).

The tree came out with 650 balance buffers (133 in release 1.2), after the
tree stage had ended at -210.7 ps on paths from the PASID cache's data macros
to ``pair_data`` registers placed by the lookup port 180 um away; the repair on
the global route took it to +7.3 ps. Skew and insertion rose but stay within
their targets (below).

Before and after
----------------

Route-13 is release 1.2. Cells by class come from ``make cell-classes`` on each
final layout, setup and hold from the sign-off command at each mode and
corner, skew and insertion from ``make clock-corners``, and the rest from the
command's report.

======================================== ======================= =======================
figure                                   route-13 (1.2)          route-14 (1.3)
======================================== ======================= =======================
synthesized logic                        73,051                  73,315
repair buffers and inverters             25,582                  24,229
slew and load buffers                    2,762                   4,633
clock balance buffers                    133                     650
hold buffers                             9,165                   10,528
cells without taps, fill and spares      117,276                 120,013
standard-cell area, spares apart         17,423.6 um2            17,600.9 um2
starting utilization                     62.37%, 62.70% with     62.37%, 62.70% with
                                         spares                  spares
routed utilization, no fill (check)      73.5%                   73.9%, 74.20% with
                                                                 spares
SLVT share of the cells                  3.0%                    8.7%
farthest cell from a spare group         22.0 um                 21.7 um
power at the workload                    170.6 mW                172.0 mW
setup func SS / TT / FF                  +14.7/120.6/170.1 ps    +36.6/130.9/177.7 ps
hold func SS / TT / FF                   +25.5/15.1/6.6 ps       +24.7/14.6/7.4 ps
setup shift SS                           +6.43 ns                +6.15 ns
clk skew / insertion SS                  39.2 / 330.2 ps         54.2 / 362.6 ps
clk skew / insertion FF                  33.3 / 217.9 ps         45.8 / 246.2 ps
clk_lite skew / insertion SS             12.6 / 355.1 ps         29.0 / 435.4 ps
clk_lite skew / insertion FF             8.3 / 219.4 ps          17.4 / 272.8 ps
worst data slew (sign-off, SS)           79.4 ps                 79.7 ps
worst register clock pin slew (TT)       30.3 ps                 36.0 ps
port skew clk, SS                        28.8 ps                 24.9 ps
IR drop, worst rail                      1.51%                   1.53%
wire length                              1,113,500 um            1,177,820 um
DRC stock markers (116 of 578 windows)   72,752                  80,895
======================================== ======================= =======================

The worst setup path at the slow corner is now the scoreboard's skid gate
enable (``u_scoreboard/occupied_q[19]`` to ``u_skid_gate/u_icg/ENA``). The
layout's own timer gave +10.8 ps setup and +10.1 ps fast hold on the routed
block. The clk_lite insertion of 435.4 ps is 14.6 ps under its 450 ps target,
the least margin of the clock figures.

Own checks
----------

Every own check passed: the four-state reset check (1 passed), the floorplan
(24 passed, starting utilization 62.37% and 62.70% with spares), the final
layout (12 passed: 73.9% of the core without fillers, 120,013 logic cells and
1,584 spares, 8.7% SLVT, 16 chains of 1,326 or 1,327 flops on ``clk`` and 701
on ``clk_lite``), the routed figures against ``tb/pending`` (11 passed), the
scan flush (16 passed), the clock figures at both corners (8 passed), the
clock-layer report (2 passed), the spare list (written and read back, 1,584
cells, the farthest cell 21.7 um from a group) and the equivalence of the
final netlist (EQUIVALENT, exit 0).

Hand-off
--------

``make handoff`` on route-14's layout took about 12 minutes and wrote 18 files
into ``build/handoff``, each listed in its ``manifest.txt`` with size, SHA-256
prefix and source, and read each view back:

============================ =========== ================ =================================
file                         bytes       SHA-256 prefix   read back
============================ =========== ================ =================================
``buxton_iqe.gds``           176,194,374 0e203c432875a328 the final GDS as signed off
``buxton_iqe.lef``           4,209,066   d6fd54aa3eff1bac abstract of the final database
``buxton_iqe_func_slow.lib`` 8,708,443   ba1808450108ab22 6,630 figures, 0.27 / 1.26 ps
``buxton_iqe_func_fast.lib`` 8,584,017   94e6888c219ee2ca 6,630 figures, 0.11 / 0.75 ps
``buxton_iqe.spef``          183,744,227 d224c6d508176dcd timed by the constraint check
``buxton_iqe.v``             18,156,817  d9a2ff8de5b47b77 traced by the scan order check
``func_slow.sdc``            1,504,540   1f69f01f0020c9cb 6,632 figures, 0.000 ps
``func_fast.sdc``            1,485,664   ade409e787b91192 6,632 figures, 0.000 ps
``shift_slow.sdc``           1,505,160   f1f98bd6800bc908 6,634 figures, 0.000 ps
``shift_fast.sdc``           1,511,964   bfea79d419a3623e 6,634 figures, 0.000 ps
``grade.tcl``                1,507       2b3f09fc2b8e78a5 copy of the constraints' grade
``pin_order.txt``            171,239     b61b00199b61e9ae from the final DEF
``clock_layers.rpt``         106,754     6f441b5f67d67f96 0 clock nets flagged
``scan_chains.txt``          840,059     52fb99962d8a35ab 16 chains, 20,605 flops traced
``buxton_iqe_scan.def``      1,443,404   528495bae9049d93 the same chains in the same order
``spare_cells.txt``          98,797      83324f47e912f1c3 1,584 spares, against the DEF
``checks.txt``               1,426       aca82c62c302aae5 the check lines
``manifest.txt``                                          the list
============================ =========== ================ =================================

The pin order and the grade are the same files as route-13's. From
``checks.txt``::

    handoff_sdc_check: func slow worst setup slack 28.293 ps (block 28.293), worst hold slack 25.347 ps (block 25.347)
    handoff_sdc_check: func fast worst setup slack 180.503 ps (block 180.503), worst hold slack 10.079 ps (block 10.079)
    handoff_liberty_check: slow, 6630 figures compared, 4 left out; at worst 0.27 ps optimistic and 1.26 ps pessimistic; 0 outside 1.5 and 8.0 ps
    handoff_liberty_check: fast, 6630 figures compared, 4 left out; at worst 0.11 ps optimistic and 0.75 ps pessimistic; 0 outside 1.5 and 8.0 ps
    check_scan_order: 16 chains, 20605 of 20605 scan flops traced from scan_in to scan_out in buxton_iqe.v, scan_chains.txt, buxton_iqe_scan.def, every flop in the same order in all three; 1695 buffers and 56 inverters on the links, 0 links inverting
    spare_cells: spare cells read back: 1584

``make port-table`` on these views gives the register-port table of the
integration notes.

What was not run
----------------

The metal-only change flow was not run on this layout: its base digests are
release 1.2's. The wiring pictures of the plan (M6 and M7, the global route's
usage and the close-up) are still those of release 1.1; the floorplan, placed
and routed pictures are route-14's.
