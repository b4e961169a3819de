route-1: first clock tree and detailed route
============================================

Commits bbf05c5 and c5c7a1b, ``make cts route clock-report clock-layers`` on the
placement of run place-6 (without scan), at the slow corner with the grade, at
four threads. The route stage stops unless setup after the global route is
above its floor of -30 ps; this run lowered that floor once, to see the router's
figures.

The SRAM clock pins are taken off before the tree and hung on the register tree
after it, each with its own buffer. Clock nets run on M6 and M7 with a skew
bound of 50 ps. A double-width, double-spacing rule on clock nets made the
global router put 110 to 200 trunks partly below M6, so the layer rule wins
and the nets have the default rule. Nets that fed both registers and clock
gates were split, because the router takes a net that reaches a gate as a leaf.

Clock figures (slow corner; nominal, then with the grade's derates):

========== ============== =========== ===========
clock      parasitics     insertion   skew
========== ============== =========== ===========
clk        placement      340 / 350   64 / 71
clk        global route   367 / 378   108 / 119
clk        routed         225 / 232   61 / 68
clk_lite   placement      441 / 455   27 / 30
clk_lite   routed         332 / 344   29 / 32
========== ============== =========== ===========

Targets: 60 ps skew, 380 ps insertion on clk and 450 ps on clk_lite. Clock
gates are clocked 145 to 220 ps before their registers.

========================= ============ ============ ============
figure                    after tree   global route routed
========================= ============ ============ ============
worst setup slack         -96.9        -101         -97.0       ps
total negative slack      -383         -1,344       -1,288      ps
worst hold slack          +13.5        -12.6        -12.1       ps
route overflow            --           0            --
router violations         --           --           39
========================= ============ ============ ============

After the tree the only setup misses are the six reset-synchronizer endpoints:
the reset ports' maximum delay of 909 ps ignores clock latency while their
input delay now carries 400 to 520 ps of it. On the global route, register
paths fall to -39 ps and clock-gate enables to -78 ps, since the gates are
clocked early. Of the 39 router violations, 30 are M7 pins touching the
reserved stripes and 8 lie between abutting macros; the router also set aside
1,534 cell and supply conflicts, first on M4. The clock-net layer report lists
887 nets above the leaves; 35 have wire below M6 beyond 1 um of a pin, one of
them with 40 um.

The detailed route took 58 s and 2.6 GB. Not checked: hold at the fast corner,
shift mode after the tree, scan (this run starts from the unscanned
placement), and the sign-off command's own routing check.

Next, from these figures: constrain the reset ports against the tree, register
clock-gate enables earlier, move the M7 pins off the reserved stripes and open
the gaps between abutting macros, and repair timing after the global route
without pushing clock nets below M6.
