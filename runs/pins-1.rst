pins-1: router violations at M7 pins and between macros
=======================================================

Route-1 left 39 router violations. We ran ``make -f flow/flow.mk place cts
route`` at four threads on one synthesized netlist (74,014 cells), three times:
with the scripts before the fix, with the pin fix alone, and with commits
3648487 and a25d96f (pins and macros). The route stage's setup floor was set
to -1000 ps, so detailed routing ran despite the known setup miss. Every
violation before the fix was a metal spacing fault, such as these two:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:m_axi_araddr[12] obstruction:
       bbox = (199.6480, 165.2700) - (199.6800, 165.5100) on Layer M7
   violation type: Metal Spacing
       srcs: inst:u_ctx_cache\/u_data1\/u_macro inst:u_ctx_cache\/u_data2\/u_macro
       bbox = (71.4220, 2.1600) - (71.4420, 86.1600) on Layer M4

The router also reported 1,534 spacing faults among fixed shapes, first on M4,
which it did not count.

M7 pins
-------

A reserved M7 stripe is one obstruction about 1 um wide. The technology's
M7 spacing table asks 72 nm between a wire and any shape wider than 33 nm, so
a pin on the free track next to a stripe, 32 nm from it, breaks the rule. The
pin placer had only kept pins off the reserved tracks themselves, and 30 pins
sat on a neighbouring track (23 just after a stripe, 7 just before one).
``flow/pins.tcl`` now takes the spacing for a stripe's width from the
technology and leaves out both neighbouring tracks. That leaves 30 of every
48 M7 tracks for pins instead of 32. The stripes themselves are unchanged,
since the top level may draw its mesh wide.

Macros
------

The macros were snapped to the site grid, but the 16.72 um macros are not a
whole number of sites. Macros placed back to back therefore stood 20 nm apart
(14 nm for the prefetch and page request macros), and the router flagged
their M1 to M4 obstructions against each other: 72 nm on M4 and 18 nm on M1
to M3. The same gap left each supply bar of those macros, which stops 48 nm
short of the edge, 68 nm from the neighbour's obstruction. These were the
1,534 faults that the router did not count. The two fault macros were stacked
flush, so the lowest pin of the upper one lay 48 nm from the lower one's
obstruction. The router could reach it only too near that blockage, which gave
the one remaining violation. The router's checker also warns about the flush
pair, so touching macros are no fix. Back-to-back and stacked macros now stand
the largest M1 to M4 spacing apart, rounded up to the site (74 nm) or to the
M4 pitch (96 nm). The cache block grows by 0.16 um.

Results
-------

================================== ====== ========= ====== ====
figure                             before pins only after  unit
================================== ====== ========= ====== ====
M7 pins against a stripe           30     0         0
macro against macro, M1 to M4      8      8         0
pin against another macro          1      1         0
router violations                  39     9         0
uncounted faults of fixed shapes   1,534  1,534     0
router checker, fixed shapes too   1,573  --        0
setup slack, global route          -96.8  -157.8    -146.5 ps
total negative slack, global route -2,921 -4,296    -4,224 ps
hold slack, routed                 -17.0  -16.9     -31.8  ps
route overflow                     0      0         0
================================== ====== ========= ====== ====

The timing figures move by 50 to 60 ps between runs whose layouts differ by a
few pins or a fraction of a micron, and the failing endpoints are the same
in all three runs: the ATS valid outputs, the wait slots' empty flags, the
scoreboard's allocation number and clock-gate enables. The pin fix alone, which
changes no macro, moved setup as far as both fixes together did. The rerun
with the old scripts gave the same figures as the first run, so the flow
repeats itself on one input. We take the timing change for placement noise.

The floorplan check has two new items, macro spacing and M7 pins beside the
stripes. Both fail on the placement from before the fix (22 passed, 2 failed)
and pass after it (24 passed). Not run here: hold at the fast corner, the
scanned placement, and the sign-off command's routing check.
