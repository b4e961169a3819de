route-2: reset pins bounded by their maximum delay alone
========================================================

Commit 5ae2bf5, ``make synth place cts route`` at four threads. Route-1 had
shown the six reset-synchronizer endpoints missing by about 97 ps after the
clock tree: the reset pins had an input delay from the mean clock arrival,
which carries the tree's latency, under a maximum delay that ignores clock
latency. The reset pins now have the maximum delay alone, which the early
sign-off check accepts (lock, placement, exceptions, constrained and sdc pass).

================================ ========== ========== ==========
figure                           place-6    route-1    route-2
================================ ========== ========== ==========
worst setup, placement           +36.3      +36.3      +24.1     ps
worst setup, after the tree      --         -96.9      +0.3      ps
worst hold, after the tree       --         +13.5      +7.7      ps
worst setup, global route        +11.0      -101       -95.1     ps
worst hold, global route         --         -12.6      -22.2     ps
route overflow                   0          0          0
================================ ========== ========== ==========

After the tree every path meets setup and hold. On the global route the
misses move to clock-gate enables (the four ATS output gates by 72 to 95 ps,
the scoreboard's stage-one gate by 71 ps), because the gates are clocked 150 to
220 ps before their registers, and to a few scoreboard deadline copies. The
route stage therefore stopped before detailed routing, as it should below
-30 ps. Next: register those enables earlier in the RTL, or give the gates a
later branch of the tree, then repair timing after the global route without
pushing clock nets below M6.
