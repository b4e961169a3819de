route-5: channel repeaters, clock balance and rules, the first make signoff
===========================================================================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit b9f5605,
with ``build/`` empty: synthesis of the frozen RTL, the layout at four threads
to the GDS, the sign-off command at four jobs and the project's own checks. The
layout came out equal to that of trial r14b, run in the working copy from the
same scripts, down to the repair stage's report. It answers the open items of
route-4: the slew misses on the scan_en tree and at the far ends of long wires,
the lookup inputs without a port buffer, one hold endpoint at the fast corner,
clock skew, the clock nets below M6 and the missing clock-net rule.

Causes and fixes
----------------

Scan enable and test mode. Both modes hold ``scan_en`` and ``test_mode``
constant, so the timer gives their nets no slew, and the repairs had shrunk
the scan-enable tree to BUFx2. Placement now repairs those nets once with the
case analysis lifted and keeps every buffer on them from resizing. The tied
outputs (22, among them ``m_axi_awlen``), whose BUFx2 drivers gave 125 ps at
the port load, get a BUFx6f.

Port buffers. ``set_opt_config -keep_port_buffers 1`` before ``buffer_ports``
keeps the buffers of the lookup inputs that the repairs had removed.

Long wires. Of the 557 non-SE pins over the limit in route-4, about 150 nets
ran 170 to 230 um along the south macro row, for example from the PASID
cache's pair registers east of the cache block to the lookup port in the west
strip, driven by a BUFx24 with no buffer possible over the macros. The
channels between the macro pairs held no cell at all, because the detailed
placer takes their density limit as a full blockage. The route stage now
lifts those limits and puts a BUFx6f in a channel every 85 um along such nets
(246 repeaters on 126 nets), kept from removal.

Hold at the fast corner. The flow's fast scenes now read the constraints with
the fast role, so they carry the grade's 3% clock derate, and both repairs keep
12 ps of hold in hand. In route-4 the sign-off extraction had put the capture
clock of the failing scan path 8 ps later than the flow's.

Clock skew. On the global route the register arrivals follow the routed
block's closely (correlation 0.98 over 19,320 registers in route-4, against
0.41 for the placement estimate), so the route stage delays early leaves there:
a BUFx4 in front of each leaf buffer or clock gate whose registers lie more
than 36 ps before the latest, in rounds with incremental global routes. Ahead
of that, drivers of clock nets whose slew on the global route is over 40 ps
take the next size. Detailed routing then made the deepest gated branches of
the scoreboard and the wait unit up to 25 ps later, which is why the window
keeps 24 ps in hand.

Clock layers and rule. Each clock net above the leaves now gets its own layer
rule, M6 to M7, which the balance buffers' nets take over, and a double-spacing
rule on M6 and M7. Before, incremental global routes had taken a trunk net
52 um down to M4 and M5 (trial r12).

Trials
------

All from the same synthesis, four threads, figures of the flow's own
extraction at the slow corner after the repair on the routed block unless
stated. Skew is that of ``make clock-corners``.

======= ============================================ ======== ====== ===== ====== ==========
run     change                                       setup    fast   slew  skew   clock nets
                                                     ps       hold   pins  ps     below M6
======= ============================================ ======== ====== ===== ====== ==========
route-4 (before)                                     +19.9    +8.0   270   70.3   45 of 682
r8      test pins, port buffers, graded fast         +2.7     +12.1  13
        scenes, hold margin 12, channel repeaters
r8n     r8 with double spacing on the trunk nets     -0.0     +7.9                116 of 646 (routed)
        (no layer rule of their own), routed only
r10     r8, tied outputs, balance window 48 ps        +0.6    +12.0  22    59.7
r11     balance window 36 ps                          +12.5   +12.0  20    48.7   38 of 1083
r12     clock driver sizing before the balance        +20.8   +12.0  7     48.5   41 of 1261
r13     layer rule of each clock net above the        +6.0    +12.0  3     47.0   0 of 1163
        leaves
r14     double spacing on the same nets               +1.1    +12.1  2
r14b    repair keeps 10 ps of setup in hand           +12.5   +12.0  2     36.1   0
======= ============================================ ======== ====== ===== ====== ==========

In r14 the repair on the routed block went from +20.0 ps to +1.1 ps: its third
round put 184 repeaters on nets that had run long after detailed routing,
whose wires cost 21 ps, and the rounds after it only won back to +1.1. With a
setup margin of 10 ps it ended at +12.5 ps.

The release run
---------------

``make signoff`` took 1 hour 51 minutes: synthesis and the layout about 20
minutes (detailed routing 8 minutes, the repair on the routed block 2.5
minutes), the sign-off command 90 minutes at four jobs, the constraint audit
included this time, and the own checks the rest.

================================= ============ ============
figure                            route-4      route-5
================================= ============ ============
setup / hold, routed (own)        +20.0 /      +20.0 /
                                  +14.9 ps     +28.3 ps
hold at the fast corner, routed   not graded   +5.1 ps
setup after the repair (own)      +19.9 ps     +12.5 ps
fast-corner hold after it (own)   +8.0 ps      +12.0 ps
slew misses after it (own)        270          2
clk skew, slow / fast             70.3 / 52.0  36.1 / 32.9 ps
clk insertion, slow / fast        331.4 / 222  338.4 / 226 ps
clk_lite insertion, slow / fast   414.2 / 254  422.2 / 265 ps
clock nets below M6 (own report)  45 of 682    1 of 1,354
cells, cell area                  127,218,     139,273,
                                  18,098 um2   19,009 um2
final utilization, SLVT share     74.8%, 4.9%  76.6%, 5.4%
detailed route / repair stage     10 / 13 min  8 / 2.5 min
================================= ============ ============

The cells added are 809 balance buffers, 246 channel repeaters, about 5,500
more hold buffers for the graded fast corner and the wider margin, and the
kept port buffers.

Sign-off: ``SIGNOFF OPEN buxton_iqe (not signed off): 27 passed; open:
electrical``. Every failed item stands under a pending row::

    OPEN  electrical   9 of 13 items passed, 1387 s
            fail slew/func/SS: 56 pins over; worst scan_enable_buffer_365/A 0.1269 ns (at most 0.08), scan_enable_buffer_344/A 0.1268 ns (at most 0.08)
            fail slew/func/TT: 6 pins over; worst scan_enable_buffer_365/A 0.09206 ns (at most 0.08), scan_enable_buffer_344/A 0.09191 ns (at most 0.08)
            fail slew/shift/SS: 56 pins over (the same pins)
            fail slew/shift/TT: 6 pins over (the same pins)
    PASS  slack        45 of 45 items passed, 1394 s
    PASS  ir           2 of 2 items passed, 1924 s
    PASS  drc          3 of 3 items passed, 5039 s
            note: 81909 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5243 s
    PASS  exceptions, clocks, constrained, sdc   after 5407 s
    figures: synth_cells=73515 die_area_um2=54787 core_area_um2=51964 cell_area_um2=19009 wire_length_um=1.1437e+06 power_mw=174.06 period_ns=0.909 setup_slack_ns=0.025267 hold_slack_ns=0.011423

=================== ========== ========== ========== ============
slack, ns           SS         TT         FF         mode
=================== ========== ========== ========== ============
setup               +0.0253    +0.1357    +0.1833    func
hold                +0.0296    +0.0183    +0.0114    func
setup               +6.3394    +6.6467    +6.8156    shift
hold                +0.0296    +0.0183    +0.0114    shift
=================== ========== ========== ========== ============

The port buffers and hold at the fast corner, both failed in route-4, pass.
IR drop is 1.26% on VDD and 1.51% on VSS, power 174.1 mW on the workload at
the typical corner, mutants 30 of 30 and 20 of 20, coverage 100% of lines and
branches. The command's ``--record`` wrote ``runs/signoff.csv``.

Of the 56 slew misses, five are inputs of the scan-enable tree's lower
branches (up to 127 ps, each BUFx4 driving four far children), seven are SE
pins of clock gates on the scan_en net itself (up to 109 ps, behind a chain
of BUFx3 that the first repair left), about 30 are SE pins of scan flops just
over the limit (up to 84 ps), and about a dozen are data pins up to 104 ps.
The flow could not see the first three groups: both modes hold ``scan_en``
constant, and the case-lifted repair at placement found the nets within the
limit by the placement estimate. The layout's own count with the test pins
free gives 66 pins on the same block.

Own checks: the reset check, floorplan (24 of 24), final layout (12 of 12),
pending figures (11 of 11), scan flush (16 of 16 chains), clock figures (8 of
8) and equivalence of the final netlist passed. The clock-layer report failed:
``clknet_3_0__f_clk`` has 0.13 um below M6 beyond pin access after the repair
on the routed block, and signoff/pending of that commit no longer listed the
report, so ``make signoff`` exited with status 2. The row is back in the list.

``make handoff`` then wrote the views from this layout into
``build/handoff``.

After the release run
---------------------

Three attempts on the scan-enable slews, each judged by the layout's own count
with the test pins free on the routed block after the repair:

======= =============================================== ======== ====== ======
run     change                                          misses   setup  test
                                                                 ps     nets
======= =============================================== ======== ====== ======
route-5 (release)                                       66       +12.5  yes
r15     repair of all nets with the test pins free on   not      -66.8  
        the global route                                routed   at GR
r16     tree built of BUFx12f branches and BUFx6f       113      +11.2  yes
        leaves
r16b    r16 with the test nets repaired alone on the    68       +10.8  none
        global route
r17     route-5 with the test nets repaired alone on    5        +14.7  none
        the global route
======= =============================================== ======== ====== ======

The repair of all nets in r15 buffered 1,257 nets for margin and cost 86 ps,
so detailed routing would not start. The larger tree of r16 left the clock
gates' SE net of the scoreboard at 161 ps, and its repair stage in r16b left
66 data and clock pins, which is not yet understood. r17 holds every cell and
net but the test nets during their repair (dont_touch, lifted after it), and
is the flow at commit ef24966. The sign-off command's electrical check alone
on r17 (``signoff run ... -D pd=build/pd-r17 --only electrical``, after its
final stage) found 3 pins over at the slow corner and none at the typical::

    OPEN  electrical   11 of 13 items passed, 582 s
            fail slew/func/SS: 3 pins over; worst rebuffer27646/A 0.08402 ns (at most 0.08), load_slew58217/Y 0.08091 ns (at most 0.08)
            fail slew/shift/SS: 3 pins over; worst rebuffer27646/A 0.08402 ns (at most 0.08), load_slew58217/Y 0.08091 ns (at most 0.08)

The rest of the sign-off command has not run on r17. A slew margin of 10%
for the repair stage's electrical repair (trial r17b, repair stage alone on
r17's routed block) left the same 5 pins by the layout's own count, at
+13.5 ps of setup, and is not in the flow.
