joint-inputs: gate inputs on one net, and the SS Liberty view's hold figure
===========================================================================

Route-11's hand-off stopped at the read-back of its SS Liberty view: the hold
time of ``iotlb_flt_valid[7]`` stood at 187.52 ps in the view against 177.00 ps
inside the block, 10.5 ps pessimistic against the check's 8 ps (the FF view
gave 6.07 ps on the same input and passed). This record finds the cause, mends
the view, and tries the same setting in the layout stages.

Cause
-----

The path runs from the port through its buffer, a NAND2, an ``HB2xp67`` and a
``BUFx2`` into ``u_fault/_5516_``, an ``AO32x1`` whose A1 and B1 pins sit on the
same net, then a NOR2 into ``u_fault/in_valid_q[7]``. Both timers give every
stage the same slew and delay within 0.1 ps but the AO32, and the NOR2 after it
by 0.6 ps through the AO32's output slew: the router's early
delay from B1 is 20.5 ps, the open timer's 30.5 ps (its conditional arcs read
32.1 to 35.2 ps before the 0.95 early derate). The router's delay report of
that arc gives the table value, yet its timing graph takes a far smaller one.
The router times the inputs of a gate that carry one signal as switching
together unless told otherwise, and the open timer of the sign-off command times
each input on its own; that makes the router's early edges sooner and its late
ones later on such cells. The two other inputs whose view stood more than
1 ps off (``iotlb_flt_valid[6]``, 3.7 ps, and ``iotlb_inv_ready[3]``, 4.7 ps)
also pass through AO32 cells with A1 and B1 on one net.

The netlist holds 3,651 ``AO32x1`` cells with A1 and B1 on one net. Comparing
each cell's early output slew between the two timers on route-11's layout at
SS, 3,534 of them differ by more than 1 ps (up to 7.3 ps), against 70 of the
5,541 ``AO22x1``, ``AO32x1`` and ``OA22x2`` cells whose inputs are all on
different nets.

Fix of the view
---------------

With the router told to time such inputs one by one, the same path reads
177.04 ps in the router's session, as inside. ``flow/handoff_liberty.tcl`` now
does so before it times the block (commit 3b5196f). Both views of route-11's
layout, written again at that commit, read back with every figure inside the
check's limits:

====== ======== ======================== ==========================
corner figures  worst optimistic         worst pessimistic
====== ======== ======================== ==========================
SS     6,630    0.76 ps (was 0.76)       1.04 ps (was 10.52)
FF     6,630    0.74 ps (was 0.74)       0.63 ps (was 6.07)
====== ======== ======================== ==========================

The check's 8 ps limit for pessimism was set on route-5, where the model
writer's checks stood up to 7 ps above the timing inside on a few inputs;
those were probably the same cells, but that was not traced, and the limit is
left as it stands.

Trial j0: the same in every layout stage
----------------------------------------

The layout stages time these cells as switching together too, so the repairs
meet a stricter hold and setup on them than the sign-off command asks. Trial
j0 set the same in the flow's wire estimates, so that every stage times them one
by one, and ran the whole layout from route-11's synthesized netlist at four
threads (11 minutes). The figures come from the stages' reports, the hold
buffers by the stage that added them from ``make cell-classes`` on each final
layout:

=================================== =================== ===================
figure                              route-11            trial j0
=================================== =================== ===================
placement worst setup               +47.0 ps            +60.2 ps
tree stage func setup / TNS         +1.7 / 0 ps         -17.0 / -98.3 ps
hold buffers added by the tree      3,149               3,139
global route, after repair          +1.5 ps             -13.5 ps
clock balance buffers               48                  241
hold buffers added, global route    5,206               5,392
hold buffers added, routed block    187                 942
routed block func setup (final)     +11.5 ps            -5.1 ps (TNS -7.3)
hold buffers, final                 8,542               9,473
cells without taps and fill         117,156             118,761
cell area                           17,285.8 um2        17,532.2 um2
=================================== =================== ===================

The trial missed setup on the routed block and ended with more hold buffers,
more repair buffers and a larger tree balance, from a placement that differs
from the first global placement on. One draw does not show the setting to be
worse, but it shows no gain to set against a layout that signs off, so the
layout stages keep the router's default, and only the Liberty session changes.
