release-1.1: runs route-10 and route-11, release 1.1
====================================================

Release 1.1 is commit 31d9b03 (tag ``v1.1``). ``make signoff
SIGNOFF_FLAGS=--record`` ran on a fresh clone of it with ``build/`` empty (run
route-11): synthesis, the layout at four threads to the GDS, the sign-off
command at four jobs and every own check. It gave ``SIGNOFF PASS buxton_iqe:
28 passed`` (not applicable: frozen, antenna, rebuilt, levels, faults,
record) and ``own checks exit 0``, in 71 minutes: 12 for synthesis and layout,
58 for the sign-off command and the rest for the own checks. ``make handoff``
then ran in the same clone on that layout. The layout equals that of trial
r20g (record area-1) byte for byte from the synthesized netlist to the final
DEF. The RTL is release 1.0's and the testbench the one held at commit baa7b15,
whose netlist simulations pass here for the first time on a whole run.

The sign-off command's summary, in the order its checks ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    4 of 4 items passed, 40 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  crossings    6 of 6 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  lvs          7 of 7 items passed, 303 s
    PASS  coverage     4 of 4 items passed, 695 s
    PASS  parasitics   3 of 3 items passed, 702 s
    PASS  electrical   13 of 13 items passed, 703 s
    PASS  slack        45 of 45 items passed, 705 s
    PASS  corners      11 of 11 items passed, 705 s
    PASS  bench        15 of 15 items passed, 822 s
    PASS  rtl          6 of 6 items passed, 893 s
    PASS  power        3 of 3 items passed, 1005 s
    PASS  routing      6 of 6 items passed, 1038 s
    PASS  ir           2 of 2 items passed, 1276 s
    PASS  macros       23 of 23 items passed, 2161 s
    PASS  gatesim      24 of 24 items passed, 2202 s
    PASS  drc          3 of 3 items passed, 3154 s
    PASS  mutants      2 of 2 items passed, 3320 s
    PASS  exceptions   3 of 3 items passed, 3514 s
    PASS  constrained  19 of 19 items passed, 3515 s
    PASS  clocks       13 of 13 items passed, 3515 s
    PASS  sdc          22 of 22 items passed, 3517 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS buxton_iqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run route-10, the same on a fresh clone of commit 764e1d9, built the same
layout and then stopped at the sign-off command's first step::

    SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

The command takes one list, and while the testbench is held the locked
``tb/pending`` (one row ``*``) is that list. Commit 31d9b03 removes
``signoff/pending``, whose last row (``routed_max_slew``) had gone in 764e1d9,
and the own check of the routed figures reads ``tb/pending``, which names no own
key, so every routed figure must pass. The own checks of route-10 all passed on
the same layout.

Before and after
----------------

Route-9 is release 1.0. Cells by class come from ``make cell-classes`` on each
final layout, the rest from the sign-off command's report.

======================================== ================ ================
figure                                   route-9 (1.0)    route-11 (1.1)
======================================== ================ ================
synthesized logic                        73,106           73,107
repair buffers and inverters             25,243           24,989
slew and load buffers                    3,700            3,886
scan-enable tree                         1,007            1,309
port buffers                             3,074            3,073
clock tree, SRAM and gate buffers        1,575            1,577
clock balance buffers                    107              48
channel repeaters                        304              299
hold buffers                             32,714           8,542
hold buffer area                         2,714.1 um2      644.7 um2
cells without taps and fill              141,156          117,156
standard-cell area (sign-off)            19,364.1 um2     17,285.8 um2
utilization with macros, no fill         77.8%            73.8%
power at the workload                    175.2 mW         170.2 mW
setup func SS / TT / FF                  +15.5/122.2/170.1 ps  +26.6/125.0/170.3 ps
hold func SS / TT / FF                   +23.2/15.3/6.0 ps     +23.3/15.4/4.6 ps
setup shift SS                           +6.36 ns         +6.42 ns
hold shift SS / TT / FF                  +23.2/15.3/6.0 ps     +24.7/15.4/5.2 ps
clk skew / insertion SS                  48.0 / 360.0 ps  45.9 / 347.0 ps
clk skew / insertion FF                  41.3 / 232.6 ps  31.0 / 217.7 ps
clk_lite skew / insertion SS             not recorded / 357.4 ps  13.8 / 364.7 ps
clk_lite insertion FF                    216.0 ps         220.8 ps
worst data slew (sign-off, SS)           79.2 ps          76.6 ps
worst register clock pin slew            33.4 ps          39.0 ps
clock pins over 50 ps (own count)        5, up to 58.5 ps 0
port skew clk, SS                        27.0 ps          27.4 ps
IR drop, worst rail                      1.52%            1.51%
wire length                              1,176,511 um     1,123,534 um
DRC violations / stock markers           0 / 80,646       0 / 78,514
bench processor time                     56.0 s (shared)  30.0 s (alone)
======================================== ================ ================

Setup and hold are the command's worst slacks in each mode and corner; skew and
insertion come from the own check ``make clock-corners`` on the layout's
extraction with the grade's derates. The hold slack at the fast corner fell from
6.0 to 4.6 ps, since the margins now keep only what each estimate can be
optimistic by; it stays met. The register clock pins' worst slew rose from 33.4
to 39.0 ps, on a leaf that the spread split, and stays under the 50 ps limit.

Own checks
----------

Every own check passed: the four-state reset check (1 passed), the floorplan
(24 passed), the final layout (12 passed: 73.3% of the core with fillers left
out of the cells, 3.5% SLVT, 16 chains of 1,326 or 1,327 flops on ``clk`` and
701 on ``clk_lite``), the routed figures against ``tb/pending`` (11 passed,
setup +11.5 ps and fast hold +10.0 ps on the layout's extraction, no slew or
capacitance miss, no router violation or wiring fault), the scan flush (16
passed), the clock figures at both corners (8 passed), the clock-layer report
(2 passed) and the equivalence of the final netlist (EQUIVALENT, exit 0).

The chains follow the tree's leaves: 1,174 of the 20,589 links cross leaves,
and 713 of those carry 1,000 hold buffers, while 23 of the 19,415 links inside
a leaf carry 30. The trim took 2,910 hold buffers out on the routed block, and
the repair rounds after it added 187. Of the final block's 8,542 hold buffers,
4,499 delay flop data inputs, 1,580 SRAM inputs, 1,030 scan hops, 719 input
ports, 234 output ports and 480 other logic; the tree stage added 3,149, the
global route 5,206 and the routed block 187 (route-9: 8,849, 22,309 and
1,556).

Hand-off
--------

``make handoff`` took 9 minutes and wrote 17 files into ``build/handoff``,
each listed in its ``manifest.txt`` with size, SHA-256 prefix and source:

========================== =========== ================ ========================================
file                       bytes       SHA-256 prefix   read back
========================== =========== ================ ========================================
``buxton_iqe.gds``         170,593,980 4fef1783ab3d810d the final GDS as signed off
``buxton_iqe.lef``         3,677,776   68f9782b9a93f3ce abstract of the final database
``buxton_iqe_func_slow.lib`` 8,843,388 6a8b646553aa7b72 **fails**: 1 of 6,630 figures outside
``buxton_iqe_func_fast.lib`` 8,768,119 8d9040fe09ad13e4 6,630 figures, 0.74 / 6.07 ps
``buxton_iqe.spef``        175,848,094 9be2f4c4b360b887 timed by the constraint check
``buxton_iqe.v``           17,679,989  98a62f6c0db5464a traced by the scan order check
``func_slow.sdc``          1,490,324   80b45fd3f774bc00 6,632 figures, 0.000 ps
``func_fast.sdc``          1,498,396   fa0b5212bf20ee79 6,632 figures, 0.000 ps
``shift_slow.sdc``         1,485,096   4f91e6f3181f42e1 6,634 figures, 0.000 ps
``shift_fast.sdc``         1,545,404   f801637c7bdcdaa9 6,634 figures, 0.000 ps
``grade.tcl``              1,507       2b3f09fc2b8e78a5 copy of the constraints' grade
``pin_order.txt``          171,239     b61b00199b61e9ae from the final DEF
``clock_layers.rpt``       66,160      0a7576353b71a426 0 clock nets flagged
``scan_chains.txt``        840,065     e27ff530ae0bc8c8 16 chains, 20,605 flops traced
``buxton_iqe_scan.def``    1,443,410   7b8ef7995cce3eb5 the same chains in the same order
``checks.txt``, ``manifest.txt``                        the check lines and the list
========================== =========== ================ ========================================

From ``checks.txt``::

    handoff_sdc_check: func slow worst setup slack 25.324 ps (block 25.324), worst hold slack 25.191 ps (block 25.191)
    handoff_sdc_check: func fast worst setup slack 171.398 ps (block 171.398), worst hold slack 6.105 ps (block 6.105)
    handoff_liberty_check: slow, 6630 figures compared, 4 left out; at worst 0.76 ps optimistic and 10.52 ps pessimistic; 1 outside 1.5 and 8.0 ps
    handoff_liberty_check: fast, 6630 figures compared, 4 left out; at worst 0.74 ps optimistic and 6.07 ps pessimistic; 0 outside 1.5 and 8.0 ps
    check_scan_order: 16 chains, 20605 of 20605 scan flops traced from scan_in to scan_out in buxton_iqe.v, scan_chains.txt, buxton_iqe_scan.def, every flop in the same order in all three; 2969 buffers and 1028 inverters on the links, 0 links inverting

The SS Liberty view gives the hold time of ``iotlb_flt_valid[7]`` as 187.52 ps
against 177.00 ps inside the block, 10.5 ps pessimistic against the check's
8 ps. Its session stopped with an error, yet ``make handoff`` ended with exit
0: the hand-off's macros ran each session and then grepped its summary line,
and the grep's status ended the recipe line, while the open timer also exits 0
after a script error. Commit 61c892f mends both, and the same check on
route-11's views then stops make (``Error 1`` on ``liberty_slow.passed``). The
view is pessimistic, so a top built on it is safe there, but it stays an open
item, and release 1.1's hand-off is not fully read back. Route-9's checks had
all passed on their own lines, so release 1.0's hand-off is not touched by the
fault.

Not checked: the typical corner's figures apart from the command's; the mutant
draws at other seeds on this commit, since the RTL and testbench did not change;
a clone of tag ``v1.0`` was not built again in this job.
