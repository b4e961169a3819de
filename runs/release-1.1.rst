release-1.1: runs route-10, route-11 and route-12, release 1.1
==============================================================

Release 1.1 is commit 3b5196f (tag ``v1.1``). ``make signoff
SIGNOFF_FLAGS=--record`` ran on a fresh clone of it with ``build/`` empty (run
route-12): synthesis, the layout at four threads to the GDS, the sign-off
command at four jobs and every own check. It gave ``SIGNOFF PASS buxton_iqe:
28 passed`` (not applicable: frozen, antenna, rebuilt, levels, faults,
record) and ``sign-off command exit 0, own checks exit 0``, in 68 minutes: 13
for synthesis and layout, 54 for the sign-off command and 2 for the own
checks. ``make handoff`` then ran in the same clone on that layout, wrote all
17 files and read every view back (9 minutes, exit 0). ``.ci/run`` passed all
12 steps on another fresh clone of commit 3b5196f in 1,570 s, beside the
sign-off command.

Route-12's layout equals route-11's (commit 31d9b03) byte for byte, from the
synthesized netlist to the final DEF and GDS, and so does every figure of the
sign-off command's report. The commits between them change the hand-off's
make rules and Liberty session, the tool notes and records, and add to the
layout hooks a procedure that no layout stage calls. Route-11's layout in turn equals that of
trial r20g (record area-1). The RTL is release 1.0's and the testbench the one
held at commit baa7b15, whose netlist simulations pass.

Route-11 had signed off the same way (71 minutes), but its hand-off failed the
read-back of the SS Liberty view at one figure, and ``make handoff`` did not
stop on it (below). Tag ``v1.1`` stood on commit 31d9b03 until then, and now
stands on commit 3b5196f.

The sign-off command's summary of route-12, in the order its checks ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 37 s
    PASS  placement    4 of 4 items passed, 40 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  crossings    6 of 6 items passed, 225 s
    PASS  lvs          7 of 7 items passed, 336 s
    PASS  electrical   13 of 13 items passed, 473 s
    PASS  parasitics   3 of 3 items passed, 477 s
    PASS  equiv        6 of 6 items passed, 479 s
    PASS  slack        45 of 45 items passed, 480 s
    PASS  corners      11 of 11 items passed, 480 s
    PASS  coverage     4 of 4 items passed, 565 s
    PASS  power        3 of 3 items passed, 756 s
    PASS  rtl          6 of 6 items passed, 837 s
    PASS  ir           2 of 2 items passed, 1201 s
    PASS  routing      6 of 6 items passed, 1510 s
    PASS  bench        15 of 15 items passed, 1551 s
    PASS  macros       23 of 23 items passed, 1604 s
    PASS  gatesim      24 of 24 items passed, 2442 s
    PASS  exceptions   3 of 3 items passed, 2955 s
    PASS  constrained  19 of 19 items passed, 2956 s
    PASS  clocks       13 of 13 items passed, 2956 s
    PASS  sdc          22 of 22 items passed, 2958 s
    PASS  drc          3 of 3 items passed, 3160 s
    PASS  mutants      2 of 2 items passed, 3231 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS buxton_iqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures line::

    bench_devtlb_cycles_per_inv=12.883 bench_decode_cycles_per_desc=1 bench_lookup_latency_cycles=4 synth_cells=75308 die_area_um2=54787 core_area_um2=51964 cell_area_um2=17286 wire_length_um=1.1235e+06 power_mw=170.16 period_ns=0.909 setup_slack_ns=0.026565 hold_slack_ns=0.004613 timed_endpoints=1.1128e+05 exceptions=9 excepted_endpoints=2778 max_delays_ns=10.909

``runs/signoff.csv`` as the command wrote it in route-12 is the same file as
route-11's.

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
final layout, the rest from the sign-off command's report. Route-12's figures
are route-11's, on the same layout.

======================================== ======================= ====================
figure                                   route-9 (1.0)           route-12 (1.1)
======================================== ======================= ====================
synthesized logic                        73,106                  73,107
repair buffers and inverters             25,243                  24,989
slew and load buffers                    3,700                   3,886
scan-enable tree                         1,007                   1,309
port buffers                             3,074                   3,073
clock tree, SRAM and gate buffers        1,575                   1,577
clock balance buffers                    107                     48
channel repeaters                        304                     299
hold buffers                             32,714                  8,542
hold buffer area                         2,714.1 um2             644.7 um2
cells without taps and fill              141,156                 117,156
standard-cell area (sign-off)            19,364.1 um2            17,285.8 um2
utilization with macros, no fill         77.8%                   73.8%
power at the workload                    175.2 mW                170.2 mW
setup func SS / TT / FF                  +15.5/122.2/170.1 ps    +26.6/125.0/170.3 ps
hold func SS / TT / FF                   +23.2/15.3/6.0 ps       +23.3/15.4/4.6 ps
setup shift SS                           +6.36 ns                +6.42 ns
hold shift SS / TT / FF                  +23.2/15.3/6.0 ps       +24.7/15.4/5.2 ps
clk skew / insertion SS                  48.0 / 360.0 ps         45.9 / 347.0 ps
clk skew / insertion FF                  41.3 / 232.6 ps         31.0 / 217.7 ps
clk_lite skew / insertion SS             not recorded / 357.4 ps 13.8 / 364.7 ps
clk_lite insertion FF                    216.0 ps                220.8 ps
worst data slew (sign-off, SS)           79.2 ps                 76.6 ps
worst register clock pin slew            33.4 ps                 39.0 ps
clock pins over 50 ps (own count)        5, up to 58.5 ps        0
port skew clk, SS                        27.0 ps                 27.4 ps
IR drop, worst rail                      1.52%                   1.51%
wire length                              1,176,511 um            1,123,534 um
DRC violations / stock markers           0 / 80,646              0 / 78,514
bench processor time                     56.0 s (shared)         30.0 s (alone)
======================================== ======================= ====================

Setup and hold are the command's worst slacks in each mode and corner; skew and
insertion come from the own check ``make clock-corners`` on the layout's
extraction with the grade's derates. The hold slack at the fast corner fell from
6.0 to 4.6 ps, since the margins now keep only what each estimate can be
optimistic by; it stays met. The register clock pins' worst slew rose from 33.4
to 39.0 ps, on a leaf that the spread split, and stays under the 50 ps limit.

Own checks
----------

Every own check passed, in route-12 with the same lines as in route-11: the four-state reset check (1 passed), the floorplan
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

``make handoff`` on route-12's layout took 9 minutes and wrote 17 files into
``build/handoff``, each listed in its ``manifest.txt`` with size, SHA-256
prefix and source:

============================ =========== ================ =================================
file                         bytes       SHA-256 prefix   read back
============================ =========== ================ =================================
``buxton_iqe.gds``           170,593,980 4fef1783ab3d810d the final GDS as signed off
``buxton_iqe.lef``           3,677,776   68f9782b9a93f3ce abstract of the final database
``buxton_iqe_func_slow.lib`` 8,843,428   6d14754c7aa923d5 6,630 figures, 0.76 / 1.04 ps
``buxton_iqe_func_fast.lib`` 8,768,177   0fe8c3795c6c4648 6,630 figures, 0.74 / 0.63 ps
``buxton_iqe.spef``          175,848,094 9be2f4c4b360b887 timed by the constraint check
``buxton_iqe.v``             17,679,989  98a62f6c0db5464a traced by the scan order check
``func_slow.sdc``            1,490,324   80b45fd3f774bc00 6,632 figures, 0.000 ps
``func_fast.sdc``            1,498,396   fa0b5212bf20ee79 6,632 figures, 0.000 ps
``shift_slow.sdc``           1,485,096   4f91e6f3181f42e1 6,634 figures, 0.000 ps
``shift_fast.sdc``           1,545,404   f801637c7bdcdaa9 6,634 figures, 0.000 ps
``grade.tcl``                1,507       2b3f09fc2b8e78a5 copy of the constraints' grade
``pin_order.txt``            171,239     b61b00199b61e9ae from the final DEF
``clock_layers.rpt``         66,160      0a7576353b71a426 0 clock nets flagged
``scan_chains.txt``          840,065     e27ff530ae0bc8c8 16 chains, 20,605 flops traced
``buxton_iqe_scan.def``      1,443,410   7b8ef7995cce3eb5 the same chains in the same order
``checks.txt``               1,383       ec71acf48eb5b8a9 the check lines
``manifest.txt``                                          the list
============================ =========== ================ =================================

The Liberty views' figures are the worst optimism and pessimism against the
timing inside the block. Every other file is the same, byte for byte, as
route-11's. From ``checks.txt``::

    handoff_sdc_check: func slow worst setup slack 25.324 ps (block 25.324), worst hold slack 25.191 ps (block 25.191)
    handoff_sdc_check: func fast worst setup slack 171.398 ps (block 171.398), worst hold slack 6.105 ps (block 6.105)
    handoff_sdc_check: shift slow worst setup slack 6415.926 ps (block 6415.926), worst hold slack 26.053 ps (block 26.053)
    handoff_sdc_check: shift fast worst setup slack 6873.296 ps (block 6873.296), worst hold slack 6.084 ps (block 6.084)
    handoff_liberty_check: slow, 6630 figures compared, 4 left out; at worst 0.76 ps optimistic and 1.04 ps pessimistic; 0 outside 1.5 and 8.0 ps
    handoff_liberty_check: fast, 6630 figures compared, 4 left out; at worst 0.74 ps optimistic and 0.63 ps pessimistic; 0 outside 1.5 and 8.0 ps
    check_scan_order: 16 chains, 20605 of 20605 scan flops traced from scan_in to scan_out in buxton_iqe.v, scan_chains.txt, buxton_iqe_scan.def, every flop in the same order in all three; 2969 buffers and 1028 inverters on the links, 0 links inverting

``make port-table`` on these views prints the same register-port table as on
route-11's, which the integration notes hold.

Route-11's hand-off
~~~~~~~~~~~~~~~~~~~

On route-11 the SS Liberty view gave the hold time of ``iotlb_flt_valid[7]`` as
187.52 ps against 177.00 ps inside the block, 10.5 ps pessimistic against the
check's 8 ps (``1 outside 1.5 and 8.0 ps``); the FF view was at worst 6.07 ps
pessimistic. Its session stopped with an error, yet ``make handoff`` ended with
exit 0: the hand-off's macros ran each session and then grepped its summary
line, and the grep's status ended the recipe line, while the open timer also
exits 0 after a script error. Commit 61c892f mends both, and the same check on
route-11's views then stopped make (``Error 1`` on ``liberty_slow.passed``).

The cause (record joint-inputs): the path passes an AO32 cell whose A1 and B1
pins sit on one net. The router, which writes the views, timed such inputs as
switching together, and its early delay through the cell was 10 ps shorter
than the sign-off timer's, which times each input on its own. Commit 3b5196f
has the Liberty session time them one by one; route-11's views written again
at that commit, and route-12's, read back within 1.04 ps. Route-9's checks had
all passed on their own lines, so release 1.0's hand-off is not touched by the
make fault.

Not checked: the typical corner's figures apart from the command's; the mutant
draws at other seeds on this commit, since the RTL and testbench did not change;
a clone of tag ``v1.0`` was not built again in this job.
