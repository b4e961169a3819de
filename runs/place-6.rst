place-6: timing met at placement and on the global route
=========================================================

Commit 05a3944, ``SB_ENTRIES`` = 160, ``make synth place picture
check-floorplan``. Synthesis and layout ran at the slow corner (SS, 0.63 V,
100 C) with the grade's derates, 27 ps of setup uncertainty and ideal clocks.

Between place-5 and this run the RTL moved every wide or far-reaching signal
behind a register next to its loads:

* Scoreboard: the allocated entry is written a cycle after its pick, each entry
  compares the completer ID in its own register, completions pass an edge
  register and then one copy per group of 32 entries, and the tick count,
  period and deadlines have one copy per block of 16 entries. A completion now
  clears its entry two cycles after it arrives at the port.
* Fault unit: the credit count between the west intake and the north-east
  buffer is kept beside the intake, from registered returns.
* Fetch: each descriptor word is registered beside the prefetch macro and the
  read channel before it enters the queue ahead of decode.
* Wait slots: the IOTLB and cache flags, the event and the fence pulse are
  registered again beside the retirement logic.

These copies raised the count from 63,254 to 73,466 cells (20,118 flip-flops),
and the outline grew at the same 62% starting utilization.

================================ ========= ========= ==========
figure                           place-5   place-6   unit
================================ ========= ========= ==========
cells at synthesis               63,254    73,466
placed cells (no taps)           --        102,212
SLVT share of placed cells       --        7.2       %
core                             318 x 159 327 x 163 um
utilization after placement      70.8      68.9      %
worst slack, placement           -72.2     +36.3     ps
total negative slack, placement  -507      0         ps
worst slack, global route        -176.1    +11.0     ps
route overflow                   0         0
slew misses, placement           1,390     1,578
slew misses, global route        1,876     1,702
================================ ========= ========= ==========

The worst endpoints on the global route::

    u_scoreboard/cpl_edge_cid_q[0][35]$_DFF_P_/D   859.28  848.33   10.95 (MET)
    u_scoreboard/cpl_edge_cid_q[2][35]$_DFF_P_/D   859.28  848.19   11.09 (MET)
    u_wait/iotlb_left[3][7][4]$_DFFE_PP_/D         865.56  842.41   23.15 (MET)
    u_fault/reserve_ahead_q[12]$_SDFFE_PP0P_/D     873.17  837.18   35.98 (MET)

Shift mode, timed with its own constraints on the same placement, meets with
6.58 ns to spare. The congestion map (RUDY) is hottest where the data macros'
pin channels open into the band between the macro rows, and the global route
has no overflow.

The completer ID inputs to their five copies are the tightest path, and moving
the copies in either direction made it fail. Small RTL changes moved the worst
slack by 50 to 90 ps from run to run, each time on another path, so the margin
is thin.

Open after this run
-------------------

* Slew: 1,578 nets at placement and 1,702 on the global route exceed the
  grade's 80 ps. A repair of slew after detailed placement clears all but about
  340 of them but costs 300 to 400 ps of setup, and setup repair then breaks
  slew again, because it resizes drivers on paths that met. Most of the
  remaining misses are long nets in the cache band and the west strip, where
  the legalizer moves repair buffers far from where they were put. The routed
  stages, with a repair on real layers, take this up.
* The pin channels of the data macros are empty (a density cap of 33%). The
  macros' read data travels 50 to 100 um to its first gate. A trial at 70%
  moved the placement so much that another path missed by 1.2 ns (place-4).
* Hold, the clock tree, shift mode and the routed parasitics are not yet
  timed.

The picture in the README is ``build/pd/placed_small.png`` of this run.
