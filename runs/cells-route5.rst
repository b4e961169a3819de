cells-route5: where the routed block's cells come from
======================================================

Synthesis of the frozen RTL gives 73,515 standard cells of 11,336 um2 (LEF
area). The final layout of run route-5 holds 139,273 cells of 19,009 um2
without taps and fill, so the layout adds 65,758 cells and 7,673 um2, and
utilization goes from 61.8% to 76.6%. This record counts every cell of that
layout by the step of the flow that made it, and judges the large classes
against their causes. Nothing in the flow was changed for it.

How the cells were counted
--------------------------

``scripts/cell_classes.py`` (``make cell-classes``) reads the synthesized
netlist, the DEF of every stage and the final netlist. A cell whose name is in
the synthesized netlist came from synthesis, since synthesis names survive the
flow. Every other cell is classed by the name that its command gives it
(``hold``, ``rebuffer``, ``load_slew``, ``input`` and ``output``,
``scan_enable_buffer_``, ``clkbuf_``, ``clock_balance``, ``channel_repeater``,
``TAP_``, ``PHY_EDGE_ROW_``, ``FILLER_``), and tie, tap and filler cells by
their LEF class. A name that no rule knows is listed as unclassified, and the
script then exits 1. The layout's commands draw their numbers from one counter
in each session, so the ranges of numbers also show which command of a stage
made the cells that remain.

``scripts/hold_buffers.tcl`` (``make hold-buffers``) times the repaired routed
block (``10_eco.odb``) on extracted parasitics, in both modes at both corners,
as the repair stage does. For each hold buffer it reads the worst hold slack
through it and its early delay. It then gives every hold buffer of the block
an early cell derate of zero and reads the slack again, which is the slack of
each string of buffers in series with no hold buffers at all. A string keeps
its largest buffers until that slack reaches the target, and the rest could
go. Where a path passes several strings, each string makes up the whole
shortfall alone, so the count errs low. The chosen sets are then checked by
timing the block once more with only their delays taken away.

The runs::

    make hold-buffers PD=<route-5>/pd CHECKS_DIR=build/checks-route5
    make cell-classes PD=<route-5>/pd SYNTH_DIR=<route-5>/synth \
      CHECKS_DIR=build/checks-route5 HOLD_TABLE=build/checks-route5/hold_buffers.tsv
    make cell-classes PD=<trial r17> CELL_STAGES="9_route 10_eco" \
      SYNTH_DIR=<route-5>/synth CHECKS_DIR=build/checks-r17

Each took under two minutes. Both scripts fail rather than report zero: a
missing stage DEF (``cannot read .../6_place.def: No such file or
directory``, exit 2 from make), a DEF cut short (``declares 242014
components and holds 96284``), a hold buffer renamed to ``mystery100000`` in
the DEF and the netlist (listed as unclassified, exit 1), a hold table from
another layout (``lists 31443 hold buffers and the layout holds 31445``), a
missing database (``10_eco.odb does not exist``) and a database without hold
buffers (``no hold buffers in .../6_place.odb``) each stopped the target.

Cells by class
--------------

Counts at each stage are those of the stage's DEF. Area is LEF area in the
final layout.

======================================= ======= ======== ======= ======= ======= ======= =======
class                                   cells   area     6_place 8_cts   9_route 10_eco  final
                                                um2
======================================= ======= ======== ======= ======= ======= ======= =======
synthesized logic                       71,626  12,819.0 71,770  71,638  71,626  71,626  71,626
tie cells                               453     19.8     453     453     453     453     453
scan-enable tree                        1,365   139.3    1,365   1,365   1,365   1,365   1,365
port buffers                            3,054   273.0    3,089   3,054   3,054   3,054   3,054
repair buffers and inverters            24,381  2,325.5  22,294  24,201  24,381  24,381  24,381
slew and load buffers                   4,381   450.7    1,969   5,561   4,018   4,381   4,381
clock tree buffers of the builder       1,389   253.2            1,389   1,389   1,389   1,389
clock buffers of SRAMs and gates        126     23.6             126     126     126     126
clock balance buffers                   809     82.6                     809     809     809
channel repeaters                       246     35.9                     246     246     246
hold buffers                            31,443  2,586.6          7,458   31,310  31,443  31,443
**cells without taps and fill**         139,273 19,009.1
taps and end caps                       8,814   257.0    8,814   8,814   8,814   8,814   8,814
fillers and decaps                      93,905  9,325.4                                  93,905
unclassified                            0
======================================= ======= ======== ======= ======= ======= ======= =======

Synthesis wrote 73,513 of these logic cells and two tie cells. The flow took
out 1,887 of them (1,276 inverters and 611 buffers, in the repairs at
placement) and changed the master of 26,611: 20,015 scan swaps (DFFHQN to
SDFH, no extra cells, +1,522 um2), 5,252 resizes (+85 um2) and 1,344 changes
of threshold voltage alone. The repairs at placement added 451 tie cells where
a tie held too many pins. Of the 7,673 um2 added, hold buffers take 2,587 um2,
repair buffers 2,326 um2, the scan swap 1,522 um2, slew buffers 451 um2,
clock buffers 359 um2, port buffers 273 um2, the scan-enable tree 139 um2,
channel repeaters 36 um2, and resizes and tie cells 105 um2, less the 124 um2
of the cells taken out.

Trial r17 (the route stage repairs the test nets alone) differs only in 31
slew buffers and two hold buffers, 139,306 cells and 19,011.6 um2.

Hold buffers
------------

Hold buffers are the largest class: 31,443 cells, 22.6% of the cells and
13.6% of the cell area. The tree stage added 7,458 of them at the slow corner
with 10 ps in hand, the repair on the global route 23,852 at both corners with
12 ps in hand, and the repair on the routed block 133. On the repaired block
the timer finds:

============ ============== ======== =========================
target       buffers that   area     worst hold without them
             could go       um2
============ ============== ======== =========================
12 ps        4,702          350.5    12.0 ps
8 ps         9,964          742.7    8.0 ps
4 ps         14,272         1,073.1  4.0 ps
0 ps         17,813         1,369.6  0.0 ps
============ ============== ======== =========================

So 13,111 buffers (1,019 um2) are bought by the 12 ps margin alone, and 4,702
more are not needed even with the margin. By the path that they delay:

============================== ======= ======== ========= ========= ===============
path                           cells   area     could go  could go  slack without
                                       um2      at 0 ps   at 12 ps  them, median
============================== ======= ======== ========= ========= ===============
scan link (flop to next SI)    14,384  1,156.8  9,483     730       -4.0 ps
scan link shared with logic    856     70.1     256       21        -10.9 ps
flop data input                10,149  864.0    4,954     2,055     -33.8 ps
SRAM input                     2,386   192.6    978       441       -24.3 ps
input port                     2,026   171.3    581       235       -36.7 ps
output port                    1,352   108.4    1,349     1,149     +14.5 ps
other logic                    290     23.3     212       71        +0.5 ps
============================== ======= ======== ========= ========= ===============

Scan links. About half the hold buffers sit between one scan flop's QN and the
next flop's SI. They follow the clock tree, not the length of the link:

======================= ====== ================ ============ ==========
link                    links  links with hold  hold         median
                               buffers          buffers      length
======================= ====== ================ ============ ==========
within one clock leaf   8,796  25               37           1.2 um
between clock leaves    11,203 9,234            15,203       1.5 um
======================= ====== ================ ============ ==========

A link between two leaf nets sees the clock path below their common point
once early (x0.9215 at the fast corner) and once late (x1.113), plus the 8 ps
uncertainty, and the launching flop's clock to QN (about 36 ps) does not cover
that. For example ``g_entry[31].devid[2]`` to ``g_entry[24].devid[2]`` of the
scoreboard crosses two gated branches, whose uncommon clock paths are 41 and
52 ps. The link carries one BUFx2 and has 25.0 ps of slack, about 11.5 ps
without it. Links within one leaf have the
same length and need nothing, so a chain order that lengthens links would not
help: a micron of wire adds well under a picosecond. The snake order stitches
chains after global placement, before the tree exists, and 56% of its links
cross leaves.

Flop data inputs, SRAM inputs and input ports. These are real: without their
buffers the paths miss by 20 to 50 ps at the fast corner. That is about the
skew that the 36 ps balance window leaves between branches, seen with the same
derates, and at the ports the minimum delay of zero from the mean clock
arrival. The SRAM inputs also carry the 10% early derate of their
typical-only view. The SRAM figures rest on the abstract model and are
estimates.

Output ports. All 1,352 came from the repair on the global route, and 1,149 of
them could go even at the 12 ps margin (the paths have +6 to +20 ps without
them). We have not found why that repair bought them. The port budgets'
reference register moved by under 4 ps between the route stage's view and the
repaired block, so that is not the cause.

Other large classes
-------------------

Repair buffers and inverters (``rebuffer``, 24,381 cells, 2,326 um2). By the
counter, 15,369 were made by the timing-driven global placement before the
port buffers (its log gives +2,201 um2 of repair, +17%), 3,468 by the setup
repair of the placement stage, 4,789 at the tree stage and 755 on the global
route. 1,139 sit on the ``scan_en`` and ``test_mode`` nets. The repairs also took
out buffers again (8,291 in the two setup repairs of placement, 6,465 at the
tree stage, 2,130 on the global route). The layout alone cannot tell how many of these the timing
needs.

Slew and load buffers (``load_slew`` and ``wire``, 4,381 cells, 451 um2). Half
of them (2,181) serve nets of the PASID cache, 975 its fill data. The fill
registers stand beside the lookup port in the west, and each bit runs 90 to
160 um to the four data macros, with up to 25 buffers on one bit. That is the
cost of the distance, not an excess that we can show.

Scan swap (20,015 flops, +1,522 um2), port buffers (3,054), the scan-enable
tree (1,365 BUFx4 and 1,167 repair buffers on its nets) and the clock buffers
(2,324 with the balance buffers) follow from full scan, the port rule and the
clock targets.

Area recovery
-------------

None of these items has been tried. Gains are from the counts above, at the
mean hold buffer area of 0.082 um2.

=== ===================================================== =================== ===============
#   item                                                  hold buffers        area
=== ===================================================== =================== ===============
1   restitch each chain after the clock tree, grouped by  about 12,800 fewer  about 1,050 um2
    clock leaf, before the tree stage's hold repair
2   take out the hold buffers that the routed block can   4,702               350 um2
    spare at 12 ps, then route the joined nets again
3   revisit the 12 ps margin once item 1 is in            5,262 at 8 ps       392 um2
4   allow the kit's hold cells (HB2xp67 to HB4xp67) in    strings of two to   not measured
    the hold repair                                       five BUFx2 become
                                                          one cell
5   a placement trial with less timing-driven buffering   not measured        up to 1,450 um2
                                                                              of rebuffers
=== ===================================================== =================== ===============

Item 1. With the chains' present membership, grouping each chain's flops by
leaf leaves 1,733 links between leaves (1,749 pairs of chain and leaf, less
the 16 chains) in place of 11,203. At today's 1.36 buffers per such link that
is about 2,400 buffers in place of 15,200. Ordering the leaf groups so that
each crossing goes from a later leaf to an earlier one would save more. The
chain list and the scan flush would then come from the tree stage's netlist.

Item 2. The 4,702 are spread over every stage's repairs (688 from the tree
stage, 4,001 from the global route, 13 from the routed repair) and include
1,149 of the output port buffers. Each string was judged on its own slack and
the whole set was checked on the timer at 12.0 ps, but wires that join after a
buffer goes must be routed and extracted again, and the slew limit checked.

Item 3. The margin was set for one short scan path whose capture clock the
sign-off extraction put 8 ps later than the flow's (run route-4). Scan links
also hold most of the margin's buffers (8,753 of the 13,111), so with item 1
most of them leave with their cause.

Item 4. ``dont_use`` bars every ``*xp*`` cell, the hold cells among them. At
the fast corner and 1.44 fF, a BUFx2 gives 13.9 ps for 0.073 um2 and an
HB4xp67 37.6 ps for 0.102 um2, with a 40 ps edge at the slow corner, inside the
80 ps limit. A string of three BUFx2 (0.219 um2) would become one HB4xp67.

Item 5. The placement log credits the timing-driven buffering with less work
for the later repairs, which the churn figures above do not bear out. Only a
trial can tell what it saves.

What was not checked
--------------------

The hold counts are the flow's own extraction and timer, not the sign-off
command's, whose fast-corner hold on route-5 was 11.4 ps against the flow's
12.0 ps. Taking the delay of a buffer away keeps its input pin and wires, so
item 2 and item 3 still need a real removal and a routed check. The hold
measurement was not run on trial r17, whose classes differ from route-5 by 33
cells.
