eco-1: the count clear as a metal-only change on release 1.2's spare cells
==========================================================================

Trial eco-1 makes the next functional change, a write to UNMATCHED or DROPPED
that clears the count, on the routed layout of the release 1.2 candidate
(dev build dv3 of commit 6e6a7c5, whose final DEF is the same file, byte for
byte, as that of the release run route-13) without moving, adding or resizing
a cell. The change stands as a patch of the RTL, ``eco/counter_clear.patch``, which make
applies to a copy in ``build/eco/rtl``. ``make eco-gds eco-figures
BASE_PD=...`` then runs the stages of ``eco/eco.mk`` on the base:

#. synthesis of the patched RTL, with the design's own script and constraints;
#. the base's setup slack at every net and cell input (``eco/net_slack.tcl``);
#. the patch (``eco/extract_patch.py``): the registers whose next state
   changes, each mended by a select on one input of its old fan-in, or else by
   the new netlist's fan-in, cut where a net equals one of the layout, and
   every cut and select proved with z3;
#. the patch mapped onto the spare cell types, each gate put on the nearest
   free spare, and a spare buffer put behind the driver of each long or wide
   patch net (``eco/place_patch.py``);
#. the connections made on the base's database, the used spares' inputs taken
   off their tie nets (``eco/apply.tcl``), the changed nets routed in a session
   where every other net is held as special wiring (``eco/route.tcl``), their
   wiring spliced into the patched DEF (``eco/splice_def.py``), and the final
   database, netlist and GDS (``eco/final.tcl``, ``scripts/merge_gds.py``).

The whole chain took under two minutes after synthesis. The base's filler,
taps and spare cells stay as placed, so the DEF's COMPONENTS, PINS,
SPECIALNETS, BLOCKAGES and VIAS sections equal the base's byte for byte. The
testbench is held at commit baa7b15, so it was not run on the patched RTL or on
the trial's netlists.

The patch
---------

The patched RTL registers the clear strobes in the register domain with the
other write strobes (``wr_count_clear``, from the same ``write_effect`` decode
as ``wr_status_clear``), and each counter takes the clear in the core cycle of
``lite_take``, loading the misses or the drop of that cycle. Synthesis of it
gave 75,262 cells. Against the base's final netlist, 48 registers change
(``st_unmatched`` and both ``dropped_q``) and two are added
(``u_regs/wr_count_clear[1:0]``).

========================================== =====================
patch                                      eco-1
========================================== =====================
registers mended by a select               47, by 20 selects
registers from the new netlist's fan-in    3 (``st_unmatched[2]``, the
                                           two new flops)
gates mapped                               76 and 2 flops
gates by type                              29 NOR2, 19 INV, 15 NAND2, 4 OAI21,
                                           3 AOI21, 3 OAI22, 3 XOR2
cut nets, all proved                       28
========================================== =====================

A select adds its gates to every path through the pins that it takes over.
The first patch took the cheapest selects, most of them right at the
registers' data pins, and lost up to 400 ps at the counters (table below).
The patch now takes only selects whose pins keep 120 ps of setup slack in the
base, and the placement gives the nearest spares first to the gates in front
of the least slack. The miss count had no net of its own in either netlist,
so the patch rebuilt it behind the saturation of the 16-bit sum, four to six
spare gates deep. The trial patch therefore marks ``miss_count`` with
``(* keep *)``: synthesis then keeps the count apart from the sum, bits 0 and
1 of UNMATCHED take a select right at their data pins, two gates after the old
logic, and bit 2 takes the new netlist's fan-in.

Spares used
-----------

88 of the 1,320 spares were used (76 gates, 10 buffers and 2 flops), in 11
of the 88 groups (``spare_g07``, ``g08``, ``g16``, ``g29``, ``g39``, ``g40``,
``g66`` to ``g69`` and ``g82``). The distance is from the spare to the mean
position of the pins of each layout net that it joins, for a buffer to its
driver, and it is zero for the 12 gates that join only other gates of the
patch, so the means read low (NOR2x1 21.5 um and XOR2x1 25.8 um without
them). A stand-in is a
spare of another type with inputs joined (a NAND2 as an inverter, say).

=========== ===== ========== ============= ============
spare type  used  stand-ins  mean distance max distance
=========== ===== ========== ============= ============
NOR2x1      22    0          17.6 um       59.5 um
NAND2x1     17    5          11.3 um       38.3 um
INVx2       7     0          12.7 um       24.6 um
INVx1       3     3          12.3 um       19.1 um
OAI22x1     7     4          16.8 um       27.9 um
AOI22x1     6     6          14.7 um       29.4 um
AOI21x1     6     4          13.6 um       23.9 um
OAI21x1     5     3          11.4 um       16.4 um
XOR2x1      3     0          17.2 um       45.0 um
BUFx4f      10    0          7.5 um        22.7 um
SDFHx1      2     2          26.5 um       32.3 um
=========== ===== ========== ============= ============

The two flops are scan flops whose scan input and enable stay on the tie net,
clocked from the leaf net of the nearest register of ``clk_lite`` that shares
their clock in the new netlist (``clknet_leaf_23__05419_``). They stay off
the scan chains, since no stage edits a chain, so the change as tried would
leave two registers without scan, against the full-scan target. Nine gates that
are inverters stand on NAND2, NOR2, AOI21 and OAI21 spares, since a group has
two inverters and the patch needs 19. Eight long or wide nets found no free
buffer within 25 um of their driver, since a group has one.

Routing
-------

The router rerouted 75 nets of the base (the tie nets of the used spares, the
clock leaf of the two flops and the nets whose pins moved to the patch) and
routed the 88 new nets, with no violation after its third pass. Every other
net kept its wiring. Wire of the rerouted and new nets, by layer:

===== ========= =========
layer base      eco-1
===== ========= =========
M2    125.7 um  55.8 um
M3    162.4 um  41.4 um
M4    35.8 um   522.6 um
M5    111.8 um  1,315.9 um
M6    2.5 um    570.8 um
M7    0.0 um    357.1 um
===== ========= =========

M2 to M7 all changed, and the new pin accesses add V1 vias, so the change
needs new masks from V1 to M7. M1, M8, M9 and every base layer stay. A net
that gains or loses a pin is routed again whole, so the clock leaf that gained
the two flops (``clknet_leaf_23__05419_``, six registers of ``u_regs``
before), routed in this session as a signal net, went from 16 um, mostly on
M5, to 35 um, mostly on M6 and M7.

Timing
------

By the layout tool's timer on the final database (``make eco-figures``), the
new paths meet hold with 36.6 ps at the fast corner and 101.8 ps at the slow
one, and shift mode meets setup by 6.4 ns. Setup in functional mode misses at
the unmatched count alone:

============================= ======== ===========
endpoint (D pin)              base     eco-1
============================= ======== ===========
``st_unmatched[1]``           +139.6   -76.6 ps
``st_unmatched[0]``           +139.0   -60.8 ps
``st_unmatched[11]``          +87.3    -9.6 ps
``st_unmatched[2]``           +137.6   -6.1 ps
``st_unmatched[7]``           +94.0    -4.3 ps
``u_fault/dropped_q[2]``, the +190.1   +37.2 ps
worst of the DROPPED counts
============================= ======== ===========

The slew limit of 80 ps is broken at 132 pins of 59 cells (48 of them spares),
worst 136 ps, against none in the base: an x1 spare gate drives 10 to 30 um
of new wire and up to nine pins. Before the buffers the worst was 455 ps, on
the condition of the count clears, one NOR2 driving 23 pins.

Sign-off
--------

The sign-off command ran on the trial under the machine's sign-off lock, after
the release's own run::

    signoff run signoff/buxton_iqe_eco1.toml --only frozen,equiv,timing,drc,lvs \
      --out build/signoff/eco1 -j 4 -D base=BASE_PD

with ``BASE_PD`` the release candidate's layout folder. The configuration
keeps the limits of the block and its modes, macros, scan and crossing
entries, takes ``files.synth`` from the patched RTL's synthesis and the design
description from a copy of ``design.json`` that names the patched RTL, and
freezes the base's final DEF with ``keep = ["base_layers", "pins",
"outline"]``. The lines it gave, in the order its checks ended::

    PASS  frozen       3 of 3 items passed, 223 s
    PASS  lvs          7 of 7 items passed, 346 s
    PASS  equiv        6 of 6 items passed, 445 s
    PASS  parasitics   3 of 3 items passed, 514 s
    FAIL  electrical   9 of 13 items passed, 514 s
            fail slew/func/SS: 128 pins over; worst spare_g16_oai22/A1 0.1307 ns (at most 0.08), ...
            fail slew/func/TT: 40 pins over; worst spare_g16_oai22/A2 0.09309 ns (at most 0.08), ...
            fail slew/shift/SS: 128 pins over; worst spare_g16_oai22/A1 0.1307 ns (at most 0.08), ...
            fail slew/shift/TT: 40 pins over; worst spare_g16_oai22/A2 0.09309 ns (at most 0.08), ...
    FAIL  slack        44 of 45 items passed, 518 s
            fail setup/func/SS: -0.06195 ns (at least 0), u_scoreboard/cpl_miss_q[1]$_DFF_P_/QN to
            u_scoreboard/st_unmatched[1]$_SDFF_PP0_/D; 3 of 43768 endpoints miss, by 0.112 ns in all
    PASS  corners      11 of 11 items passed, 518 s
    PASS  drc          3 of 3 items passed, 2250 s
            note: the deck ran on 116 of the die's 578 windows; --seed draws others
            note: 72896 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 3652 s
    PASS  clocks       13 of 13 items passed, 3653 s
    PASS  constrained  19 of 19 items passed, 3653 s
    PASS  sdc          22 of 22 items passed, 3655 s
    figures: period_ns=0.909 setup_slack_ns=-0.06195 hold_slack_ns=0.006642 ...
    SIGNOFF FAIL buxton_iqe_eco1 (not signed off): 10 passed; failed: slack, electrical; not run: ...

The frozen check finds the base's cells, fill and taps in their places, with
its pins and outline (0 cells added, removed, resized or moved, 163 nets
rerouted), so the trial is a metal-only change. Hold holds at every corner,
by 6.6 ps at the worst. The command's
setup slack at ``st_unmatched[1]`` reads 14.7 ps better than the layout
tool's (-62.0 against -76.6 ps). Which of the drawn DRC windows hold the
patch's wires was not traced.

Why the unmatched count misses
------------------------------

The count's path runs from ``cpl_miss_q`` through the miss count, the 16-bit
sum and its saturation to ``st_unmatched``, and holds 139 ps at the slow
corner in the base. The select for bits 0 and 1 costs two spare gates after
the old logic. The old last gate (``u_scoreboard/_67605_`` for bit 0) now
drives a wire to the spare instead of the flop beside it, and the OAI22 of the
select stands 23 to 28 um away (``spare_g68_oai22``, ``spare_g82_oai22``):
the nearest group, ``spare_g39``, has one OAI22, which another gate of the
patch, an OAI21, had taken as a stand-in. Bits 3 and 5 to 15 share one select,
a NOR2 that drives seven pins over twelve flops, which costs
``st_unmatched[11]`` and ``[7]`` about 97 ps against 87 and 94 ps of base
slack, the buffer that it drives included.

The three counts stand together in the east region (x 310 to 319 um, y 31 to
54 um), so the 48 changed bits compete for the cells of the few groups within
20 um of them (``spare_g39``, ``g66``, ``g08`` and ``g82``), each with one
OAI22, one AOI22 and one buffer.

So the spares can take the change in number and type (88 of 1,320, 11
groups), but not in time at the unmatched count, which needs spare 2:1
selects within a few micrometres of its flops, nor within the slew limit,
which an x1 gate meets over a few micrometres only. These would answer both,
changed in ``flow/spare_cells.tcl`` and tried on the next base:

* A second AOI22 and OAI22 in every group (or an AO22 and OA22, which need no
  inverter), so that the groups beside the counts hold a 2:1 select for each
  of the three low bits of UNMATCHED; an AND2 and an OR2 would also take the
  place of the NAND2 or NOR2 and inverter pairs of the constant selects.
* Groups on a pitch of about 20 um over the east region where the three counts
  stand, so that one lies within 10 um of each count's flops.
* Gates of drive 2 (NAND2x2, NOR2x2, INVx3) in place of the x1 ones, and a
  second BUFx4f in every group, for the 80 ps slew limit over the group's
  reach of 25 um.

The third was tried (below) and was not enough on its own.

Second sign-off run
-------------------

A fresh reading of the flow found that the held clock trunks lost their
double spacing as special wiring: 41 wires of the trial stood 32 nm from
trunks whose rule asks for 64 nm, which neither the router nor the sign-off
command's routing check judges (it notes that rule nets are held to the LEF's
spacing). Commit 0061fdf widens the trunks' M6 and M7 shapes in the routing
session by the rule's extra spacing, fails the route stage on a router marker
that touches a changed net, fails the final stage on a changed wire within a
rule's spacing (``eco/rule_spacing.py``, which fails on the first trial's
DEF), checks the base against release 1.2's digests, and adds routing,
antenna and structure to the trial's checks. On a fresh clone of commit
0061fdf, with the same base::

    final.def: OK
    final.gds: OK
    final.v: OK
    route_markers: 14877 markers, 0 on changed nets
    rule_spacing: 195 wires of 163 changed nets on M6, M7 against 1002 nets with a rule; 0 within the rule's spacing

The 14,877 markers lie between held nets, whose widened shapes exist only in
the routing session. The layout tool's timer then gave -80.2 ps at
``st_unmatched[1]`` and 139 slew misses, and ``make eco-equiv`` EQUIVALENT.
``make eco-signoff`` gave::

    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 57 s
    PASS  frozen       3 of 3 items passed, 234 s
    PASS  lvs          7 of 7 items passed, 344 s
    PASS  equiv        6 of 6 items passed, 469 s
    PASS  parasitics   3 of 3 items passed, 492 s
    FAIL  electrical   9 of 13 items passed, 492 s
            fail slew/func/SS: 129 pins over; worst spare_g39_oai22/B1 0.1359 ns (at most 0.08), ...
            fail slew/func/TT: 43 pins over; worst spare_g16_oai22/A2 0.09346 ns (at most 0.08), ...
    FAIL  slack        44 of 45 items passed, 496 s
            fail setup/func/SS: -0.065535 ns (at least 0), u_scoreboard/cpl_miss_q[1]$_DFF_P_/QN to
            u_scoreboard/st_unmatched[1]$_SDFF_PP0_/D; 3 of 43768 endpoints miss, by 0.117 ns in all
    PASS  corners      11 of 11 items passed, 496 s
    PASS  routing      6 of 6 items passed, 994 s
    PASS  drc          3 of 3 items passed, 2149 s
            note: the deck ran on 116 of the die's 578 windows; --seed draws others
    PASS  exceptions   3 of 3 items passed, 3083 s
    PASS  constrained  19 of 19 items passed, 3083 s
    PASS  clocks       13 of 13 items passed, 3083 s
    PASS  sdc          22 of 22 items passed, 3085 s
    SIGNOFF FAIL buxton_iqe_eco1 (not signed off): 12 passed; failed: slack, electrical; not applicable: antenna; not run: lock, design, bench, ...

Keeping the trunks' spacing cost the patch 3.5 ps at the unmatched count and
one slew pin at the slow corner. The routing check now finds no open on the
changed nets. The drawn DRC windows cover only part of the patch's wiring
(about 44% of its wire and via pieces in the first run, as counted by the
reading), so DRC on the patch is not shown in full.

A heavier mix
-------------

Trial dv4 built the layout of commit 6e6a7c5 again with groups of 21 cells:
four NAND2x2 and four NOR2x2 in place of the three NAND2x1 and NOR2x1, two
INVx2, two BUFx4f, and the AOI, OAI, XOR2, delay, flop and tie cells as
before. The 88 groups took 1,848 cells and 239.9 um2 (1.39%), every check of
the spare list passed, and the routed block met setup by 7.3 ps by the layout
tool's timer, but it kept 8 slew misses: seven clock buffer inputs on one
trunk net of the tree over the 50 ps clock limit (up to 61.2 ps) and one data
pin at 81.3 ps. The tree, moved by the wider groups, came out with 304 balance
buffers. The same change on dv4, with NAND2x2 and NOR2x2 taking the place of
the x1 types, used 91 spares in the same 11 groups, NOR2x2 up to 70.6 um from
the logic it joins, and left ``st_unmatched[0]`` 69.4 ps short of setup and
110 slew misses by the layout tool's timer:

============================== ================= =================
figure                         eco-1 (dv3)       on dv4
============================== ================= =================
spare area                     171.9 um2 (0.99%) 239.9 um2 (1.39%)
spares used (groups)           88 (11)           91 (11)
farthest spare from its logic  59.5 um           70.6 um
worst setup, new paths         -76.6 ps          -69.4 ps
slew misses                    132               110
base's own slew misses         0                 8
============================== ================= =================

Stronger gates did not bring the change within the limits, because the
distances come from the change's own span (the clear strobes run from the
register unit across the east region to three counters), and the mix moved
the base's clock tree over its slew limit. Dv4 was not taken, and release 1.2
keeps the mix of commit 6e6a7c5. The attempts left for the change are denser
groups over the three counters, select cells (a second AOI22 and OAI22, or AO22
and OA22) beside them, and repeaters from the spare buffers of the groups
along each long net of the patch rather than one buffer by its driver.

Trials
------

========================================== ============== ============= ============
trial                                      spares         worst setup   TNS
                                           (groups)       (layout tool)
========================================== ============== ============= ============
first patch, earlier base                  103 (15)       -402.4 ps     -1,180.8 ps
selects kept to 120 ps, earlier base       89 (12)        -59.2 ps      -165.0 ps
the same, placed by slack, release base    89 (12)        -314.2 ps     -816.1 ps
``miss_count`` kept                        78 (10)        -73.1 ps      -139.9 ps
buffers on long and wide nets (eco-1)      88 (11)        -76.6 ps      -157.3 ps
========================================== ============== ============= ============

The second trial also let a shared select keep the registers that it mends
where one other register could not take it. The fourth held a select's value
to an estimated 0 ps instead of 120 ps, since the value takes a new and
shorter path than the old ones that set its slack.

The first patch ran through the sign-off command once, on an earlier base of
the same commit (superseded when the release candidate was rebuilt): frozen,
lvs and equiv passed, slack failed at ``st_unmatched[0]`` by 376 ps, and the
run was stopped in drc to free the machine for the release's sign-off. The
layout tool's timer read 26 ps worse than the sign-off command there.

Equivalence and what was not run
--------------------------------

``make eco-equiv`` proves the ECO's netlist equal to the patched RTL, with scan
held off, in 20 s. It takes a copy of the netlist in which the two used spare
flops bear the names of the registers that they stand for
(``eco/name_registers.py``): under the spares' own names the same proof ended
without an answer after about 11 minutes, since the checker found no partner
for them.

Not run: the testbench (held), and the sign-off checks outside ``--only
frozen,equiv,timing,drc,lvs``, among them placement, routing, grid, power and
IR drop.
