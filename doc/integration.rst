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
final DEF, or when a view does not read back as expected.

========================= ============ ================================================
file                      view         content
========================= ============ ================================================
buxton_iqe.gds            GDS          the routed block with its filler cells, in which
                                       the SRAMs are empty cells
buxton_iqe.lef            LEF          abstract with the pins, the M7 reservation left
                                       open and the M8/M9 grid
buxton_iqe_func_slow.lib  Liberty      functional mode at the slow corner (SS, 0.63 V,
                                       100 C) with the end-of-life grade
buxton_iqe_func_fast.lib  Liberty      functional mode at the fast corner (FF, 0.77 V,
                                       0 C) with the end-of-life grade
buxton_iqe.spef           SPEF         parasitics of the routed signal nets, one file
                                       for both corners
buxton_iqe.v              netlist      the scan-inserted netlist, without taps, decaps
                                       and fillers
func.sdc, shift.sdc,      SDC          the constraints of both modes and the grade
grade.tcl                              script that they source
pin_order.txt             pin order    the signal pins of each edge in order along it,
                                       with layer and centre, then the M9 supply straps
clock_layers.rpt          clock nets   every clock net above the leaf level with its
                                       layers, from the final DEF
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
north and south from west to east.

The kit's extraction rules hold a single model, so the SPEF serves both
corners. ``func.sdc`` and ``shift.sdc`` source the sign-off command's
``sdc.tcl`` for the reference of their port budgets, so the top must provide
that file too.

Each Liberty view was written in a session of its own that read only its
corner's libraries, on extracted parasitics of the routed block. The constraints
were ``func.sdc`` without its driving cell on the inputs. The views model
functional mode only. Scan shift has no view, so the top times it on the netlist
with ``shift.sdc``. ``scan_en`` and ``test_mode`` have no arcs, and neither
have the constant outputs and unread inputs that the sign-off configuration
lists (158 pins in all). Every arc refers to ``clk``. The register port is timed
inside against ``clk_lite``, so the top checks its setup against one ``clk``
period where the block allows two, which is pessimistic. ``rst_n`` and
``lite_rst_n`` carry only a setup check, which stands for the bound of one core
cycle on their wire. The headers give a nominal 0.70 V and 25 C at both
corners, so the file name tells the corner.

The setup and hold checks at the inputs carry the grade and the 5% on-chip
variation. The clock-to-output arcs and the clock tree latencies carry no
derate, because the model writer leaves derates out of delay arcs. The top must
therefore derate the block's cell itself:

.. code-block:: tcl

   set_timing_derate -late -cell_delay 1.113 [get_lib_cells buxton_iqe_func_slow/buxton_iqe]
   set_timing_derate -early -cell_delay 0.95 [get_lib_cells buxton_iqe_func_slow/buxton_iqe]
   set_timing_derate -early -cell_delay 0.9215 [get_lib_cells buxton_iqe_func_fast/buxton_iqe]

The early factor at the fast corner is the clock cells' own, which is the
tighter one. We compared the views with timing inside the block on
``iotlb_inv_ih`` with a load of 10 fF:

========================= ============== ===============
arrival at the pin        derated view   inside the block
========================= ============== ===============
slow corner, late         661 ps         654 ps
slow corner, early        537 ps         537 ps
fast corner, early        326 ps         333 ps
========================= ============== ===============

The views' clock tree latencies, from ``clk`` to the earliest and the latest
clock pin inside and without derate, are 108 and 382 ps at the slow corner and
72 and 234 ps at the fast corner.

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

The table gives what the views of run route-5 leave to the top at the worst
pin, with the derates above, an ideal clock at the top and a kit register
(DFFHQNx1) at each pin of the port. Times count from the ``clk`` edge at the
block's ``clk`` pin.

============================================================== ========= ==========
check                                                          one cycle two cycles
============================================================== ========= ==========
required arrival at an input, slow corner (``s_axil_awvalid``) 757 ps    1,666 ps
output to the capture edge, slow corner (``s_axil_rdata[30]``) 698 ps    1,607 ps
hold slack at the inputs, fast corner                          81 ps     81 ps
hold slack at the outputs, fast corner                         168 ps    168 ps
============================================================== ========= ==========

In one cycle both setup figures are below the 910 ps budget. With
``-setup 2`` alone, hold would be checked one cycle late and show -828 ps at
the inputs and -741 ps at the outputs at the fast corner.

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
from the mean clock arrival at the block's port registers. The clock insertion
delay is 380 ps on ``clk`` and 450 ps on ``clk_lite``.

IR drop
-------

The limit of 2% per rail is the block's own share. The top level's drop down to
the block's M9 straps adds to it, and the top must keep its own share within
the chip's budget.
