spares-1: trial sp1, spare cells in the layout
==============================================

Trial sp1 ran ``make gds`` on commit ed857fe's flow (before it was committed,
with the same files) from the synthesized netlist of release 1.1. The placement
stage puts spare cell groups on the globally placed block, and every later
stage leaves them where they are.

Each group holds INVx2, BUFx4f, HB1xp67, three NAND2x1, three NOR2x1, AOI22x1,
OAI22x1, AOI21x1, OAI21x1, XOR2x1 and a DFFHQNx1 (all LVT), on two rows of 3.4
um, with a TIELO for the first row's inputs and the flop's clock and data and a
TIEHI for the second row's. The groups stand on a diagonal lattice of 40 um
(every point within 20 um of the spots between its neighbours), and a group is
added where placed cells lie beyond 22 um of every group, mostly in the pin
channels between the cache macros and beside the macro edges. While the stage
was written, the detailed placer stopped with DPL-9532 on groups that stood
under the pin channels' partial blockages, so the stage cuts each such
blockage around the groups in it.

================================ ================ ================
figure                           route-12         sp1
================================ ================ ================
spare groups / cells             0                92 / 1,564
spare area                       0                169.0 um2 (0.97%)
logic cells (spares apart)       117,156          118,804
logic cell area (spares apart)   17,285.8 um2     17,428.2 um2
final utilization                73.2%            73.5% (73.86% with spares)
starting utilization             62.37%           62.37% (without spares)
routed setup, own extraction     +11.5 ps         +8.9 ps
fast-corner hold, own extraction +10.0 ps         +10.0 ps
router violations                0                0
farthest cell from a group       none             25.6 um (hold82329)
================================ ================ ================

``make check-pending``, ``check-floorplan`` and ``check-layout`` passed on
sp1. ``make check-spares`` failed: one hold buffer, added after the groups were
placed, stands 25.6 um from the nearest group against the limit of 25 um. The
sign-off command has not run on sp1, nor ``make handoff``, the equivalence of
the final netlist or the scan flush, so sp1 is not a release candidate yet.
