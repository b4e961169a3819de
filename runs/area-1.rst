area-1: clock slew on the tree, scan order by clock leaf, hold margins and cells
================================================================================

Release 1.0 (run route-9) left five clock buffer inputs over the 50 ps clock
slew limit and spent 22.6% of its routed cells on hold buffers. These trials
changed the tree stage, the route stage and the repair on the routed block
together, each from route-9's placement (the placement stage came out equal to
route-9's byte for byte), at four threads in one working folder. Every layout
ran to the GDS in 9 to 13 minutes on this machine. The trials are named r20a to
r20g.

Scan order
----------

The chains were stitched after global placement, so 9,234 of 11,203 links
between clock leaves carried hold buffers (record cells-route5). The tree
stage now stitches them again by clock leaf (``flow/scan_order.tcl``). A
domain's leaves are sorted by their centre's x and laid out flop by flop, the
run is cut into one column of exact length per chain, and each chain goes up
the left half of its column and down the right half, nearest flop first inside
each leaf. Two early versions failed: one sorted flops inside a leaf by y only
(75,000 um of links), and one cut columns by whole leaves, which drifted so far
that chain 4 began mid-die and its scan input path missed setup by 180 ps
after the tree. The version kept gives 1,174 links between leaves (against
about 11,000) and 48,500 um of links (31,000 at placement), with chains of
1,326 or 1,327 flops on ``clk`` and 701 on ``clk_lite``. The tree stage's own
hold repair then added 5,668 buffers against route-9's 9,017 at the same margin.

The old links' buffers that served nothing else are removed (322), and
``scan_out`` is driven from the chain's last flop through its port buffer, so
that no inverter from an old path stays on it. The order check of the hand-off
traces the final netlist; it now also fails on a link with an odd count of
inverters and on a chain that ends on a synchronizer's first retime stage.
Both were seen to fail on edited copies of r20e's final netlist: a link's
BUFx2 made an INVx2 gave ``FAIL chain 11: 1 links invert``, and the lite
reset synchronizer's output inverter fed from its first stage gave ``FAIL
chain 15 ends on a synchronizer's first retime stage``.

Clock tree
----------

The five pins of route-9 sit behind single long nets: a BUFx24 at 133 um
driving one buffer at 32 um (``iotlb_inv``), two loads 91 um from their driver
on clk's second level, and a buffer beside a clock gate whose loads lie 113 um
west and 50 um east. ``flow/clock_spread.tcl`` moves each tree buffer whose
input or output net reaches farther than 80 um to the point where both reach
equally far, from the leaves up in four passes, and splits the loads of a net
that still reaches too far with a copy of its driver. No stage is added.

========= ========================================= =========== ========== ========== =========
trial     change                                    clk SS      balance    hold       clock pins
                                                    insertion / buffers    buffers    over 50 ps
                                                    skew ps                (final)    (own count)
========= ========================================= =========== ========== ========== =========
route-9   release 1.0                               360.0/48.0  107        32,714     5
r20a      70 um reach, buffers behind gates moved;  see change
          at global route 396.6/72.8 against
          route-9's 379.2/59.3 by the same
          measure: a gate's output took the wire
          (33 ps slew, +18 ps)
r20b      80 um, gates' buffers stay; hold trim     354.6/41.6  423        15,958     1
r20c      SRAM clock buffers stay                   357.9/53.1  78         8,650      1
r20d      wide nets split first; the root's split   not run to
          gave the clock port's net two loads at    clocks
          52.5 ps
r20e      splits behind gates only, SRAM buffers    not read    839        not read   2
          kept from moving and made BUFx12f
r20f      as r20c with the review's fixes, SRAM     372.4/48.4  716        9,833      1
          buffers back beside their pins once the
          channels open
r20g      as r20f, splits measured on the legal     347.0/45.9  48         8,542      0
          placement
========= ========================================= =========== ========== ========== =========

Trials r20b and r20c ran with margins of 5, 6 and 8 ps and the HB cells
unbarred around every repair; r20e to r20g with the margins and hold cells
described below. In r20g the fast corner reads 217.7/31.0 ps, clk_lite
364.7/13.8 ps at SS, and the cells without taps and fill are 117,156 of
17,286 um2 (route-9: 141,156 of 19,364 um2). The layout's extraction gives
+11.5 ps setup and +10.0 ps hold at the fast corner, with no router violation.

The remaining pins changed from trial to trial. In r20b the prefetch macro's
clock pin read 57.3 ps, because the spread had moved its buffer. In r20c it read
52.8 ps with the buffer kept, and a 127 um net behind a gate in the scoreboard
read 53.5 ps. In r20e the prefetch pin read 60.2 ps: the buffer placed beside
the pin at the top of the macro's edge stood in a pin channel, which the
detailed placer takes as closed until the route stage opens it, so it went 47
um down to the nearest open row. Route-9 had the same fault, and there the
repair on the routed block had added a buffer at the pin. r20f moves the SRAM
clock buffers back beside their pins once the channels open, which cleared
that pin. It left a register clock pin at 54.4 ps behind a leaf buffer whose
net reached 82.8 um once legal, after the split had found it under 80 um, so
r20g measures the reach for the split on the legal placement.

Hold
----

``make hold-correlation`` (record hold-margins) set the margins: 4 ps at the
tree (the placement estimate's 99th percentile at the slow corner, 3.7 ps), 6
ps on the global route (99th percentile at the fast corner, 6.0 ps) and 10 ps
on the routed block (the rounds' pricing is optimistic by 8.6 ps at most). The
record hold-margins proposed 0 ps at the tree; 4 ps was kept because the tree
stage's repair also sets the starting point of the global route's. The HB
delay cells are unbarred around the hold repairs at the tree and the global
route, and any other cell that those calls gave one of them goes back to its
own cell (180 and 568 cells in r20e); the routed repair keeps to buffers.

``flow/hold_trim.tcl`` takes out, before the routed repair's rounds, the hold
buffers that the routed block's extraction shows are not needed at the routed
margin. A string's buffers are spared, largest delay first, while its worst
path keeps the margin; the spared set is then timed with their delays at zero
in every scene, and each spared buffer on a path that would miss is kept, in
rounds until none is. On route-9's own database this spared 7,454 buffers
alone, kept 2,073 and would have removed 5,381 at 12 ps. In r20b it removed
4,397, in r20c 3,232, in r20e 2,948 and in r20g 2,910, each in two rounds and
about 20 s,
before the changed nets were routed again.

Not checked in these trials: the sign-off command, IR drop, power, DRC and
LVS, which the release run gives; the hold-cell choice apart from the margins
on the whole flow; and why the balance count varied from 48 to 839 between
trials whose trees differ only in a few moved or split buffers.
