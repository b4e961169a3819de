hold-margins: hold margins from measured correlation, and the kit's hold cells
==============================================================================

Three repairs pad hold in the flow. The tree stage repairs it at the slow
corner with 10 ps in hand, the repair on the global route at both corners with
12 ps, and the repair on the routed block with 12 ps. These margins come on
top of the 8 ps hold uncertainty and the fast corner's ageing derate that the
constraints already hold, and the record cells-route5 counted 13,111 hold
buffers bought by the margin alone. Every hold buffer is a ``BUFx2`` or a
``BUFx4``, because ``dont_use`` bars every ``*xp*`` cell and with them the
kit's delay cells ``HB1xp67`` to ``HB4xp67``.

This record measures how far each repair's parasitics stray from the sign-off
extraction on release 1.0's block (run route-9), sets each margin from that
figure, and tries the delay cells in the route stage's repair. A run of the
whole layout from route-9's placement with both changes then checks the
result. Nothing in ``flow/`` was changed for it; the lines to change are given
at the end.

Correlation
-----------

``make hold-correlation`` (``scripts/hold_correlation.tcl``) times one routed
database in both modes at both corners, four times over with different
parasitics and always the same netlist and endpoints:

- the sign-off command's own SPEF of the final DEF, read at each corner, with
  the fast corner's constraints read in the fast role as the flow reads them;
- the placement estimate, which the tree stage times with;
- the flow's extraction, as the routed repair's reports read it, and as its
  rounds read it (exact prices only on nets that can decide timing);
- the estimate of a fresh global route of the same netlist, after the
  detailed wires are taken off, as the route stage times with.

Each endpoint keeps its worst hold slack over both modes at a corner. Over the
endpoints whose sign-off slack lies from 0 to 40 ps, the script gives the
spread of the optimism (the estimate's slack less the sign-off's) and counts
the endpoints whose optimism exceeds each margin from 0 to 12 ps. A repair that
leaves such an endpoint exactly at its margin leaves it failing at sign-off,
so the count is the number of misses that margin risks.

On route-9's ``11_final.odb`` with the sign-off SPEF, the layout tool's timer
gives a worst
hold of 5.98 ps at the fast corner and 23.22 ps at the slow corner, where the
sign-off command gave +6.0 and +23.2 ps. With route-9's ``11_final.odb`` in
``build/pd`` and the command's ``SS.spef`` and ``FF.spef`` in
``build/signoff/buxton_iqe/parasitics``, the run::

    make hold-correlation CHECKS_DIR=build/checks-route9

took 50 to 55 s at four threads with a peak of 6.9 GB. Route-9's optimism:

============== ====== ====== ===== ===== ===== ====== ===== ====== ==============================
parasitics     corner ends   mean  sigma p99   p99.9  max   min    fails at 0/2/4/6/8/10/12 ps
============== ====== ====== ===== ===== ===== ====== ===== ====== ==============================
placement      slow   1,842  0.48  0.99  3.68  10.31  10.76 -7.01  1403/88/18/5/3/3/0
placement      fast   33,673 0.79  2.06  8.32  11.00  14.84 -22.23 24015/5484/2215/1209/428/82/14
global route   slow   1,842  0.68  1.44  8.18  12.05  19.50 -8.62  1488/111/47/31/19/7/2
global route   fast   33,673 0.42  1.85  6.00  10.12  13.23 -13.52 22691/4480/1252/336/96/34/3
extraction     slow   1,842  0.68  0.66  3.57  5.33   6.81  -1.06  1780/74/11/1/0/0/0
extraction     fast   33,673 0.57  0.71  2.88  4.31   7.95  -3.77  29899/1437/54/2/0/0/0
repair rounds  slow   1,842  0.79  0.68  3.80  5.83   7.29  -0.86  1805/80/16/1/0/0/0
repair rounds  fast   33,673 0.71  0.75  3.20  4.73   8.63  -3.62  30963/2132/85/3/2/0/0
============== ====== ====== ===== ===== ===== ====== ===== ====== ==============================

All figures are in ps. The largest optimism of the flow's extraction sits at
the write data pins of the PASID tag macros (``u_pasid_cache/u_tag3/u_macro/wd_in[14]``,
7.95 ps), and that of the global route at the scan links and SRAM inputs. The
placement estimate is most optimistic at flop data inputs of the lookup port
(14.8 ps).

On this block the slow corner never decides hold. By the sign-off SPEF every
one of the
66,165 endpoints has less hold slack at the fast corner than at the slow one,
and those within 40 ps at the slow corner sit at least 11.6 ps lower at the
fast corner (24.7 ps in the median). At none of them does the placement
estimate's slow-corner optimism exceed that gap, so a slow-corner miss that
the tree stage leaves is part of a larger fast-corner miss, which the route
stage repairs.

A check that the script makes was seen to fail. With a copy of ``FF.spef`` cut
after 99,999 of its 145,035 nets, the first version read the file after the
estimates, which stood in for the missing nets, and passed. It now reads the
sign-off SPEF first and stopped with::

    Error: hold_correlation.tcl, 92 the sign-off parasitics leave 45036 driven nets bare, first u_regs\/_1547_/Y

A missing SPEF stops it too (``build/nowhere/SS.spef does not exist``, exit
2 from make).

Margins
-------

Each margin covers the optimism of the parasitics that its repair decides by,
at the corners it times. The repair on the routed block is the last before
sign-off, so it takes the largest optimism seen. The repair on the global
route takes the 99th percentile, since the routed repair times what it leaves
on better parasitics. The tree stage needs none, as the slow corner's
figures above show.

============================ ====== =========== ===========================================
repair                       now    recommended figure
============================ ====== =========== ===========================================
tree stage (slow corner)     10 ps  0 ps        placement optimism at the slow corner at
                                                most 10.8 ps, always under the endpoint's
                                                11.6 ps or more to the fast corner
global route (both corners)  12 ps  6 ps        global route optimism at the fast corner,
                                                99th percentile 6.0 ps; 336 of 33,673
                                                endpoints over it are left to the routed
                                                repair
routed block (both corners)  12 ps  9 ps        optimism of the repair rounds' extraction
                                                at the fast corner at most 8.6 ps (the
                                                exact extraction 7.95 ps); none over 9 ps
============================ ====== =========== ===========================================

The hold cell
-------------

The table gives each cell's early delay (the smaller of rise and fall) from
the FF Liberty tables at 10 ps input slew and 0.79 fF, the median load of
route-9's 32,714 hold buffers by the sign-off SPEF. Their median input slew is
6.3 ps and the 90th percentile of their load 1.57 fF. Area is the LEF area.
Output slews are given at the fast corner at that load, and at the slow corner
at 20 ps and 0.79 fF, at 40 ps and 1.57 fF and at 40 ps and 5.76 fF.

============= ====== ======== ======= ======== ======= ======= ======= =======
cell          area   FF early ps per  FF slew  SS slew SS slew SS slew pin
              um2    delay ps um2     0.79 fF  0.79 fF 1.57 fF 5.76 fF fF
============= ====== ======== ======= ======== ======= ======= ======= =======
HB1xp67_L     0.0583 12.7     218     9.3      19.6    33.1    103.9   0.35
HB2xp67_L     0.0729 18.5     254     10.8     22.5    35.7    105.6   0.54
HB3xp67_L     0.0875 24.9     284     12.5     25.8    38.8    108.2   0.69
HB4xp67_L     0.1021 31.9     313     14.1     29.5    42.2    111.4   0.85
BUFx2_L       0.0729 11.2     154     5.3      10.6    15.8    38.4    0.60
BUFx3_L       0.0875 10.4     119     4.8      9.4     13.3    28.1    0.72
BUFx4_L       0.1021 15.2     149     6.4      13.1    15.2    26.0    0.60
HB1xp67_SL    0.0583 11.1     191     8.8      17.4    29.1    89.8    0.36
HB2xp67_SL    0.0729 16.4     225     10.2     19.8    31.6    91.4    0.56
HB3xp67_SL    0.0875 22.1     252     11.9     22.8    34.1    93.5    0.73
HB4xp67_SL    0.1021 28.5     279     14.2     27.4    37.0    96.3    0.89
BUFx2_SL      0.0729 10.0     137     5.3      9.8     14.6    33.7    0.62
BUFx4_SL      0.1021 14.0     137     7.2      13.0    15.9    23.7    0.62
HB2xp67_R     0.0729 22.1     303     12.1     27.5    43.3    129.7   0.52
HB4xp67_R     0.1021 38.3     375     16.0     36.0    52.2    137.0   0.80
BUFx2_R       0.0729 13.3     183     5.8      12.4    18.3    46.5    0.58
============= ====== ======== ======= ======== ======= ======= ======= =======

The LVT delay cells give 1.4 to 2.0 times the delay of ``BUFx2_L`` for their
area, and their edges stay well inside the 80 ps data limit on a scan link or
a flop input. At 5.76 fF every delay cell passes 80 ps at the slow corner, so
they must not drive long wires. SLVT cells give less delay for the
same area. RVT cells give about a fifth more, but the flow reads no RVT
library.

Route-stage trials. From route-9's ``8_cts.odb``, a copy of the route stage's
steps up to detailed routing (channel repeaters, layer rules, global route,
clock balance, the repair and the incremental route) ran at four threads,
about 90 to 110 s each. The trial as the flow stands reproduced route-9's
figures exactly. The trials with delay cells either unbar them around the
joint repair or run a repair of hold alone with them unbarred before it, then
bar them again. Hold buffers are the cells named ``hold*`` added by the
repair, counted in the database, and figures are after the incremental route
on the global route's estimate.

=============================== ====== ====== ======= ====== =========== ====== =====
trial                           margin hold   hold    setup  FF hold     slew   run
                                ps     cells  area    WNS ps func/shift  misses
                                       added  um2            ps
=============================== ====== ====== ======= ====== =========== ====== =====
as the flow stands              12     22,311 1,849.9 -3.1   10.3/12.0   19     87 s
hold alone first, BUFx only     12     24,528 2,070.9 +14.0  12.0/12.0   147    109 s
HB1 to HB4 L, joint repair      12     16,221 1,107.7 -8.7   12.0/12.0   61     91 s
HB1 to HB4 L, hold alone first  12     18,904 1,342.9 +7.7   11.9/11.9   223    96 s
HB2 to HB4 L, hold alone first  12     18,174 1,421.6 -13.3  12.0/12.0   20     104 s
HB2 to HB4 R, hold alone first  12     15,783 1,213.4 -17.8  11.9/11.9   20     95 s
as the flow stands              6      15,185 1,254.8 -3.9   4.3/6.1     17     90 s
HB2 to HB4 L, hold alone first  6      13,988 1,079.1 -3.7   6.9/6.9     30     102 s
=============================== ====== ====== ======= ====== =========== ====== =====

The layout tool's hold repair does pick the delay cells: allowed, it put in
8,490 ``HB1xp67``, 6,029 ``HB2xp67``, 3,080 ``HB3xp67`` and 885 ``HB4xp67``,
and resized some of the tree stage's hold buffers and other buffers on short
paths to them. Unbarred around the joint repair they give the fewest cells,
but there the setup and slew steps may take them as well: 487 delay cells
stand in place of repair, slew and port buffers, against 306 when hold is
repaired alone first, and setup ends 5.6 ps below the flow's. We therefore
allow them in a repair of hold alone. ``HB1xp67`` then ended up driving long nets, and 70 of
the pins over the slew limit in that trial hang on one (in the joint trial up
to 265 ps). Without it the slew misses stay at those of the flow (20 against
19). Repairing hold alone first costs 2,217 cells by itself (second row),
since the joint repair after it adds 2,466 to 2,656 more ``BUFx`` hold
buffers for the slack that its setup moves take back. With ``HB2xp67`` to
``HB4xp67`` the route stage buys 4,137 fewer hold cells (18.5%) and 428 um2
less (23%) at 12 ps, and 1,197 fewer (8%) and 176 um2 less (14%) at 6 ps.

Setup after the incremental route moves between -17.8 and +14.0 ps from trial
to trial, while the setup repair ended at +5.0 to +11.0 ps by its own view in
every trial. None of the paths under -13 ps in the ``HB2`` to ``HB4`` trial
passes a delay cell. The RVT cells save 2,391 more cells and 208 um2, but need
the RVT libraries in the flow's reads, a bar on every other RVT cell, and
checks of the other tools that read the netlist, none of which we tried.

Both changes on the whole layout
--------------------------------

A copy of the flow with the margins and cells below ran the tree stage, the
route stage with detailed routing, the routed repair and filler from
route-9's ``6_place.odb``, at four threads (117, 398, 371 and 2 s). The final
DEF was then extracted by OpenROAD's extractor as the sign-off extracts it
(``flow/rcx.tcl``, 50 s) and timed by ``make hold-correlation``. The sign-off
command itself was not run on it.

====================================== ================ ================
figure                                 route-9          both changes
====================================== ================ ================
tree stage hold buffers inserted       9,017            5,767
fast-corner hold TNS on the global     -14,668 ps       -25,078 ps
route before repair (shift)
setup / FF hold after the global       -3.1 / +10.3 ps  +1.2 / +7.3 ps
route repair
detailed route                         550 s            240 s
hold buffers inserted by the routed    1,556            222
repair
setup / SS hold / FF hold after the    +11.4 / +27.5 /  +11.9 / +25.1 /
routed repair (flow extraction)        +8.0 ps          +6.3 ps
slew misses after the routed repair    5                2
router violations, wiring faults       0, 0             0, 0
FF / SS hold on the sign-off           +5.98 / +23.22   +2.21 / +24.75
extraction                             ps               ps
hold cells in the final block          32,714           19,688
hold cell area                         2,714.1 um2      1,575.4 um2
cells without taps and fill            141,156          128,285
cell area                              19,364.1 um2     18,258.9 um2
utilization without fill               77.8%            75.6%
clk skew / insertion, slow corner      48.0 / 360.0 ps  41.6 / 361.1 ps
clk skew / insertion, fast corner      41.3 / 232.6 ps  36.5 / 234.7 ps
====================================== ================ ================

The final block holds 13,026 fewer hold cells (40%) and 1,139 um2 less of
them, 1,105 um2 less cell area in all. The hold cells are 7,743 ``BUFx2``,
868 ``BUFx4``, 5,661 ``HB2xp67``, 3,009 ``HB3xp67`` and 2,391 ``HB4xp67``.
Its final netlist was proved equal to the RTL (``EQUIVALENT (exit 0)``), and
all 16 chains flushed.

Hold at the fast corner is thinner, +2.21 ps on the sign-off extraction at
``u_iotlb_inv/payload[76]``'s scan input, against +6.0 ps in route-9. Its
repair rounds ended at +9.04 ps on their own parasitics, and the exact
extraction afterwards read +6.29 ps, so 2.8 ps were lost between the rounds'
view and the block's fresh extraction (4.0 ps in route-9, from 12.05 to 8.0
ps), a loss that the correlation figures above do not hold. The correlation on
this block gives the same picture as on route-9 for the extractions (largest
optimism 7.13 ps exact, 7.21 ps as the rounds price it) and a wider one for
the global route (99th percentile 10.2 ps, largest 33.2 ps at SRAM inputs),
whose misses the routed repair mended with 222 hold buffers. Here too the
placement estimate's slow-corner optimism stays under every endpoint's gap to
the fast corner, which is at least 14.7 ps within 40 ps.

The lines for the flow
----------------------

In ``flow/settings.tcl``, beside ``dont_use_cells``::

    # Hold cells
    # The kit's LVT delay cells give 1.6 to 2.0 times the early delay of BUFx2 for their area at
    # the fast corner. HB1xp67 is left out, since the repair set it on long nets, whose slew then
    # passed 80 ps (run hold-margins).
    set hold_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

In ``flow/cts.tcl``, the first hold repair with its comment::

    # Hold keeps nothing in hand at the slow corner, the only one timed here: at every endpoint of
    # release 1.0 the placement estimate's optimism there (10.8 ps at most) stays under the amount
    # by which its fast-corner slack lies lower (11.6 ps at least), and the route stage repairs the
    # fast corner (run hold-margins). The room made for hold cells moves others, so setup is
    # repaired once more.
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 0
    set_dont_use $hold_cells

and the second, on the legal placement::

    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 0
    set_dont_use $hold_cells

In ``flow/route.tcl``, the last sentence of the comment above the repair
("Hold keeps the margin of the repair on the routed block.") goes, and in
place of ``repair_timing -skip_pin_swap -hold_margin 12``::

    # Hold keeps 6 ps in hand, the 99th percentile of the global route's optimism against the
    # sign-off extraction at the fast corner (run hold-margins), and the repair on the routed
    # block mends the rest. Hold is repaired alone first with the delay cells, which are then
    # barred again, so that no setup or slew step takes them.
    unset_dont_use $hold_cells
    repair_timing -hold -skip_pin_swap -hold_margin 6
    set_dont_use $hold_cells
    repair_timing -skip_pin_swap -hold_margin 6

In ``flow/eco.tcl``, the repair rounds with their comment::

    # Repair rounds
    # Hold keeps 9 ps in hand: the rounds' extraction was at most 8.6 ps optimistic against the
    # sign-off extraction at the fast corner (run hold-margins). Setup keeps 10 ps, since the slew
    # repeaters of the rounds had taken a trial from +20 to +1 ps (r14).
    set start [clock milliseconds]
    repair_routed_block $extraction 10 9

What was not checked
--------------------

The sign-off command was not run on the layout with both changes, so its
timing, slew, IR, DRC and LVS verdicts on it are unknown. Its hold figure of
+2.21 ps rests on OpenROAD's extraction and the layout tool's timer, which
matched the command's worst hold on route-9 to 0.02 ps. Endpoint by endpoint
the two timers were not compared. The typical corner was not timed, since the
flow reads no TT library (the command gave +15.3 ps there on route-9). The
figures come from two layouts, and the global route's spread differed between
them. The 2.8 to 4.0 ps that the routed repair loses after its rounds is in no
margin, and a margin of 10 ps there would keep a little more in hand. The
margins and the cells were run on the whole layout only together, and each
alone only to the global route. The delay cells were not tried in the routed
repair, and their leakage and power were not compared. The RVT cells were
tried on the global route alone. The hold buffers that the new block could
spare (``make hold-buffers``) were not counted. The SRAM figures rest on the
abstract model and are estimates.
