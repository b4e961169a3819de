release-1.0: route-7, SIGNOFF PASS
==================================

Release 1.0 is commit d58c7e1 (tag ``v1.0``). ``make signoff
SIGNOFF_FLAGS=--record`` ran on a fresh clone of it with ``build/`` empty:
synthesis of the RTL with the reserved-bit check, the layout at four threads to
the GDS, the sign-off command at four jobs and the project's own checks. It
gave ``SIGNOFF PASS buxton_iqe`` with 28 checks passed, and every own check
passed, in 1 hour 18 minutes for the second call (see below). ``make handoff``
then wrote and read back the hand-off views from that layout.

The first call of ``make signoff`` in that clone built the whole layout from
the empty ``build/`` and was stopped by mistake once the sign-off command had
begun (its lock check had passed). The second call found every layout stage
current by its content stamps, ran none of them again, and ran the sign-off
command and the own checks from the start. Run route-6, the same at commit
74e0ca9, made a final DEF identical byte for byte to route-7's; its sign-off
command failed only on the pending row of the slew check, which passed (the
next section), and was stopped during DRC once that was clear.

The sign-off command's lines (the ``--record`` figures are in
``runs/signoff.csv``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 54 s
    PASS  placement    4 of 4 items passed, 67 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  crossings    6 of 6 items passed, 227 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  lvs          7 of 7 items passed, 456 s
    PASS  parasitics   3 of 3 items passed, 793 s
    PASS  electrical   13 of 13 items passed, 793 s
    PASS  slack        45 of 45 items passed, 797 s
    PASS  corners      11 of 11 items passed, 797 s
    PASS  coverage     4 of 4 items passed, 1628 s
    PASS  rtl          6 of 6 items passed, 1903 s
    PASS  power        3 of 3 items passed, 2108 s
    PASS  bench        15 of 15 items passed, 2382 s
    PASS  ir           2 of 2 items passed, 2407 s
    PASS  macros       23 of 23 items passed, 2674 s
    PASS  routing      6 of 6 items passed, 2768 s
    PASS  gatesim      24 of 24 items passed, 3831 s
    PASS  drc          3 of 3 items passed, 4491 s
    PASS  exceptions   3 of 3 items passed, 4524 s
    PASS  clocks       13 of 13 items passed, 4524 s
    PASS  constrained  19 of 19 items passed, 4524 s
    PASS  sdc          22 of 22 items passed, 4526 s
    PASS  mutants      2 of 2 items passed, 4566 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    PASS outline 2:1, long edges N and S            die 331.02 x 165.51 um, core 322
    PASS starting utilization 62 +- 1 %             62.37 % (75330 cells and macros,
    PASS 22 macros by master and unit               ctx data, tag, PASID data, tag, 
    PASS macros inside the core                     outside: 0 
    PASS macros fixed                               not fixed: 0 
    PASS macro pins on M4 tracks                    off track: 0 
    SIGNOFF PASS buxton_iqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack by mode and corner, by the sign-off command, in ps:

====== ====== ======== ========
mode   corner setup    hold
====== ====== ======== ========
func   SS     +15.5    +23.2
func   TT     +122.2   +15.3
func   FF     +170.1   +6.0
shift  SS     +6,358.4 +23.2
shift  TT     +6,671.7 +15.3
shift  FF     +6,844.8 +6.0
====== ====== ======== ========

The five worst setup paths at SS (functional mode):

=============================================== ================================================ ========
start                                           end                                              slack ps
=============================================== ================================================ ========
``u_regs/prq_base_low[12]`` QN                  ``u_prq/out_addr_q[59]`` D                       +15.5
``u_regs/prq_base_low[12]`` QN                  ``u_prq/out_addr_q[62]`` D                       +17.0
``u_pasid_cache/u_data2/u_macro`` rd_out[76]    ``u_pasid_cache/pair_data[204]`` D               +18.7
``u_regs/flt_base_low[12]`` QN                  ``u_fault/out_addr_q[63]`` D                     +23.4
``u_regs/prq_base_low[12]`` QN                  ``u_prq/out_addr_q[61]`` D                       +24.3
=============================================== ================================================ ========

The five worst hold paths at FF (functional mode; shift mode has the same
three worst), all scan links into SI pins:

=============================================== ================================================ ========
start                                           end                                              slack ps
=============================================== ================================================ ========
``u_iotlb_inv/queue_read_pointer[0]`` QN        ``u_iotlb_inv/payload[78]`` SI                   +6.0
``u_wait/g_slot[3].addr_value[55]`` QN          ``u_wait/g_slot[2].addr_value[55]`` SI           +6.2
``u_wait/status_wr_data[10]`` QN                ``u_wait/g_slot[2].data_value[14]`` SI           +6.4
``u_pasid_cache/pair_data[57]`` QN              ``u_iotlb_inv/payload[38]`` SI                   +8.0
``u_wait/status_wr_addr[60]`` QN                ``u_wait/g_slot[2].data_value[12]`` SI           +8.0
=============================================== ================================================ ========

Slew, by the sign-off command: no pin over its limit in either mode at any
corner; the worst is ``hold80127/Y`` at 79.2 ps against 80 ps (SS), and
``rebuffer11972/A`` at 71.1 ps at FF. The command holds every pin to the 80 ps
limit there, the clock buffer inputs too. The layout's own timer, on the same
extraction, holds clock pins to 50 ps and counts five clock buffer inputs over
it (up to 58.5 ps); ``signoff/pending`` lists that as ``routed_max_slew``
(below).

Own checks (``make signoff``): the four-state reset check (3,000 cycles), the
floorplan (24 passed) and final layout (12 passed: 77.3% utilization against
62% at the start, SLVT 2.8%, 16 chains of 1,326 to 1,327 flops on clk and 701
on clk_lite), the routed figures against ``signoff/pending`` (11 passed, the
slew count as listed), the scan flush on the final netlist (16 passed), the
clock figures at both corners, no clock net above the leaves below M6 (0 of
822 flagged), and the final netlist proved equal to the RTL.

============ ============== ============== ============== ==============
clock        slow skew      slow insertion fast skew      fast insertion
============ ============== ============== ============== ==============
clk          48.0 ps        360.0 ps       41.3 ps        232.6 ps
clk_lite     13.2 ps        357.4 ps       9.1 ps         216.0 ps
target       60 ps          380 / 450 ps   60 ps          380 / 450 ps
============ ============== ============== ============== ==============

IR drop 1.26% on VDD and 1.52% on VSS (2% per rail), power 175.2 mW at the
workload. The bench note says its runs took 42 s together, against the 40 s
that keeps gate simulation and mutants quick; the command passed both.

Causes and fixes
----------------

Scan enable. Functional mode holds ``scan_en`` at 0 and shift mode held it at
1, so no check reached the SE pins and the timer gave the scan-enable tree no
slew. That left 56 pins over the limit in route-5. Shift mode now keeps
``scan_en`` a timed input with the shift budget. The sign-off command's slack
check then counts every SE pin among its endpoints (40,954 lines in shift mode
at SS in trial r18b, worst hold +60.9 ps), and the ordinary repairs see the
tree. The special repair of the test nets on the global route is gone, and
``test_mode``, which both modes still hold, keeps its one repair at
placement. Trial r18 came out with 8,300 fewer cells than route-5.

Clock nets below M6. The router keeps a net to the layers of its rule as far
as it can. In trial r17 one trunk net changed M6 tracks beside a stack of grid
vias, where the double spacing left no room for the jog on M7, and took it on
M3 to M5 for 0.48 um. Routing the net again as it was gave the same jog; with
the spacing rule taken off the net it stayed on M6 and M7. The route and
repair stages now do that for each clock net that the router's own report
lists, in up to three rounds. Trials r18 (1 net), r19 (8) and r19b (4 in the
repair stage) ended with none, by the router's report and by ``make
clock-layers`` on the routed, repaired and final DEFs.

Slew on the sign-off's extraction. In trial r18 the sign-off command found one
register D pin at 80.7 ps, which the flow had at 77.8 ps. The net is 67 um
long behind a BUFx3. The flow's timer, given the sign-off's SPEF, reads 80.7
ps too; the flow's own extraction gives that net 15.73 fF and 1,201 ohm against
15.98 fF and 1,217 ohm. The repair stage now extracts the block with OpenROAD's
extractor as the sign-off does, and each net over a limit there gets its
driver one size larger. A repair_design on those parasitics (trial r19) added
buffers whose own nets had no wire estimate and came out at 124 and 131 ps, so
the step only sizes.

Reserved descriptor bits. Fetch now keeps whole descriptors (75,308 cells
from synthesis against 73,515, 590 more flip-flops, 11,624 um2 of standard
cells), which at the frozen outline is 62.37% at the start. The floorplan
keeps the frozen 597 rows rather than sizing the outline from the netlist,
which would have grown the die to 55,145 um2.

Clock slew behind the largest buffer. With the new RTL the tree builder drew
a few nets above the leaves of 120 to 200 um in the gated branches of
``iotlb_inv`` and ``wait`` and on clk's second level, driven by BUFx24. After
detailed routing their loads see 52 to 60 ps against the 50 ps clock limit.
Three attempts beside the existing driver sizing missed, so the miss stays
listed:

======== ====================================== ==========================================
trial    change                                 result
======== ====================================== ==========================================
r19c     no tree net over 80 um                 798 slew misses on the global route and
                                                1,016 on the routed block, the repair
                                                still at 481 after 34 rounds; stopped
r19d     a repeater halfway to the loads of a   latest clk register at 383.5 ps on the
         net at the largest driver              global route against the 380 ps
                                                insertion target; stopped
r19e     twice the width on trunk nets over     6 clock pins (up to 58.0 ps) and one data
         100 um                                 pin (84.5 ps) over on OpenROAD's
                                                extraction after the repair
======== ====================================== ==========================================

Trials
------

Figures of the flow's own extraction after the repair on the routed block, at
the slow corner, unless stated. "Sign-off" columns are the sign-off command's
``--only slack,electrical`` on that layout.

====== ============================== ======== ========= ========= ======== =========================
trial  change                         setup ps fast hold cells     slew     sign-off
                                               ps                  pins
====== ============================== ======== ========= ========= ======== =========================
r17    (route-5 flow, test nets on    +14.7    +12.0     139,306   5        electrical: 3 pins, 84.0
       the global route)                                                    ps
r18    scan_en timed in shift mode;   +21.0    +12.0     130,986   0        slack passed (setup +25.6,
       clock nets mended                                                    hold +5.2 ps); electrical:
                                                                            1 pin, 80.7 ps
r18b   r18 with the repair on         +21.0    +12.0     130,986   0        every item passed
       OpenROAD's extraction
r19    RTL with the reserved-bit      +11.4    +10.5     141,158   12       not run
       check; repair_design on that
       extraction
r19b   sizing alone on that           +11.4    +8.0      141,156   5        not run
       extraction
====== ============================== ======== ========= ========= ======== =========================

r18's clock figures (``make clock-corners``): skew 43.0 ps slow and 28.1 ps
fast, insertion 325.1 / 424.3 ps slow and 208.6 / 257.6 ps fast.

Not run or not checked
----------------------

The trials r19c to r19e were stopped once their result was clear; they ran with
uncommitted variants of the route and tree scripts on top of commit 43bb919,
and the scripts went back to the committed ones.
