repair-buffers: why the layout's repair buffers are there
=========================================================

The placement stage of release 1.0 (run route-9, commit 192ea7f) leaves 22,848
repair buffers and inverters named ``rebuffer`` and 1,751 slew buffers named
``load_slew``, and the final layout holds 25,243 and 3,700 of them (2,724.7
um2 together, 14% of the cell area). Run route-5 had 22,294 and 1,969 after
placement. This record counts the final layout's repair and slew cells by the
command that made them, the stage that added them and the cause that their
nets show, and judges each class by the slew that its nets would have without
it and by timing the repaired block without it. Nothing in the flow was
changed.

How the cells were counted
--------------------------

``scripts/repair_causes.py`` (``make repair-causes``) reads the same netlists,
stage DEFs and LEFs as ``make cell-classes``, together with the slow corner
libraries, both modes' constraints and the kit's layer resistance and
capacitance. Names tell three commands apart. ``load_slew`` and ``wire`` come
from the electrical repair, and ``rebuffer`` from the setup repair and from
the timing-driven global placement, which builds buffer trees for slew, load
and timing before the port buffers go in. One counter numbers every cell of a
session, so a ``rebuffer`` numbered below the placement stage's first port
buffer (35,404 in route-9) was made by the global placement. No ``split``,
``clone``, ``max_cap``, ``max_length`` or ``fanout`` cell is in the layout.

Names do not tell why a ``rebuffer`` is there, so the nets decide. A repair
tree is every repair and slew cell behind one driver that is not one of them,
and without the tree that driver would drive all of the tree's loads alone. For
each tree the script takes the wire of a rectilinear spanning tree over the
driver and loads at the kit's mean M3 and M4 capacitance (0.1717 fF/um), adds
the loads' pin capacitance, reads the driver's worst output transition from its
Liberty table at that load with an 80 ps input transition, and adds the slew of
the Elmore delay of the farthest load's wire (28.3 ohm/um). A tree over 80 ps,
the grade's data limit, or over its driver's load limit needs buffers for the
limit. One between 60 and 80 ps is near the limit, and one under 60 ps needs
none. Trees on ``scan_en`` and ``test_mode`` are marked as well. Neither the
constraints nor the libraries set a fanout limit, and the repairs' own logs
report slew and load violations only, so no cell is there for fanout. The
largest fanout of a tree within the limits is 33.

``scripts/repair_removal.tcl`` (``make repair-removal``) reads ``10_eco.odb``
in both modes at both corners, estimates wires from the placement, reads the
setup slack through a list of cells, takes the listed buffers out and times
the block again. The removal command takes no inverter, and a tree that keeps
part of its cells is no longer the net that the estimate describes, so the
lists hold whole trees of buffers from one command. The 60 ps bound comes from
these runs: taking out the trees estimated under it put no pin over the limit,
and taking out those estimated between 60 and 80 ps put 1,512 pins over it.

The runs, on copies of route-9's stage DEFs, netlists and ``10_eco.odb`` in
our own build folder::

    make cell-classes PD=<route-9>/pd SYNTH_DIR=<route-9>/synth CHECKS_DIR=build/checks-route9
    make repair-causes PD=<route-9>/pd SYNTH_DIR=<route-9>/synth CHECKS_DIR=build/checks-route9
    make repair-causes PD=<route-9>/pd SYNTH_DIR=<route-9>/synth CHECKS_DIR=build/checks-route9-place \
      REPAIR_NETLIST=<route-9>/pd/6_place.v REPAIR_DEF=<route-9>/pd/6_place.def CELL_STAGES=6_place
    make repair-removal PD=<route-9>/pd CHECKS_DIR=build/checks-route9 \
      REMOVAL_LIST=build/checks-route9/repair_lists/<group>.txt
    make repair-removal PD=<route-9>/pd CHECKS_DIR=build/checks-route9 REMOVAL_SLACK_ONLY=1 \
      REMOVAL_LIST=build/checks-route9/repair_lists/<command>_all.txt

The counter takes about 13 s, and each timer run under a minute on four
threads.

Cells by cause
--------------

From the final layout's report::

    cause                          cells  area_um2 over fanout  over limit  near limit      within  could go test nets
    placement repair (rebuffer)    14841    1345.6           0        9907        2388        2546      1364        22
    setup (rebuffer)               10402     964.6           0        8809         616         977       620       773
    slew (load_slew)                3699     414.4           0        3281         119         299       268        54
    wire length (wire)                 1       0.1           0           1           0           0         0         0

Area is LEF area. Stage is the first stage DEF that holds a cell. Timer
figures come from taking out the group's whole buffer trees (next section).

================ ============== ======================= ====== ======= ========== ===========================
class            cause          stage                   cells  area    needed     evidence
                                                               um2
================ ============== ======================= ====== ======= ========== ===========================
placement repair slew and load  6_place                 9,907  1,038.0 yes        median 176 ps without
(``rebuffer``)                                                                    them; 2,287 taken out give
                                                                                  18,859 pins over 80 ps, up
                                                                                  to 1,268 ps, and setup
                                                                                  -156.7 ps
placement repair near the limit 6_place                 2,388  162.0   partly     1,046 taken out give 1,424
                                                                                  pins over, up to 112 ps
placement repair none (within)  6_place                 2,546  145.7   no, 1,364  median 50 ps without them;
                                                                       could go   867 taken out give no new
                                                                                  slew pin, setup TNS -38.7
                                                                                  to -32.3 ps, fast hold
                                                                                  +5.4 to -3.4 ps
setup repair     slew and load  6_place 2,321, 8_cts    8,809  848.0   yes        median 276 ps without; 658
(``rebuffer``)                  6,420, 9_route 68                                 taken out give 4,148 pins
                                                                                  over, up to 2,965 ps on
                                                                                  ``scan_en``, and setup
                                                                                  -23.9 ps
setup repair     near the limit 6_place 153, 8_cts 460, 616    44.7    partly     275 taken out give 55 pins
                                9_route 3                                         over, up to 99 ps
setup repair     none (within)  6_place 231, 8_cts 743, 977    72.1    not for    481 taken out leave setup
                                9_route 3                              slew or    at -11.5 ps and slew as it
                                                                       setup;     was, but fast hold goes
                                                                       620 could  from +5.4 to -28.3 ps
                                                                       go
electrical       slew and load  6_place 861, 8_cts      3,282  379.8   yes        median 284 to 565 ps
(``load_slew``,                 1,227, 9_route 1,059,                             without; 652 taken out give
``wire``)                       10_eco 135                                        714 pins over, up to 606 ps
electrical       near the limit 6_place 38, 8_cts 22,   119    10.2    partly     53 taken out give 33 pins
                                9_route 56, 10_eco 3                              over, up to 103 ps
electrical       none (within)  6_place 50, 8_cts 214,  299    24.5    no, 268    229 taken out give no new
                                9_route 35                             could go   slew pin; fast hold +5.4
                                                                                  to -9.8 ps
fanout           fanout limit   none                    0      0       -          no ``set_max_fanout`` and no
                                                                                  ``default_max_fanout``
port buffers     input and      6_place                 3,074  288.7   yes        the port rule: every
(``input``,      output                                                           switching port has its own
``output``)                                                                       buffer, kept by the flow
tie cells added  too many pins  6_place                 324    14.2    yes        the repair splits ties that
by the repairs   on one tie                                                       hold too many pins or too
                                                                                  much wire
================ ============== ======================= ====== ======= ========== ===========================

849 of the repair and slew cells sit on the ``scan_en`` and ``test_mode`` nets,
772 of them over the limit, and the six largest of their trees drive 528 to
1,458 scan enable pins. "Could go" counts the cells within the limits less one
inverter in each tree that inverts the signal to some load. Of the 2,546
placement repair cells within the limits 1,618 are inverters, and 1,182 of
their trees invert. Those trees need an inverter in any case, and the layout
holds 1,560 fewer of the inverters that synthesis wrote, so many of these cells
stand in for logic rather than repair.

At the placement stage itself (``6_place.def``) the 22,848 ``rebuffer`` cells
split as 17,324 over the limit, 2,812 near it and 2,712 within it (165 of them
on the test nets), and the 1,751 ``load_slew`` cells as 1,620, 59 and 72. The
global placement made 18,166 of the 22,848, and the tree stage and the later
repairs took 3,325 of those out again.

Timing without them
-------------------

Every run starts from the same figures on placement estimates: setup -11.5 ps
(TNS -38.7 ps) in functional mode, fast corner hold +7.8 ps functional and +5.4
ps shift, two pins over the slew limit, the worse by 3.3 ps, and no load
violation. The routed block has +11.4 ps setup on its own extraction, so only
the change between before and after counts.

=========================== ======= ====== ======= ======== ========= ========= ======== =========
group taken out             buffers setup  setup   fast     fast      slew pins worst    median
                                    WNS    TNS     hold     hold TNS  over      slew     setup
                                    ps     ps      ps       ps        80 ps     ps       slack ps
=========================== ======= ====== ======= ======== ========= ========= ======== =========
none                        0       -11.5  -38.7   +5.4     0         2         83.3
placement repair, within    867     -11.5  -32.3   -3.4     -6.8      2         83.3     372.8
setup repair, within        481     -11.5  -38.7   -28.3    -85.2     2         83.3     315.0
electrical, within          229     -11.5  -38.7   -9.8     -9.8      2         83.3     302.3
all three within            1,577   -11.5  -32.3   -28.3    -101.8    2         83.3     331.7
placement repair, near      1,046   -11.5  -39.0   +1.4     0         1,424     112.0    362.6
setup repair, near          275     -11.5  -38.7   -34.4    -632.3    55        99.2     256.0
electrical, near            53      -11.5  -38.7   +4.6     0         33        102.6    373.6
placement repair, over      2,287   -156.7 -11,278 +2.3     0         18,859    1,267.5  374.4
setup repair, over          658     -23.9  -85.4   -30.2    -63.5     4,148     2,965.4  454.9
electrical, over            652     -11.7  -38.9   -22.8    -65.9     714       606.2    298.1
=========================== ======= ====== ======= ======== ========= ========= ======== =========

Hold is the worse of the two modes, and its TNS that of shift mode. Median
setup slack is read through the listed buffers before they go. The worst slew
after the placement repair's over-limit trees go is at the scoreboard's
``cpl_itags_q`` flops, and after the setup repair's at scan enable pins fed
from ``scan_en`` alone::

    u_scoreboard/cpl_itags_q[9][33]$_DFF_P_/D   80.00 1267.53 -1187.53 (VIOLATED)
    u_scoreboard/cpl_itags_q[7][33]$_DFF_P_/D   80.00 1258.50 -1178.50 (VIOLATED)
    u_scoreboard/s2_body[45]$_DFF_P_/SE    80.00 2965.39 -2885.39 (VIOLATED)

Read through every cell of each command, the setup slack is seldom close:

================= ====== =========== =========== ========== ==========
command           cells  median      under 0 ps  under 50   under 100
                         slack ps                ps         ps
================= ====== =========== =========== ========== ==========
placement repair  14,841 336.5       20          372        1,029
setup repair      10,402 251.5       41          705        1,702
electrical        3,700  297.0       10          131        404
================= ====== =========== =========== ========== ==========

What the figures say
--------------------

The repair cells are there for the 80 ps slew limit, not for fanout and
seldom for setup. 21,998 of the 28,943 cells (2,266 um2) sit on nets that
would be over the limit without them, and taking whole trees of them out puts
hundreds to thousands of pins over it. The largest trees carry the reset
copies (``reset_copy_scoreboard_n`` drives 1,382 loads over 1,603 um of
spanning wire through 152 cells) and the scan enable nets. The name
``rebuffer`` says which command made a cell, not what it is for: the setup
repair rebuilds a whole tree when it rebuffers a net, so 8,809 of its 10,402
cells took over the slew duty of the buffers that they replaced. Only 705 of
its cells lie on paths within 50 ps of failing.

3,822 cells (242 um2) are on nets that keep the limit without them. Taking
out the 1,577 of them that form whole buffer trees changes neither the setup
WNS nor the slew count, and TNS improves by 6.4 ps. These cells are not needed
for slew, load or setup. They now hold hold paths, though: the fast corner's
hold falls to -28.3 ps without them, most of it from the setup repair's cells,
which the hold repairs that came after counted on. Taking them out would bring
back hold buffers of about the same size, so the gain is at most the 2,252
cells (under 242 um2) that could go, less that hold repair. We leave them.

The 3,123 cells near the limit are partly needed. Their removal put 1,512 pins
over the limit, and the estimate cannot tell beforehand which trees break.

What failed or was not checked
------------------------------

The timer ran on placement estimates with the joined nets unrouted. No removal
was routed, extracted and timed again, the sign-off command was not run on any,
and the hold that the within-limit cells hold was not repaired to count its
cost. Only whole trees of buffers were taken out: 1,577 of the 3,822
within-limit cells, 1,374 of the 3,123 near it and 3,597 of the 21,998 over it.
The removal command refused 93 of the listed buffers as constrained (70 of the
electrical over-limit group, 18 of its near group and five others), and we did
not look into why.

Trees with inverters and trees mixed between commands were judged by the
estimate alone. Whether the trees over the limit hold more buffers than the
limit needs, for example two where one stronger buffer would do, was not
measured. The estimate uses the kit's M3 and M4 values and the slow corner
libraries, not the extraction. Port buffers, the scan-enable tree and tie cells
were not timed without their cells, and ``test_mode``, which both modes hold
constant, was not timed with its case analysis lifted. Route-5 was not counted
again.

Both scripts were seen to fail on bad inputs: a missing stage DEF
(``cannot read .../7_missing.def: No such file or directory``), a repair cell
renamed ``mystery100000`` in the DEF and netlist (``1 cells fall in no class,
such as mystery100000``), a missing library folder (``cannot read
/nonexistent/fakeram_256x128.lib``), no list (``REMOVAL_LIST names no list of
buffers``), an inverter in a removal list (``rebuffer1000 ... is a
INVx1_ASAP7_75t_L, not a buffer``) and a name that the database does not hold
(``rebuffer999999 ... is not in .../10_eco.odb``), each with exit 2 from
make. The first slack run over the setup repair's cells stopped at a
``CKINVDCx16`` inverter, which both scripts now take as an inverter.
