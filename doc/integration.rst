buxton_iqe integration notes
============================

These notes are for the chip team that places buxton_iqe in a root-complex
cluster. The ports and registers are specified in the interface specification,
and the structure and floorplan in the plan.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/``:

=================== ==========================================================
view                content
=================== ==========================================================
GDS                 the routed block with fill
LEF                 abstract with pins, the M7 reservation and the M8/M9 grid
Liberty             timing views of the block, one for each corner
netlist             the scan-inserted netlist
SPEF                parasitics at each corner
SDC                 the constraints of both modes with the grade script
pin order           the pins of each edge in order, with layers
clock-net report    every clock net above the leaf level with its layers
=================== ==========================================================

Connections
-----------

The AXI4 master drives no ID, burst, cache or protection signals. Tie ARID and
AWID to 0 and ARBURST and AWBURST to INCR at the fabric, and drive the cache and
protection attributes as the system requires. Reads are bursts of up to 16
beats of 32 bytes, and writes are single beats of 4, 16 or 32 bytes, so the
fabric port needs no write interleaving.

The AXI4-Lite slave runs on ``clk_lite``, which the block makes by dividing
``clk`` by two. The fabric side of the register port must be clocked by
``clk`` and qualified by ``lite_phase``: a transfer is taken only at the ``clk``
edge that ends a cycle in which ``lite_phase`` is high. Alternatively the fabric
takes ``clk_lite`` from a divider of its own that is kept in phase by
``lite_phase``.

The IOTLB slices must acknowledge invalidations in the order in which they
accepted them. Root ports must return completions with the completer ID equal
to the device ID of the request.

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
for the top level's mesh in uniform stripes over the whole block. Each stripe is
one wide obstruction in the LEF, and the block keeps its M7 wires and pins the
wide-metal spacing of 72 nm from it, so the top may draw its mesh wide over the
reserved tracks. The block's grid is on M8 and M9. Each port's budget counts
from the mean clock arrival at the block's port registers. The clock insertion
delay is 380 ps on ``clk`` and 450 ps on ``clk_lite``.

IR drop
-------

The limit of 2% per rail is the block's own share. The top level's drop down to
the block's M9 straps adds to it, and the top must keep its own share within
the chip's budget.
