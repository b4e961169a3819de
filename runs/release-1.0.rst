release-1.0: route-9, SIGNOFF PASS
==================================

Release 1.0 is commit 192ea7f (tag ``v1.0``). ``make signoff
SIGNOFF_FLAGS=--record`` ran on a fresh clone of it with ``build/`` empty:
synthesis of the RTL with the reserved-bit check, the layout at four threads to
the GDS, the sign-off command at four jobs and the project's own checks. It
gave ``SIGNOFF PASS buxton_iqe`` with 28 checks passed, and every own check
passed (see below for how they ran). The layout took 33 minutes and the
sign-off command 1 hour 47 minutes, on a machine that also ran the mutant
draws of ``runs/mutants-seeds.rst``. ``make handoff`` then wrote and read back
the hand-off views from that layout (the last section).

Three runs led there. Run route-7, ``make signoff`` on a fresh clone of commit
d58c7e1, passed in the same way, but its build folder was lost with the
machine before ``make handoff`` was recorded. Run route-8, the same on commit
8358d2a, which adds bench cases for the mutant draws at seeds 1 to 5 on the
same RTL and flow, made the same layout (the same stage figures, the same
clock, slack, power and area figures as route-7) and failed only the netlist
simulations::

    FAIL  gatesim      22 of 24 items passed, 4339 s
            fail synth/test=joint_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 2578: s_axil_rvalid with no read accepted, after: [2575] test mode entered
            fail final/test=joint_reset: fails from seed2, seed3: BENCH FAIL cycle 2943: s_axil_bvalid with no write accepted, after: [2936] mark 000007e1
    SIGNOFF FAIL buxton_iqe (not signed off): 27 passed; failed: gatesim

The cause was in the testbench. The new ``joint_reset`` cases enter test mode,
which clocks the register domain with ``clk``, at any falling ``clk`` edge.
When that edge began a cycle with ``lite_phase`` low, the register master had
already put noise on the AXI4-Lite inputs for that cycle, as it does in every
such cycle, and the slave took it at the first edge in test mode as a read or
a write. Whether the edge fell there depended on the initial values of
registers without a reset, so the RTL passed at zero initial values and failed
at random ones (seeds 1 and 2), as the netlists did. Commit 192ea7f enters test
mode, as it already left it, in a cycle with ``lite_phase`` high. All twelve
runs then passed on the RTL at zero, all-ones and random initial values (seeds
1 to 3), and ``joint_reset`` and ``late_completion`` on both route-8 netlists
at all four settings that the command uses.

The sign-off command's lines in route-9 (the ``--record`` figures are in
``runs/signoff.csv``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 71 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  structure    7 of 7 items passed, 118 s
    PASS  grid         7 of 7 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  lvs          7 of 7 items passed, 489 s
    PASS  crossings    6 of 6 items passed, 740 s
    PASS  coverage     4 of 4 items passed, 1524 s
    PASS  electrical   13 of 13 items passed, 1743 s
    PASS  parasitics   3 of 3 items passed, 1751 s
    PASS  corners      11 of 11 items passed, 1757 s
    PASS  slack        45 of 45 items passed, 1759 s
    PASS  power        3 of 3 items passed, 1831 s
    PASS  ir           2 of 2 items passed, 2299 s
    PASS  rtl          6 of 6 items passed, 2344 s
    PASS  bench        15 of 15 items passed, 2347 s
    PASS  routing      6 of 6 items passed, 3319 s
    PASS  macros       23 of 23 items passed, 3872 s
    PASS  gatesim      24 of 24 items passed, 4188 s
    PASS  drc          3 of 3 items passed, 5743 s
    PASS  mutants      2 of 2 items passed, 6129 s
    PASS  exceptions   3 of 3 items passed, 6412 s
    PASS  clocks       13 of 13 items passed, 6414 s
    PASS  constrained  19 of 19 items passed, 6414 s
    PASS  sdc          22 of 22 items passed, 6419 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS buxton_iqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack by mode and corner, by the sign-off command, in ps:

====== ====== ======== ========
mode   corner setup    hold
====== ====== ======== ========
func   SS     +15.5    +23.2
func   TT     +122.2   +15.3
func   FF     +170.1   +6.0
shift  SS     +6,358.4 +23.2
shift  TT     +6,671.7 +15.3
shift  FF     +6,844.8 +6.0
====== ====== ======== ========

The five worst setup paths at SS (functional mode):

=============================================== ================================================ ========
start                                           end                                              slack ps
=============================================== ================================================ ========
``u_regs/prq_base_low[12]`` QN                  ``u_prq/out_addr_q[59]`` D                       +15.5
``u_regs/prq_base_low[12]`` QN                  ``u_prq/out_addr_q[62]`` D                       +17.0
``u_pasid_cache/u_data2/u_macro`` rd_out[76]    ``u_pasid_cache/pair_data[204]`` D               +18.7
``u_regs/flt_base_low[12]`` QN                  ``u_fault/out_addr_q[63]`` D                     +23.4
``u_regs/prq_base_low[12]`` QN                  ``u_prq/out_addr_q[61]`` D                       +24.3
=============================================== ================================================ ========

The five worst hold paths at FF (functional mode; shift mode has the same
three worst), all scan links into SI pins:

=============================================== ================================================ ========
start                                           end                                              slack ps
=============================================== ================================================ ========
``u_iotlb_inv/queue_read_pointer[0]`` QN        ``u_iotlb_inv/payload[78]`` SI                   +6.0
``u_wait/g_slot[3].addr_value[55]`` QN          ``u_wait/g_slot[2].addr_value[55]`` SI           +6.2
``u_wait/status_wr_data[10]`` QN                ``u_wait/g_slot[2].data_value[14]`` SI           +6.4
``u_pasid_cache/pair_data[57]`` QN              ``u_iotlb_inv/payload[38]`` SI                   +8.0
``u_wait/status_wr_addr[60]`` QN                ``u_wait/g_slot[2].data_value[12]`` SI           +8.0
=============================================== ================================================ ========

Slew, by the sign-off command: no pin over its limit in either mode at any
corner; the worst is ``hold80127/Y`` at 79.2 ps against 80 ps (SS), and
``rebuffer11972/A`` at 71.1 ps at FF. The command holds every pin to the 80 ps
limit there, the clock buffer inputs too. The layout's own timer, on the same
extraction, holds clock pins to 50 ps and counts five clock buffer inputs over
it (up to 58.5 ps); ``signoff/pending`` lists that as ``routed_max_slew``
(below).

Own checks: the four-state reset check (3,000 cycles), the
floorplan (24 passed) and final layout (12 passed: 77.3% utilization against
62% at the start, SLVT 2.8%, 16 chains of 1,326 to 1,327 flops on clk and 701
on clk_lite), the routed figures against ``signoff/pending`` (11 passed, the
slew count as listed), the scan flush on the final netlist (16 passed), the
clock figures at both corners, no clock net above the leaves below M6 (0 of
822 flagged), and the final netlist proved equal to the RTL.

============ ============== ============== ============== ==============
clock        slow skew      slow insertion fast skew      fast insertion
============ ============== ============== ============== ==============
clk          48.0 ps        360.0 ps       41.3 ps        232.6 ps
clk_lite     13.2 ps        357.4 ps       9.1 ps         216.0 ps
target       60 ps          380 / 450 ps   60 ps          380 / 450 ps
============ ============== ============== ============== ==============

IR drop 1.26% on VDD and 1.52% on VSS (2% per rail), power 175.2 mW at the
workload. The bench note says its runs took 56 s together on the shared
machine, against the 40 s that keeps gate simulation and mutants quick; the
command passed both.

The own checks of that ``make signoff`` call did not run to their end there.
While the sign-off command ran, a second make in the same clone, for the
floorplan picture, was started with the layout folder named by its absolute
path. The stages' stamps hold their command lines, so that make took every
stage as changed and laid the block out again in the same folder, and the own
checks, which began once the sign-off command had passed, found the stamps
changed in turn. Both were stopped at 17:36, after the reset, floorplan and
final layout checks had passed. Every database and view of the layout then
still equalled route-8's byte for byte (and so the files that the sign-off
command had read), except the repair stage's report, which the second make had
begun to write. The own checks were then run again alone in that clone with the
command line of ``make signoff``; make redid the routed stages from their
stamps, to the same files again, and every check passed (the figures above)
in 30 minutes.

Causes and fixes
----------------

Scan enable. Functional mode holds ``scan_en`` at 0 and shift mode held it at
1, so no check reached the SE pins and the timer gave the scan-enable tree no
slew. That left 56 pins over the limit in route-5. Shift mode now keeps
``scan_en`` a timed input with the shift budget. The sign-off command's slack
check then counts every SE pin among its endpoints (40,954 lines in shift mode
at SS in trial r18b, worst hold +60.9 ps), and the ordinary repairs see the
tree. The special repair of the test nets on the global route is gone, and
``test_mode``, which both modes still hold, keeps its one repair at
placement. Trial r18 came out with 8,300 fewer cells than route-5.

Clock nets below M6. The router keeps a net to the layers of its rule as far
as it can. In trial r17 one trunk net changed M6 tracks beside a stack of grid
vias, where the double spacing left no room for the jog on M7, and took it on
M3 to M5 for 0.48 um. Routing the net again as it was gave the same jog; with
the spacing rule taken off the net it stayed on M6 and M7. The route and
repair stages now do that for each clock net that the router's own report
lists, in up to three rounds. Trials r18 (1 net), r19 (8) and r19b (4 in the
repair stage) ended with none, by the router's report and by ``make
clock-layers`` on the routed, repaired and final DEFs.

Slew on the sign-off's extraction. In trial r18 the sign-off command found one
register D pin at 80.7 ps, which the flow had at 77.8 ps. The net is 67 um
long behind a BUFx3. The flow's timer, given the sign-off's SPEF, reads 80.7
ps too; the flow's own extraction gives that net 15.73 fF and 1,201 ohm against
15.98 fF and 1,217 ohm. The repair stage now extracts the block with OpenROAD's
extractor as the sign-off does, and each net over a limit there gets its
driver one size larger. A repair_design on those parasitics (trial r19) added
buffers whose own nets had no wire estimate and came out at 124 and 131 ps, so
the step only sizes.

Reserved descriptor bits. Fetch now keeps whole descriptors (75,308 cells
from synthesis against 73,515, 590 more flip-flops, 11,624 um2 of standard
cells), which at the frozen outline is 62.37% at the start. The floorplan
keeps the frozen 597 rows rather than sizing the outline from the netlist,
which would have grown the die to 55,145 um2.

Clock slew behind the largest buffer. With the new RTL the tree builder drew
a few nets above the leaves of 120 to 200 um in the gated branches of
``iotlb_inv`` and ``wait`` and on clk's second level, driven by BUFx24. After
detailed routing their loads see 52 to 60 ps against the 50 ps clock limit.
Three attempts beside the existing driver sizing missed, so the miss stays
listed:

======== ====================================== ==========================================
trial    change                                 result
======== ====================================== ==========================================
r19c     no tree net over 80 um                 798 slew misses on the global route and
                                                1,016 on the routed block, the repair
                                                still at 481 after 34 rounds; stopped
r19d     a repeater halfway to the loads of a   latest clk register at 383.5 ps on the
         net at the largest driver              global route against the 380 ps
                                                insertion target; stopped
r19e     twice the width on trunk nets over     6 clock pins (up to 58.0 ps) and one data
         100 um                                 pin (84.5 ps) over on OpenROAD's
                                                extraction after the repair
======== ====================================== ==========================================

Trials
------

Figures of the flow's own extraction after the repair on the routed block, at
the slow corner, unless stated. "Sign-off" columns are the sign-off command's
``--only slack,electrical`` on that layout.

====== ============================== ======== ========= ========= ======== =========================
trial  change                         setup ps fast hold cells     slew     sign-off
                                               ps                  pins
====== ============================== ======== ========= ========= ======== =========================
r17    (route-5 flow, test nets on    +14.7    +12.0     139,306   5        electrical: 3 pins, 84.0
       the global route)                                                    ps
r18    scan_en timed in shift mode;   +21.0    +12.0     130,986   0        slack passed (setup +25.6,
       clock nets mended                                                    hold +5.2 ps); electrical:
                                                                            1 pin, 80.7 ps
r18b   r18 with the repair on         +21.0    +12.0     130,986   0        every item passed
       OpenROAD's extraction
r19    RTL with the reserved-bit      +11.4    +10.5     141,158   12       not run
       check; repair_design on that
       extraction
r19b   sizing alone on that           +11.4    +8.0      141,156   5        not run
       extraction
====== ============================== ======== ========= ========= ======== =========================

r18's clock figures (``make clock-corners``): skew 43.0 ps slow and 28.1 ps
fast, insertion 325.1 / 424.3 ps slow and 208.6 / 257.6 ps fast.

Not run or not checked
----------------------

The trials r19c to r19e were stopped once their result was clear; they ran with
uncommitted variants of the route and tree scripts on top of commit 43bb919,
and the scripts went back to the committed ones.

Hand-off
--------

``make handoff`` then ran in the same clone on the route-9 layout in 18 minutes.
It wrote these files into ``build/handoff``, listed with their sizes in
``manifest.txt`` beside the start of each file's SHA-256:

======================== =========== ================ ==========================================
file                     bytes       SHA-256 (start)  read back by
======================== =========== ================ ==========================================
``buxton_iqe.gds``       184,704,632 9a3bdb6f44598006 a copy of the final GDS, which the sign-off
                                                      command's DRC and LVS read
``buxton_iqe.lef``       3,605,149   8caca6bebf753d14 read as a library cell in its session and
                                                      held against the block: outline 331.020 x
                                                      165.510 um, 3,348 pins with their
                                                      directions, supply pins on M9, 108
                                                      reserved M7 stripes left open
``buxton_iqe_func_slow`` 8,884,951   5923657e7f2a24ac read as a library in its session (one cell,
``.lib``                                              3,346 pins for 3,346 signal ports), then
                                                      timed alone at the top against the block:
                                                      6,630 figures, at worst 0.44 ps optimistic
                                                      and 5.03 ps pessimistic (limits 1.5, 8 ps)
``buxton_iqe_func_fast`` 8,678,984   22a6580bb6e5b1e9 the same: 0.25 ps optimistic and 5.36 ps
``.lib``                                              pessimistic
``buxton_iqe.spef``      186,012,680 c22b9855c7b27fe7 counted against the routed nets (145,041
                                                      nets with parasitics for 145,035 routed
                                                      signal nets), and read by every
                                                      constraint and view check
``buxton_iqe.v``         19,596,288  d183d1b73600bf2c a copy of the final netlist, which the
                                                      sign-off command's equivalence and LVS
                                                      read; read by every constraint and view
                                                      check
``func_slow.sdc``        1,511,436   154d559529756b2e read alone with the netlist and SPEF:
                                                      worst setup 11.303 ps and hold 27.438 ps,
                                                      as the block's; 6,632 port figures, 0.000
                                                      ps apart at most
``func_fast.sdc``        1,548,264   583f68c68b84c22a the same: 170.928 and 8.676 ps
``shift_slow.sdc``       1,538,600   a5a9166e68873bdc the same: 6,346.760 and 27.438 ps (6,634
                                                      figures)
``shift_fast.sdc``       1,538,716   53b076f692611397 the same: 6,839.263 and 8.676 ps
``grade.tcl``            1,507       2b3f09fc2b8e78a5 a copy of the constraints' grade script,
                                                      which the written constraints already
                                                      resolve
``pin_order.txt``        171,239     b61b00199b61e9ae written from the final DEF, whose PINS
                                                      section it must read whole: 3,346 signal
                                                      pins on one edge each (west 1,276, north
                                                      817, east 1,216, south 37), 52 supply
                                                      shapes
``clock_layers.rpt``     70,976      dd4d31db1994e8bb a copy of the clock-layer report on the
                                                      final DEF: 0 of 822 nets flagged
``checks.txt``           1,134       82320a2fe33423e3 the summary lines of the six checks above
======================== =========== ================ ==========================================

The summary lines of its checks (``checks.txt``)::

    handoff_sdc_check: func slow worst setup slack 11.303 ps (block 11.303), worst hold slack 27.438 ps (block 27.438)
    handoff_sdc_check: func slow 6632 figures compared, largest difference 0.000 ps, 0 over 0.5 ps
    handoff_sdc_check: func fast worst setup slack 170.928 ps (block 170.928), worst hold slack 8.676 ps (block 8.676)
    handoff_sdc_check: func fast 6632 figures compared, largest difference 0.000 ps, 0 over 0.5 ps
    handoff_sdc_check: shift slow worst setup slack 6346.760 ps (block 6346.760), worst hold slack 27.438 ps (block 27.438)
    handoff_sdc_check: shift slow 6634 figures compared, largest difference 0.000 ps, 0 over 0.5 ps
    handoff_sdc_check: shift fast worst setup slack 6839.263 ps (block 6839.263), worst hold slack 8.676 ps (block 8.676)
    handoff_sdc_check: shift fast 6634 figures compared, largest difference 0.000 ps, 0 over 0.5 ps
    handoff_liberty_check: slow, 6630 figures compared, 4 left out; at worst 0.44 ps optimistic and 5.03 ps pessimistic; 0 outside 1.5 and 8.0 ps
    handoff_liberty_check: fast, 6630 figures compared, 4 left out; at worst 0.25 ps optimistic and 5.36 ps pessimistic; 0 outside 1.5 and 8.0 ps

The same target on the route-8 layout, whose files are the same byte for byte,
wrote every view with the same size and hash, at commit 8358d2a, whose
hand-off scripts are those of 192ea7f.


The hand-off folder does not carry the scan order file. The integration notes
name it in the layout folder (``build/pd/scan_chains.txt``).
