release-1.2: run route-13, release 1.2
======================================

Release 1.2 is commit 6e6a7c5. It adds spare cells to release 1.1's layout and
changes no function: the RTL is release 1.1's and the testbench the one held at
commit baa7b15. ``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone
of it with ``build/`` empty (run route-13): synthesis, the layout at four
threads to the GDS, the sign-off command at four jobs and every own check. It
gave ``SIGNOFF PASS buxton_iqe: 28 passed`` (not applicable: frozen, antenna,
rebuilt, levels, faults, record) and ``sign-off command exit 0, own checks exit
0``, in 79 minutes: 13 for synthesis and layout, 65 for the sign-off command
and 1 for the own checks. ``make handoff`` then ran in the same clone on that
layout (below).

Route-13's final DEF is the same file, byte for byte, as that of dev build
dv3 (record balance-1), on which the metal-only trial of ``runs/eco-1.rst``
ran.

The sign-off command's summary, in the order its checks ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  lvs          7 of 7 items passed, 369 s
    PASS  crossings    6 of 6 items passed, 542 s
    PASS  coverage     4 of 4 items passed, 625 s
    PASS  equiv        6 of 6 items passed, 629 s
    PASS  electrical   13 of 13 items passed, 783 s
    PASS  parasitics   3 of 3 items passed, 784 s
    PASS  slack        45 of 45 items passed, 787 s
    PASS  corners      11 of 11 items passed, 787 s
    PASS  bench        15 of 15 items passed, 868 s
    PASS  rtl          6 of 6 items passed, 908 s
    PASS  power        3 of 3 items passed, 1146 s
    PASS  macros       23 of 23 items passed, 1382 s
    PASS  ir           2 of 2 items passed, 1582 s
    PASS  routing      6 of 6 items passed, 1711 s
    PASS  gatesim      24 of 24 items passed, 2827 s
    PASS  exceptions   3 of 3 items passed, 3753 s
    PASS  clocks       13 of 13 items passed, 3754 s
    PASS  constrained  19 of 19 items passed, 3754 s
    PASS  sdc          22 of 22 items passed, 3757 s
    PASS  drc          3 of 3 items passed, 3809 s
    PASS  mutants      2 of 2 items passed, 3905 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS buxton_iqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures line::

    bench_devtlb_cycles_per_inv=12.883 bench_decode_cycles_per_desc=1 bench_lookup_latency_cycles=4 synth_cells=75308 die_area_um2=54787 core_area_um2=51964 cell_area_um2=17596 wire_length_um=1.1135e+06 power_mw=170.59 period_ns=0.909 setup_slack_ns=0.014748 hold_slack_ns=0.006642 timed_endpoints=1.1128e+05 exceptions=9 excepted_endpoints=2778 max_delays_ns=10.909

The command's ``cell_area_um2`` counts the spare cells: 17,596 um2 is
17,423.6 um2 of the block's own cells and 171.9 um2 of spares, against the
limit of 17,900 um2 plus the spare area.

Spare cells
-----------

The placement stage put 88 groups of 18 cells (plan, Spare cells), 37 on the
lattice and 51 added where the lattice left row area beyond reach. From the
spare list of the final DEF (``make check-spares``):

=============== ===== ==========
cell            count area (um2)
=============== ===== ==========
NAND2x1         264   23.1
NOR2x1          264   23.1
AOI21x1         88    10.3
OAI21x1         88    10.3
AOI22x1         88    12.8
OAI22x1         88    12.8
XOR2x1          88    15.4
INVx2           88    5.1
INVx1           88    3.8
BUFx4f          88    10.3
HB1xp67         88    5.1
SDFHx1          88    32.1
TIELOx1         88    3.8
TIEHIx1         88    3.8
total           1,584 171.9
=============== ===== ==========

The farthest standard cell stands 22.0 um from the centre of its nearest
group (``load_slew49450``), under the limit of 25 um, and the spares are 0.99%
of the standard-cell area. The list read back against the final and the
placed DEF, so no spare was moved, resized or untied after placement, every
spare output is open and each tie net reaches only its own group. Their
leakage at the typical corner is 1.506 uW of the block's 3,059.6 uW of cell
and macro leakage (0.049%, ``make spare-power``), and so about 0.001% of the
170.6 mW that the command gives for the workload, which counts them.

Before and after
----------------

Route-12 is release 1.1. Cells by class come from ``make cell-classes`` on each
final layout, setup and hold from the sign-off command at each mode and
corner, skew and insertion from ``make clock-corners`` with the grade's
derates, and the rest from the command's report. Route-12's tie cells, which
its record's table left out, are the same 326 of the same netlist.

======================================== ======================= =======================
figure                                   route-12 (1.1)          route-13 (1.2)
======================================== ======================= =======================
spare groups / cells                     none                    88 / 1,584
spare area                               none                    171.9 um2 (0.99%)
synthesized logic                        73,107                  73,051
tie cells                                326                     326
repair buffers and inverters             24,989                  25,582
slew and load buffers                    3,886                   2,762
scan-enable tree                         1,309                   1,279
port buffers                             3,073                   3,017
clock tree, SRAM and gate buffers        1,577                   1,676
clock balance buffers                    48                      133
channel repeaters                        299                     285
hold buffers                             8,542                   9,165
hold buffer area                         644.7 um2               698.0 um2
cells without taps, fill and spares      117,156                 117,276
standard-cell area, spares apart         17,285.8 um2            17,423.6 um2
starting utilization                     62.37%                  62.37%, 62.70% with
                                                                 spares
routed utilization, no fill              73.8%                   74.02%, 74.35% with
                                                                 spares
power at the workload                    170.2 mW                170.6 mW
setup func SS / TT / FF                  +26.6/125.0/170.3 ps    +14.7/120.6/170.1 ps
hold func SS / TT / FF                   +23.3/15.4/4.6 ps       +25.5/15.1/6.6 ps
setup shift SS                           +6.42 ns                +6.43 ns
hold shift SS / TT / FF                  +24.7/15.4/5.2 ps       +25.5/15.1/6.6 ps
clk skew / insertion SS                  45.9 / 347.0 ps         39.2 / 330.2 ps
clk skew / insertion FF                  31.0 / 217.7 ps         33.3 / 217.9 ps
clk_lite skew / insertion SS             13.8 / 364.7 ps         12.6 / 355.1 ps
clk_lite skew / insertion FF             not recorded / 220.8 ps 8.3 / 219.4 ps
worst data slew (sign-off, SS)           76.6 ps                 79.4 ps
worst register clock pin slew (TT)       39.0 ps                 30.3 ps
port skew clk, SS                        27.4 ps                 28.8 ps
IR drop, worst rail                      1.51%                   1.51%
wire length                              1,123,534 um            1,113,500 um
DRC violations / stock markers           0 / 78,514              0 / 72,752
======================================== ======================= =======================

Setup at the slow corner fell from +26.6 to +14.7 ps, on a path from the
register unit's page request base to the page request unit's output address
(``u_regs/prq_base_low[12]`` to ``u_prq/out_addr_q[63]``), and the worst data
slew rose to 79.4 ps on ``rebuffer59143/A``, under the 80 ps limit. Both come
from a placement that the groups moved; neither path runs through a spare.
The layout's own timer gave +11.1 ps setup and +10.0 ps fast hold on the
routed block (route-12: +11.5 and +10.0). Hold buffers rose by 623 to 9,165,
under the limit of 12,000, and the balance buffers from 48 to 133
(record balance-1).

Own checks
----------

Every own check passed: the four-state reset check (1 passed), the floorplan
(24 passed, starting utilization 62.37%), the final layout (12 passed: 73.5%
of the core without fillers, 117,276 logic cells and 1,584 spares, 3.0% SLVT,
16 chains of 1,326 or 1,327 flops on ``clk`` and 701 on ``clk_lite``), the
routed figures against ``tb/pending`` (11 passed), the scan flush (16
passed), the clock figures at both corners (8 passed), the clock-layer report
(2 passed), the spare list (written and read back, 1,584 cells) and the
equivalence of the final netlist (EQUIVALENT, exit 0). The floorplan check of
commit 5be008b, run later on the same layout, gives the starting utilization
with the spares, 62.70%.

Hand-off
--------

``make handoff`` on route-13's layout took 15 minutes and wrote 18 files into
``build/handoff``, each listed in its ``manifest.txt`` with size, SHA-256
prefix and source, and read each view back:

============================ =========== ================ =================================
file                         bytes       SHA-256 prefix   read back
============================ =========== ================ =================================
``buxton_iqe.gds``           165,976,844 65c1a2c7820b6167 the final GDS as signed off
``buxton_iqe.lef``           3,612,509   66bf9a562bbc8058 abstract of the final database
``buxton_iqe_func_slow.lib`` 8,782,418   19f6d8fcb3ec9cfe 6,630 figures, 0.35 / 1.10 ps
``buxton_iqe_func_fast.lib`` 8,612,025   7f8529d5c9b93f1e 6,630 figures, 0.15 / 0.61 ps
``buxton_iqe.spef``          172,879,629 e3af66bfd143a517 timed by the constraint check
``buxton_iqe.v``             17,817,534  684e8078ecfff8f1 traced by the scan order check
``func_slow.sdc``            1,540,828   dbdb3d60a0aaf42b 6,632 figures, 0.000 ps
``func_fast.sdc``            1,543,912   cd70d3060c35ea9c 6,632 figures, 0.000 ps
``shift_slow.sdc``           1,498,472   a887c2041e44d2c6 6,634 figures, 0.000 ps
``shift_fast.sdc``           1,465,148   f5250996792f0bc9 6,634 figures, 0.000 ps
``grade.tcl``                1,507       2b3f09fc2b8e78a5 copy of the constraints' grade
``pin_order.txt``            171,239     b61b00199b61e9ae from the final DEF
``clock_layers.rpt``         74,244      86b7978c8b4292e3 0 clock nets flagged
``scan_chains.txt``          840,065     454a744e97262ed7 16 chains, 20,605 flops traced
``buxton_iqe_scan.def``      1,443,410   9afc06c02c90b98e the same chains in the same order
``spare_cells.txt``          98,780      8360ca065daefc90 1,584 spares, against the DEF
``checks.txt``               1,427       80e2ce19e5776532 the check lines
``manifest.txt``                                          the list
============================ =========== ================ =================================

The pin order and the grade are the same files as route-12's. From
``checks.txt``::

    handoff_sdc_check: func slow worst setup slack 11.447 ps (block 11.447), worst hold slack 25.594 ps (block 25.594)
    handoff_sdc_check: func fast worst setup slack 171.657 ps (block 171.657), worst hold slack 10.038 ps (block 10.038)
    handoff_sdc_check: shift slow worst setup slack 6425.333 ps (block 6425.333), worst hold slack 25.594 ps (block 25.594)
    handoff_sdc_check: shift fast worst setup slack 6879.427 ps (block 6879.427), worst hold slack 10.038 ps (block 10.038)
    handoff_liberty_check: slow, 6630 figures compared, 4 left out; at worst 0.35 ps optimistic and 1.10 ps pessimistic; 0 outside 1.5 and 8.0 ps
    handoff_liberty_check: fast, 6630 figures compared, 4 left out; at worst 0.15 ps optimistic and 0.61 ps pessimistic; 0 outside 1.5 and 8.0 ps
    check_scan_order: 16 chains, 20605 of 20605 scan flops traced from scan_in to scan_out in buxton_iqe.v, scan_chains.txt, buxton_iqe_scan.def, every flop in the same order in all three; 3206 buffers and 976 inverters on the links, 0 links inverting
    spare_cells: spare cells read back: 1584

The hand-off of commit 6e6a7c5 reads the spare list back against the final
DEF. ``make check-spares`` in the same run read it back against the placed
DEF too, which the hand-off of commit 5be008b also does.
