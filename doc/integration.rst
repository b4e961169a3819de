buxton_iqe integration notes
============================

These notes are for the chip team that places buxton_iqe in a root-complex
cluster. The ports and registers are specified in the interface specification,
and the structure and floorplan in the plan.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/`` (``HANDOFF_DIR``) from
the final views of the layout folder (``PD``) as they stand. It never starts the
flow, so ``make gds`` and ``make check-clock-layers`` come first. The hand-off
stops when a final view is missing, when the clock-net report is older than the
final DEF, when a view does not read back as expected, or when one of its
checks fails. It takes about 15 minutes.

========================= ============ ================================================
file                      view         content
========================= ============ ================================================
buxton_iqe.gds            GDS          the routed block with its filler cells, in which
                                       the SRAMs are empty cells
buxton_iqe.lef            LEF          abstract with the pins, the M7 reservation left
                                       open and the M8/M9 grid
buxton_iqe_func_slow.lib  Liberty      functional mode at the slow corner (SS, 0.63 V,
                                       100 C), end of life
buxton_iqe_func_fast.lib  Liberty      functional mode at the fast corner (FF, 0.77 V,
                                       0 C), end of life
buxton_iqe.spef           SPEF         parasitics of the routed signal nets, one file
                                       for both corners
buxton_iqe.v              netlist      the scan-inserted netlist, without taps, decaps
                                       and fillers
func_slow.sdc,            SDC          the constraints of each mode at each corner,
func_fast.sdc,                         with the grade, which need no other file
shift_slow.sdc,
shift_fast.sdc
grade.tcl                 Tcl          the end-of-life grade that the constraints
                                       were written with
pin_order.txt             pin order    the signal pins of each edge in order along it,
                                       with layer and centre, then the M9 supply straps
clock_layers.rpt          clock nets   every clock net above the leaf level with its
                                       layers, from the final DEF
scan_chains.txt           scan order   the layout's order file: each chain's
                                       flip-flops in shift order
buxton_iqe_scan.def       scan DEF     the same chains as the SCANCHAINS section of a
                                       DEF of the final block
spare_cells.txt           spare list   every spare cell with its cell, lower left
                                       corner, orientation and tied inputs
checks.txt                             the result of each check below
manifest.txt                           size, hash and source of each file, with the
                                       commit of the scripts that made it
========================= ============ ================================================

The LEF abstract has 3,346 signal pins at the edges, on M4 to M7, and VDD and
VSS as pins on the M9 straps, which it also lists as obstructions. The M8 straps
and the block's own shapes on M1 to M7 are obstructions. Inside the block each
reserved M7 stripe was an obstruction that kept the router out. The abstract
leaves the stripes open for the top's mesh, and its nearest M7 obstruction stands
96 nm from a stripe, over the wide-metal spacing of 72 nm. It also carries
obstructions on the threshold-implant layers, which a router can ignore. The pin
order is read from the final DEF. West and east go from south to north, and
north and south from west to east. The kit's extraction rules hold a single
model, so the SPEF serves both corners.

Constraints
~~~~~~~~~~~

The project's constraints count each port budget from the mean clock arrival
at the registers, which the sign-off command's helper finds on the built tree.
The hand-off constraints are those constraints as OpenSTA holds them once it
has read them on the hand-off netlist and SPEF, written out by ``write_sdc``.
Each budget there is an input or output delay with a ``-reference_pin`` on the
register clock pin nearest the mean, for example::

   set_input_delay 320.000000 -clock [get_clocks {clk}] -max -add_delay \
     -reference_pin [get_pins {u_fault/gen_input[1].report_q[9]$_DFF_P_/CLK}] [get_ports {lk_req_valid}]

That register differs by corner, so there is a file for each mode and corner.
Each file also holds the clocks, the uncertainty, the case analysis and
exceptions of its mode, the ports' driving cell and load, and the grade of its
corner as derates and transition limits. A file is read with the kit's
libraries of its corner, the netlist and the SPEF, and nothing else. In
OpenSTA, for example:

.. code-block:: tcl

   read_liberty asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
   # the other FF libraries of the LVT and SLVT cells, and the SRAMs' views
   read_verilog buxton_iqe.v
   link_design buxton_iqe
   read_spef buxton_iqe.spef
   read_sdc func_fast.sdc

The clocks are propagated, since the block's tree is built. ``grade.tcl`` is
the script that the derates come from. A top that times the block flat with
its own constraints can source it after its clocks, with ``SIGNOFF_ROLE`` set
to ``fast`` at the fast corner for the extra early derate on clock cells.

``flow/handoff_sdc.tcl`` writes each file. It evaluates every written command
in an interpreter that knows only SDC commands, so a file that still named a
procedure, a variable, another file or one corner's library would stop the
hand-off. A fresh session (``flow/handoff_sdc_check.tcl``) then reads the
hand-off files alone and must find the same worst setup and hold slack as the
block under the project's constraints, and the same setup and hold slack at
each port that starts or ends a timed path, within 0.5 ps (6,632 figures in
functional mode and 6,634 in shift mode at each corner). On the layout of
release 1.1 (run route-12) every figure agreed exactly:

====== ====== =========== =========== =========== =========== ==========
mode   corner setup slack setup slack hold slack  hold slack  largest
              of block    stand-alone of block    stand-alone difference
====== ====== =========== =========== =========== =========== ==========
func   SS     25.324      25.324      25.191      25.191      0.000
func   FF     171.398     171.398     6.105       6.105       0.000
shift  SS     6,415.926   6,415.926   26.053      26.053      0.000
shift  FF     6,873.296   6,873.296   6.084       6.084       0.000
====== ====== =========== =========== =========== =========== ==========

All figures are in ps, and the largest difference is over all figures of the
mode and corner. They come from the hand-off SPEF. The sign-off command
extracts its own parasitics and gave 26.6 ps and 23.3 ps in functional mode at
SS on the same layout. The check was seen to fail (on the layout of run
route-5) on a copy of ``func_slow.sdc`` in which
the setup budget of ``lk_req_valid`` was raised from 320 to 330 ps. The worst
slacks stayed the same, and the port's setup slack gave 26.547 ps against the
block's 36.547 ps.

Liberty views
~~~~~~~~~~~~~

Each Liberty view models functional mode at one corner, and was written in a
session of its own that read only that corner's libraries, on extracted
parasitics of the routed block. The constraints were that corner's
``func_*.sdc`` without the driving cell on the inputs. Each header gives its
corner's process, voltage and temperature from the kit's library. The views
carry the grade in every arc, so a top reads them with no derate of its own
and adds only its own clock uncertainty. The setup and hold checks at the
inputs carry the grade as the model writer wrote them. The writer leaves
derates out of delay arcs, so ``scripts/grade_liberty.py`` scales each
output's clock-to-output tables, and the clock tree path tables of ``clk``, by
the ratio of that delay with the grade to the delay without it, which the
writing session measured. The late arcs get the late derates, and the early
arcs the early ones, with the clock cells' extra early derate at the fast
corner. The generated file says so in its first line.

Scan shift has no view, so the top times it on the netlist with
``shift_*.sdc``. ``scan_en`` and ``test_mode`` have no arcs, and neither have
the constant outputs and unread inputs that the sign-off configuration lists
(158 pins in all). Every arc refers to ``clk``. The register port is timed
inside against ``clk_lite``, so a top that reads the views alone checks its
setup against one ``clk`` period where the block allows two. The constraints
under Register port give the top the two-cycle paths.

``rst_n`` and ``lite_rst_n`` are bounded inside by a maximum delay of one core
cycle that ignores the clock tree. The view gives them a setup check against
``clk`` instead, which counts the tree, so it does not carry that bound and
the top must keep its own on these wires. Inside the block their paths take
91 ps and 133 ps at SS, and 51 ps and 73 ps at FF, with the grade.

The check of the views times a top that holds only the block's cell, reading
the view, against the block itself on its netlist, SPEF and hand-off
constraints with the grade. In both, every data input arrives and every
output is required at the edge of ``clk`` with no slew and no uncertainty, and
every output drives 10 fF. The figure of an input is the time before the edge
by which it must arrive (setup) and after which it must hold (hold), and that
of an output its latest and earliest arrival. The table gives one input and
one output of each interface, and the input whose figure once failed the
check, from the views of release 1.1 (run route-12, commit 3b5196f):

======================= ======== ======== ======== ======== ========
port                    figure   SS view  SS       FF view  FF
                                          inside            inside
======================= ======== ======== ======== ======== ========
``m_axi_arready``       setup    -67.95   -67.99   -56.63   -56.64
``m_axi_arready``       hold     175.63   175.72   123.95   123.89
``m_axi_arvalid``       late     576.51   576.30   340.98   340.84
``m_axi_arvalid``       early    464.90   465.16   275.44   275.56
``s_axil_awvalid``      setup    29.97    29.99    -6.11    -6.11
``s_axil_awvalid``      hold     221.86   222.27   146.62   146.78
``s_axil_awready``      late     479.27   479.19   280.30   280.14
``s_axil_awready``      early    382.30   382.35   225.12   225.24
``lk_req_valid``        setup    220.78   220.78   93.50    93.52
``lk_req_valid``        hold     184.93   184.94   141.34   141.33
``lk_rsp_valid``        late     430.32   429.74   266.63   266.27
``lk_rsp_valid``        early    352.39   352.36   217.64   217.63
``iotlb_inv_ready[0]``  setup    113.96   113.95   63.55    63.53
``iotlb_inv_ready[0]``  hold     167.31   167.30   128.56   128.56
``iotlb_inv_ih``        late     675.79   675.45   394.14   393.87
``iotlb_inv_ih``        early    552.27   552.73   322.06   322.26
``iotlb_flt_valid[7]``  setup    13.02    13.05    -20.11   -20.09
``iotlb_flt_valid[7]``  hold     177.04   177.00   134.07   134.03
``rp_cpl_valid[0]``     setup    -75.74   -75.79   -65.39   -65.40
``rp_cpl_valid[0]``     hold     193.56   193.66   138.40   138.40
``rp_ats_valid[0]``     late     508.25   508.09   300.74   300.41
``rp_ats_valid[0]``     early    410.15   410.27   244.42   244.43
``clk`` tree, rise      latest   343.45   343.84   219.86   220.60
``clk`` tree, rise      earliest 52.08    52.10    36.45    36.44
======================= ======== ======== ======== ======== ========

All figures are in ps. ``flow/handoff_liberty_check.tcl`` compares every such
figure (6,630 at each corner, the two resets left out) and fails when a view is
more than 1.5 ps optimistic or more than 8 ps pessimistic against the block.
The larger margin on the pessimistic side was set on route-5 and route-9,
whose writer's checks stood up to 7 ps above the timing inside on a few inputs
(``lk_req_valid`` hold on route-9: 163.05 ps in the SS view against 158.02 ps
inside). On route-12 the views are at worst 0.76 ps optimistic and 1.04 ps
pessimistic at SS, and 0.74 ps and 0.63 ps at FF, and on route-14 (release
1.3) 0.27 ps and 1.26 ps at SS, and 0.11 ps and 0.75 ps at FF.

The views of route-11, the same layout, failed this check at one figure: the
SS view gave the hold time of ``iotlb_flt_valid[7]`` as 187.52 ps against
177.00 ps inside, 10.5 ps pessimistic. Its path passes an AO32 cell whose A1 and
B1 pins sit on one net, and the router, which writes the views, timed such
inputs as switching together, where the sign-off timer times each on its own;
the router's early delay through that cell was 10 ps shorter. The netlist has
3,651 such cells. The view's session now times them one by one, as sign-off
does (record joint-inputs), and the same figure reads 177.04 ps. The layout
stages still time them as switching together, which is stricter than sign-off
on both setup and hold at those cells. The check was seen to fail on route-5's writer views without
the grade, with 2,670 figures outside at each corner. For example, ``iotlb_inv_ih`` arrived at 645.38 ps at the latest in
that slow view, against 712.86 ps inside, and the latest clock latency was
373.71 ps against 413.92 ps.

Connections
-----------

The AXI4 master drives no ID, burst, cache or protection signals. Tie ARID and
AWID to 0 and ARBURST and AWBURST to INCR at the fabric, and drive the cache and
protection attributes as the system requires. Reads are bursts of up to 16
beats of 32 bytes, and writes are single beats of 4, 16 or 32 bytes, so the
fabric port needs no write interleaving.

The AXI4-Lite slave is described under Register port below.

The IOTLB slices must acknowledge invalidations in the order in which they
accepted them. Root ports must return completions with the completer ID equal
to the device ID of the request.

Register port
-------------

The AXI4-Lite slave runs on ``clk_lite``, which the block makes by dividing
``clk`` by two, so each step of a transfer takes two ``clk`` cycles.
``lite_phase`` is high in the ``clk`` cycle that ends on a ``clk_lite`` rising
edge. The slave samples its ``s_axil_`` inputs and changes its ``s_axil_``
outputs only at that edge. The fabric side of the port must therefore be
clocked by ``clk`` and qualified by ``lite_phase``. Every fabric register that
drives an ``s_axil_`` input or takes an ``s_axil_`` output loads only at the
``clk`` edge that ends a cycle with ``lite_phase`` high, through an enable or a
clock gate driven from ``lite_phase``.

Inside the block the ``s_axil_`` ports are timed against ``clk_lite``. Their
budget leaves 910 ps of each path to the top, counted from the mean
``clk_lite`` arrival at the port registers, in a ``clk_lite`` period of
1,818 ps. The Liberty views refer every arc to ``clk``, so a top timed with the
views alone checks each ``s_axil_`` path in one ``clk`` period of 909 ps, which
cannot hold the block's part and the 910 ps together. The top declares the
register port as two-cycle paths, with the block's instance in ``iqe``:

.. code-block:: tcl

   # buxton_iqe register port, two clk cycles a step
   set iqe u_buxton_iqe
   set lite_inputs [get_pins -filter "direction == input" $iqe/s_axil_*]
   set lite_outputs [get_pins -filter "direction == output" $iqe/s_axil_*]
   set_multicycle_path -setup 2 -to $lite_inputs
   set_multicycle_path -hold 1 -to $lite_inputs
   set_multicycle_path -setup 2 -through $lite_outputs
   set_multicycle_path -hold 1 -through $lite_outputs

``-setup 2`` moves the capture to the second ``clk`` edge after the launch,
which is the next ``clk_lite`` edge. ``-hold 1`` moves the hold check back to
the launch edge, because the fabric and the slave launch and capture on the
same edges. Without it the timer checks hold one cycle later and reports
violations that cannot occur. The inputs are named as endpoints, since the
views end those paths at the pins. The outputs are named as points passed
through, since the views start those paths at ``clk``. A fabric path that runs
from an ``s_axil_`` output to an ``s_axil_`` input without a register (a ready
made from a valid, for example) also gets two cycles, which is right, since
both ends are registers on ``clk_lite``. Address bits 1:0 of both channels have
no arcs in the views, so the timer warns that those four pins are not valid
endpoints of the input lines. ``lite_phase`` is an ordinary one-cycle output on
``clk`` with a budget of 410 ps and takes no exception.

The exception holds only while the fabric keeps to the qualification, which
the timer cannot see. The fabric registers on the port must take their clock
from the same ``clk`` tree as the block's ``clk`` pin, never from a divider of
their own. A register that loads at every ``clk`` edge must not drive an
``s_axil_`` input or take an ``s_axil_`` output, because its real path is one
cycle and the exception would hide it. The top's verification should check, as
the block's testbench does, that the port's results do not change when the
``s_axil_`` inputs carry other values in the cycles with ``lite_phase`` low.
Test mode clocks the register domain with ``clk`` for scan, and the
qualification does not apply there. The block's testbench enters and leaves
test mode only in a cycle with ``lite_phase`` high, and the top must do the
same.

The table gives what the views leave to the top at the worst pin of the port,
from the hand-off views of release 1.3 (run route-14, commit 65c8f74).
``make port-table`` prints it from the Liberty views and the functional
constraints of both corners in the hand-off folder. Times count from the
``clk`` edge at the block's ``clk`` pin, with no transition at the pins, each
output driving the 10 fF of the constraints, and the constraints' uncertainty
of 27 ps for setup and 8 ps for hold. The views carry the grade, so no derate
is added. The columns give one ``clk`` cycle, the two-cycle paths above, and
``-setup 2`` without ``-hold 1``.

.. Generated by scripts/port_table.py (make port-table) from buxton_iqe_func_slow.lib, func_slow.sdc, buxton_iqe_func_fast.lib, func_fast.sdc.

========================================================================================= ========= ========== ==================
check                                                                                     one cycle two cycles ``-setup 2`` alone
========================================================================================= ========= ========== ==================
latest arrival at an input, slow corner (``s_axil_wvalid``)                               838 ps    1,747 ps   1,747 ps
time from the latest output to the capture edge, slow corner (``s_axil_rdata[6]``)        257 ps    1,166 ps   1,166 ps
least delay from the launching edge to an input, fast corner (``s_axil_wdata[25]``)       199 ps    199 ps     1,108 ps
time from the hold check's edge to the earliest output, fast corner (``s_axil_rdata[2]``) 275 ps    275 ps     -634 ps
========================================================================================= ========= ========== ==================

In one cycle both setup figures fall short of the 910 ps that the budget leaves
to the top, and in two cycles both exceed it. The hold rows count from the
edge at the block's ``clk`` pin, so a fabric register that the top's tree
clocks later than that pin gains its extra latency at the inputs and loses it
at the outputs. With ``-setup 2`` alone the hold check moves to the next edge,
so an input would need more than a cycle of delay and every output would fail
hold, as the last column shows.

The table of run route-5 also placed a kit register (DFFHQNx1) at each pin,
under an ideal clock at the top. It gave the hold slack of those registers
(81 ps at the inputs and 168 ps at the outputs at the fast corner) and counted
its output figure (698 ps for ``s_axil_rdata[30]``) with the register too. The
register's delay, setup and hold are not in the block's views, so those
figures are not derived here. The table stops at the block's pins, and the
top's own registers and wires come out of its figures.

Resets
------

``rst_n`` and ``lite_rst_n`` are asynchronous and active low. The power-on
reset asserts both for at least 32 ``clk`` cycles with ``clk`` running, and the
AXI4 fabric is reset with it. Either reset may later be asserted alone. A core
reset alone ends only once the AXI4 master has nothing outstanding, so the
fabric must keep answering during it.

Placement at the top
--------------------

The block is a 2:1 rectangle with its long edges north and south. The AXI4 and
AXI4-Lite pins lie on the north edge above the east region, the lookup and IOTLB
pins on the west edge, the root-port pins on the east edge, and the clock,
resets and test pins on the south edge. A third of the M7 tracks is left free
for the top level's mesh in uniform stripes over the whole block. The LEF leaves
the stripes open, and the block keeps its M7 wires and pins at least the
wide-metal spacing of 72 nm from them, so the top may draw its mesh wide over
the reserved tracks. The block's grid is on M8 and M9. Each port's budget counts
from the mean clock arrival at the block's port registers.

Clock trees
-----------

Both trees start at the ``clk`` port on the south edge. The targets are 60 ps
of skew and an insertion delay of 380 ps on ``clk`` and 450 ps on
``clk_lite``. Release 1.1 (run route-12) measures, with the grade's derates and
extracted parasitics (``make clock-corners``):

============ ========= ============== ========= ==============
clock        SS skew   SS insertion   FF skew   FF insertion
============ ========= ============== ========= ==============
``clk``      45.9 ps   347.0 ps       31.0 ps   217.7 ps
``clk_lite`` 13.8 ps   364.7 ps       9.7 ps    220.8 ps
============ ========= ============== ========= ==============

Every register clock pin is within the 50 ps clock slew limit (39.0 ps at most
by the sign-off command).

The top balances its tree to these insertion delays. The Liberty views carry
the clock tree's latency at each corner.

IR drop and power
-----------------

The limit of 2% per rail is the block's own share. In run route-12 the static
drop from the block's M9 straps was 1.26% on VDD and 1.51% on VSS (the sign-off
command's ``ir`` check, with ideal supplies on the 26 pin shapes of each rail).
The top level's drop down to those straps adds to it, and the top must keep
its own share within the chip's budget. The power at the workload was 170.2 mW
at the typical corner (175.2 mW in release 1.0). Both figures treat the SRAMs by their Liberty views
alone, so they are estimates.

Scan
----

The block has 16 scan chains. Chains 0 to 14 run on ``clk`` with 1,326 or
1,327 flip-flops each, and chain 15 runs on ``clk_lite`` with 701. Chain ``n``
enters at ``scan_in[n]`` and leaves at ``scan_out[n]``. Shift mode holds
``test_mode`` at 1, which clocks both domains with ``clk``, and shifts with
``scan_en`` at 1 at 100 MHz. The layout stitches the chains after placement
and again after the clock tree, by clock leaf, so that almost every link joins
two flip-flops of one leaf (19,415 of 20,589 in run route-12); the order the
final block holds is the second.

The hand-off carries the chains twice. ``scan_chains.txt`` is the order file
that the tree stage writes (``SCAN_CHAINS``, ``build/pd/scan_chains.txt`` by
default). It gives a line ``chain n domain count`` for each chain, then the
chain's flip-flops one to a line in shift order from ``scan_in[n]``.
``buxton_iqe_scan.def`` holds the same chains as the SCANCHAINS section of a
DEF of the final block. Each chain starts at ``PIN scan_in[n]``, lists its
flip-flops in order, each entered at SI and left at QN, and stops at
``PIN scan_out[n]``, with its clock domain as its partition. Beside that
section the file has only the header lines that a DEF reader needs, so it is
read onto the block's own DEF (in OpenROAD with ``read_def -incremental``,
which built the 16 chains from it on route-9). ``scripts/scan_def.py`` writes
it from the order file and the final DEF, and its first line says so.

The scan flip-flops have only an inverted output, so the data inverts at every
flip-flop. ``scan_in[n]`` reaches the first flip-flop through an input buffer,
and ``scan_out[n]`` is driven by a buffer from the last. The links between
flip-flops also carry hold buffers, and some carry inverters in pairs. In run
route-12 the links held 2,969 buffers and 1,028 inverters (route-9: 16,859 and
976), and no link inverted,
so a bit shifted in at ``scan_in[n]`` is inverted once for each flip-flop that
it passes.

The hand-off checks both files against the netlist.
``scripts/check_scan_order.py`` traces every chain in the hand-off netlist, from each ``scan_out`` port back
through the buffers and inverters of each link to the QN pin of a flip-flop,
then from its SI pin to the flip-flop before, until it reaches a ``scan_in``
port. Every scan flip-flop but the spares must lie on one chain, and every chain must list the
same flip-flops in the same order, between the same ports, in the order file
and the scan DEF, no link may invert, and no chain may end on a reset
synchronizer's first stage. On route-12 it traced all 20,605 flip-flops. It was
seen to fail on a copy of each file with two neighbouring flip-flops swapped
(run handoff-1), and on netlists with one link inverting and with a chain
ending on a first stage (record area-1). ``make scan-flush`` shifts a pattern
through every chain of the final netlist (16 passed in route-12).

Spare cells
-----------

The block carries 88 groups of 18 spare cells for changes in metal alone
(the plan gives the mix and the pattern). ``spare_cells.txt`` lists each spare
with its cell, the lower left corner in um, its orientation and the level that
a tie cell holds on each input, under header lines with the figures of the
pattern. Every spare input is tied to the low or high tie net of its own
group (``spare_gNN_lo`` or ``spare_gNN_hi``), and every output is open. The
hand-off writes the list from the final DEF and reads it back against that DEF
and the placed one, and the check fails on a wrong entry or figure, an untied
input, a spare output on a net or a tie net that reaches another group.

A change in metal alone takes the spares of the types it needs nearest to the
logic it joins. Each input pin that the change uses comes off its tie net, and
the rest of the group stays tied. The changed nets are then routed with every
other wire held, and nothing is added, moved, removed or resized in the base
layers. ``runs/eco-1.rst`` records a trial of the first planned change made
this way. A spare that a change has used leaves the list of the next one, and
the tied-input check then applies to the spares that remain. The spare flop
is the design's scan flop: a change that uses it should also wire it into the
chain of its clock domain, or the chains lose full coverage of the registers.
