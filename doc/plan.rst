buxton_iqe plan
===============

buxton_iqe is the IOMMU invalidation-queue engine of the server processor, one
per root-complex cluster. It reads 256-bit descriptors from a ring in memory,
carries out the invalidations they ask for, tracks device-TLB invalidations until
their ATS completions return, owns the context and PASID caches that the
translation slices read, and writes page requests and fault records into their
own rings. The block is closed flat on ASAP7 at 1.1 GHz at the slow corner
(SS, 0.63 V, 100 C) with the end-of-life grade applied. What is seen at the
ports and in the registers is specified in the interface specification; this
page covers the structure, the clocking, the sizes and the floorplan.

Units and data flow
-------------------

======================= =====================================================
unit                    job
======================= =====================================================
``iqe_fetch``           descriptor reads, prefetch buffer, flop queue and the
                        reserved-bit check
``iqe_decode``          one descriptor a cycle, errors, queue control
``iqe_ctx_cache``       context cache, lookups, fills and walks
``iqe_pasid_cache``     PASID cache, lookups, fills and walks
``iqe_lookup_port``     west-edge lookup port shared by both caches
``iqe_iotlb_inv``       broadcast to the eight IOTLB slices, ack counts
``iqe_scoreboard``      device-TLB entries, ITags, completion match, timeouts
``iqe_ats_issue``       per-port issue queues, payload macros, ATS requests
``iqe_wait``            four wait slots, in-order retirement
``iqe_prq``             page request intake, ring writes, page group responses
``iqe_fault``           fault intake from the slices, ring writes
``iqe_event``           three event sources
``iqe_axi_wr``          write arbiter and AXI4 write channels
``iqe_regs``            AXI4-Lite slave and register file on clk_lite
``iqe_reset_ctl``       engine reset, AXI drain, quarantine, timeout tick
``iqe_clk_div``         clk_lite divider (wrapper)
``iqe_reset_sync``      reset synchronizers (wrapper)
``iqe_clock_gate``      clock gates (wrapper)
``iqe_sram_*``          the 22 SRAM macros (wrappers)
======================= =====================================================

A descriptor travels from the AXI4 read channel into the flop queue or the
prefetch macro, then to decode, which hands it to one of five targets: a cache
walk, the IOTLB broadcast, the scoreboard's allocation pipeline (device-TLB
invalidations and waits, in order), or the page group response path. The signals
between units are listed in the unit boundaries page.

Decode rate
~~~~~~~~~~~

The prefetch macro has one port. Beats that arrive while the macro is empty go
straight into a four-entry flop queue ahead of decode. The macro holds the rest,
and a read that refills the flop queue wins over a write, so ``m_axi_rready``
falls for that cycle. Decode therefore takes one descriptor a cycle whenever
descriptors are buffered or arrive one beat a cycle. Four bursts of 16 beats
fill the 64-entry macro exactly, so reads are issued only for space that is
free, and a memory latency of up to 48 cycles is hidden at full rate. The goal
is at most 1.05 cycles per descriptor over a run that does not stall.

The macro keeps every descriptor whole, all 256 bits, because a descriptor
with a reserved bit set must stop decode. The error flag of a beat does not
fit in the macro word and is kept in flops beside the macro. A word on its way
to the flop queue is first registered beside the macro and the read channel.
In the next cycle, as it is written into its queue entry, its reserved bits
are checked against the mask of its type, and the result is stored in the
entry as one bit. The queue therefore keeps bits 127:0, the error flag and
that bit. Decode reads the result from a register, so the wide check never
shares a cycle with decode and adds no cycle to a descriptor's path, and the
rate is unchanged.

Device-TLB scoreboard
~~~~~~~~~~~~~~~~~~~~~

Entry ``i`` uses ITag ``i mod 32``, so a bit of a completion's ITag vector maps
to fixed entries and the match needs no decode. Each entry keeps its state
(free, pending or reserved), root port, device ID and a coarse age in flops. The
invalidation body (address, size, PASID) is kept in the two 256x64 payload
macros at the entry's index, written at allocation and read when the request is
sent and when a timeout is reported.

Allocation takes two cycles. Stage one compares the device ID against every
entry and ORs the ITags it holds into a 32-bit vector. Stage two takes the
lowest entry that is free in its own cycle and whose ITag is not in that vector,
which is a cycle older, so a completion in between frees the entry before the
ITag. Back-to-back allocations to one device see each other through a bypass. A
device can hold at most 32 invalidations, so the 128 entries serve four or more
devices at full rate. With a random device mix, a free entry can carry an ITag
that the next device already holds, and the rate falls a few percent below the
ideal. With 16 devices in turn, as in the sustained workload, this does not
happen.

The four completions are registered at the east edge, copied a cycle later
into one register set for each group of 32 entries, and each entry then
registers its own completer-ID compare against its root port's completion. In
the cycle after that the entry tests its ITag bit and clears, so a completion
clears its entry two cycles after it arrives. The wait slots see the clear one
cycle later. Splitting the match this way keeps every stage next to its loads.
The completer ID inputs to their copies are the tightest path of the block.

The sustained rate is the number of entries over the round trip. At 128
entries and a 2,048-cycle answer from the root port, one invalidation can be
sent every 16 cycles. The engine adds at most 32 cycles of its own (issue
queue, payload read, output register, completion input register, match), so the
goal is 128 entries over 2,080 cycles, 16.25 cycles an invalidation.

Waits
~~~~~

A wait passes through the allocation pipeline in order behind the invalidations
decoded before it, so each older device-TLB invalidation already holds an entry
when the wait takes a slot. The slot then loads a pending vector from the
entries that are pending (not reserved), the per-slice counts of
unacknowledged IOTLB invalidations, and each cache's issued sequence number. Bit
``i`` of a pending vector clears on entry ``i``'s completion and is never set by
a reallocation, so a wait never waits on younger work. A slot counts down its
copy of each slice's count on that slice's acknowledgments, which come in
order. Slots retire in order.

Caches
~~~~~~

Each cache has 256 sets of four ways, one tag macro and one data macro a way.
The valid bit sits in the tag word, so a global invalidation writes every set
once (256 cycles), and a selective one reads and writes each set (at most 512).
A lookup answers on the fourth edge after acceptance, against a limit of five.
Every wide select is driven by a register next to its loads, because the data
macros of one cache spread over about 85 um of the south row:

===== ======================================================================
edge  what happens
===== ======================================================================
0     the west-edge port registers take the request
1     the tag macros read the set; the cache's own set, key and fill
      registers copy the port registers
1-2   the tags are compared as they leave the macros
2     each way's hit is registered, one copy for every 4 data bits, next to
      that way's data macro; the data macros read the set
2-3   each data macro's output is masked by its own hit copies and ORed with
      the other way of its facing pair
3     one answer register for each pair of ways takes the result
4     the port ORs the pair answers of both caches into its response
      register; a fill writes the tag and data macros from the cache's own
      registers
===== ======================================================================

Only the pair answers, the hit and the epoch of each cache run west to the
port. A fill holds the port for four cycles, so a lookup accepted after it
reads the written set.

Clocks, resets and modes
------------------------

=========== ========== ============================================================
clock       period     source
=========== ========== ============================================================
clk         0.909 ns   ``clk`` port
clk_lite    1.818 ns   divide-by-2 register at the root of the core tree, declared
                       on the buffer after the register
scan shift  10 ns      ``clk`` in shift mode; ``test_mode`` selects clk for the
                       register domain
=========== ========== ============================================================

Paths between clk and clk_lite are timed as synchronous paths. A register-domain
strobe lasts one clk_lite cycle, which is two core cycles, so the core domain
takes it only in the cycle that ends on a clk_lite rising edge (``lite_take``)
and takes it once. ``lite_phase`` shows the same phase at the north edge.

Each reset input passes through a synchronizer of two flops with asynchronous
assertion, followed by two ordinary flops on the domain's clock. Only the
output of the ordinary flops drives synchronous resets, clock-gate enables and
the start of the AXI drain, so no register sees the asynchronous edge.
``test_mode`` bypasses the synchronizers. Control registers have a synchronous
reset. Wide data registers whose every use is qualified by a valid bit or a
write enable that is reset (cache keys and answers, payload staging, the wait
slots' pending vectors) have none. No register outside the synchronizers has an
asynchronous reset, so every register can be a scan flop. Clock gates are enabled while their
domain is in reset, so gated registers see the reset.

A joint reset holds the divider for its first 8 core cycles and then lets it
run, so the register domain is clocked and reset during the rest of the joint
reset. A reset of one domain alone never stops the other domain's clock.

The AXI4 master's channel logic is reset only by a joint reset. On a core reset
it finishes every started handshake and sinks the R beats and B responses still
owed before the engine leaves reset. The scoreboard and IOTLB counts then stay
in quarantine for at least two timeout periods, which covers a completion that
left the device just before the reset and is as late as a completion may be
without a reset.

The cache epochs are reset only by a joint reset. Every core or joint reset is
followed by a walk of both caches that advances their epochs, so a fill that a
slice fetched before the reset is dropped.

Modes are ``func`` and ``shift``. In shift mode ``test_mode`` and ``scan_en``
are high, every clock gate's test enable is high, and the 16 chains shift at
100 MHz. Chains do not mix clock domains and never end on a synchronizer's
first stage.

End-of-life grade
~~~~~~~~~~~~~~~~~

The grade is one Tcl file sourced by every mode's constraints. It sets late
1.113 on cells (the 6% grade times the 5% on-chip variation), late 1.05 on nets
and early 0.95 on cells and nets at every corner. The macros have only a typical
view, so they get early 0.90 and late 1.166 (1.10 times 1.06). At the fast
corner, clock-path cells get early 0.9215 (0.95 times 0.97). It also sets a
maximum transition of 80 ps on data nets and 50 ps on clock nets. The clock
layer rule (clock nets above the leaf buffers on M6 and M7) is applied in the
clock-tree and routing stages. Uncertainty is 27 ps for setup and 8 ps for hold
in both modes.

Period budget
~~~~~~~~~~~~~

Of the 909 ps period, 27 ps go to uncertainty. A flop's clock-to-output and
setup take about 80 ps at the slow corner, which leaves about 800 ps, or 720 ps
of logic before the 1.113 derate. An ASAP7 gate takes 20 to
35 ps at this corner, so a stage holds 20 to 30 gate levels. A macro read
(218 ps typical, 254 ps derated) is captured in a register next to the macro.

Memories
--------

======================== ================== ===== ============ ==============
role                     macro              count size (um)    power (mW)
======================== ================== ===== ============ ==============
context cache data       fakeram_256x128    4     16.72 x 84.0 4.0 each
context cache tag        fakeram7_256x34    4     8.93 x 42.0  2.5 each
PASID cache data         fakeram_256x128    4     16.72 x 84.0 4.0 each
PASID cache tag          fakeram_256x64     4     16.72 x 42.0 2.5 each
scoreboard payload       fakeram_256x64     2     16.72 x 42.0 2.5 each
fault records            fakeram7_128x64    2     16.72 x 21.6 2.5 each
page requests            fakeram7_64x256    1     33.25 x 46.8 2.5
descriptor prefetch      fakeram7_64x256    1     33.25 x 46.8 2.5
======================== ================== ===== ============ ==============

The 22 macros cover 20,784 um2 and draw 67 mW. Their timing is one typical view
(218 ps clock to output, 50 ps setup and hold), so every figure that rests on
them is an estimate. The kit's behavioural models OR a write into the old word;
the design relies on a write replacing the word, as a real memory does, and the
project's own models do that.

Size
----

The scoreboard and the wait slots grow with ``SB_ENTRIES``. The first
synthesis gave 68,424 cells at 128 entries and 76,176 at 160, so
``SB_ENTRIES`` is 160, the accepted size nearest 80,000 cells. At 160 entries
the sustained device-TLB rate is about one invalidation in 13 cycles. Later
changes (clock gates on the scoreboard's rarely loaded fields, the caches'
shorter pipeline, register copies beside far loads for timing, and the last
two RTL changes) left the block at 73,515 cells at the freeze, about 250
cells an entry in the scoreboard, and the reserved-bit check after it brings it
to 75,308. The planned
size of about 80,000 cells is corrected to this count, and nothing is added to
reach it. The counts by unit are in the runs (synth-1 and synth-2).

RTL freeze
----------

The RTL is frozen at commit 1297ef7. The first routed runs called for two last
changes, both in timing: the ATS port payload's clock gate opens on any
captured request for its port, so that its enable no longer waits for the
160-way lookup of reserved entries, and the fault intake registers the
arbiter's grant and reads the granted slice's record in the next cycle, so that
the grant no longer drives an 800-load multiplexer. The bench, the coverage
and mutant checks and the equivalence proofs pass on this RTL. A later change
needs a reason from a report, a review or a failing test.

One such change followed, from the review case L1 (``doc/design_review.rst``):
fetch keeps whole descriptors in the prefetch macro and decode stops at a
descriptor with a reserved bit set (cause 6). It adds 1,793 cells and 590
flip-flops, all in fetch, and 288 um2 of standard cells (75,308 cells and
11,624 um2), and keeps the frozen outline, which it fills to 62.4% at the
start.

At 62% starting utilization the synthesized netlist of the frozen RTL (73,515
cells and 11,336 um2 of standard cells, with 20,784 um2 of macros) gives a core
of 322.38 x 161.19 um (61.8% used at the start) and a die of 331.02 x 165.51
um, so the outline is 54,787 um2 (``die_area_um2``).

Floorplan
---------

The outline is a 2:1 rectangle, long edges north and south, at 62% starting
utilization (synthesized cell area plus macro area over the core area).

* Cache block, from x = 30 um to about 200 um. The eight data macros stand in a
  row along the south edge and the eight tag macros in a row along the north
  edge, each cache's four ways in two facing pairs (one macro mirrored) that
  share a pin channel. The band between the rows holds the capture registers,
  tag compare, way select and walk control of each cache, so the macros' read
  data never crosses a macro row.
* West strip, x from 0 to 30 um: lookup and IOTLB port registers and the fault
  intake.
* East region, from about 200 um to the east edge: the scoreboard against the
  east edge where completions enter, the two payload macros behind it, the page
  request, prefetch and fault macros along the north edge under the AXI4 pins,
  and fetch, decode, wait, events, the AXI write arbiter and the register file
  between them. Macros stay at least 20 um from the east edge, which carries
  about 1,200 pins.

Pins sit on M4 and M6 on the east and west edges and on M5 and M7 on the north
and south edges. The clock, resets and test ports enter on the south edge east
of the data row. A third of the M7 tracks is reserved in uniform stripes over
the whole block for the top level's mesh, as routing obstructions inside the
block. The LEF abstract leaves them open for the top. M8 and M9 carry the power
grid, with M1 and M2 rails and straps over each macro.

Clock tree
~~~~~~~~~~

The clock enters on the south edge (``clk`` at x = 221 um). The tree builder
builds one tree from the port, and the registers of clk_lite hang on it behind
the divider and its clock select. It uses SLVT buffers (BUFx4 to BUFx12f, with
a BUFx16f at the root) under a skew bound of 45 ps, which leaves 15 ps of the
60 ps target to routing, and copies clock gates whose branches spread far. The
trunk is the builder's own. In run route-5 it inserted 1,389 buffers for
20,026 sinks.

Three things are added to the built tree. The 22 SRAM clock pins are taken off
before the tree is built, and each macro then gets a buffer beside its clock
pin, fed through a second buffer from the net of the nearest ungated leaf
buffer, so that it sees the latency of the registers around it. Clock gates on
a trunk net move behind a copy of that net's driver, so that the trunk nets
feed buffers alone (82 copies). On the global route, the driver of each clock
net with more than 40 ps of slew takes the next size (41 drivers), and each
leaf buffer or clock gate whose registers see the clock more than 36 ps before
the latest register gets a BUFx4 in front (809 buffers), in rounds with an
incremental route. On the routed block, a tree buffer of the largest size
whose net still takes a clock pin over 50 ps by the sign-off extraction shares
its loads with a copy of itself beside it, and the routed-block repair then
runs once more (three nets in run route-14, where two nets reached 75 and 67 um
on either side of their drivers).

The route stage gives every clock net above the leaves (773 nets) a layer rule
of its own, M6 to M7, and twice the spacing on M6 and M7. The rule adds no
width, because with double width the global router pushed some trunk nets
below M6 where those layers ran short. The nets of the balance buffers take
over the layer rule of the nets they split. The clock-layer report counts
1,354 clock nets above the leaves on the final block, one of them with 0.13 um
of wire below M6, which stays listed as open.

=================== ======== ============ ============
figure              target   slow corner  fast corner
=================== ======== ============ ============
clk skew            60 ps    36.1 ps      32.9 ps
clk insertion       380 ps   338.4 ps     225.9 ps
clk_lite skew       60 ps    21.2 ps      13.2 ps
clk_lite insertion  450 ps   422.2 ps     264.8 ps
=================== ======== ============ ============

The figures are those of run route-5 from ``make clock-corners``, on the routed
block after its repair, with extracted parasitics and the grade's derates. Skew
is the range of the registers' late arrivals.

The plan had put the core clock on an M6 spine in the band between the macro
rows, with M7 branches to the leaf buffers and the divider at the spine's
root. The built tree replaces it. It meets the skew and insertion targets at
both corners, with 24 ps of skew and 42 ps of insertion delay in hand on clk at
the slow corner, so the spine is not needed for either.

Routed block
~~~~~~~~~~~~

The three pictures below are of release 1.1 (runs route-11 and route-12,
commits 31d9b03 and 3b5196f, which built the same layout byte for byte; drawn
from the layout of trial r20g, which equals it). ``make wiring-pictures
PD=folder`` draws them again from another layout folder.
``doc/images/placed.png`` and ``doc/images/routed.png`` show the placed cells
and the routing on M1 to M5 of release 1.3, drawn by ``make picture`` and
``make routed-picture`` from the layout folder of dev build r14d, whose final
DEF is route-14's.

.. figure:: images/clock_m6_m7.png
   :width: 100%

   M6 and M7 of the final block (``make clock-picture``). Signal wires are
   blue on M6 and green on M7. The 766 clock nets above the leaves are orange
   on M6 and red on M7, drawn 0.3 um wide so that they show. The reserved M7
   stripes are beige and the macros grey. The M6 buses fill the band between
   the cache macro rows and run over the data macros. The clock trunks run
   east and west through the same band on M6 and north and south on M7, most
   densely along the west and east edges.

.. figure:: images/congestion.png
   :width: 100%

   Usage of the route stage's global route (``make congestion-picture``), by
   gcell of 0.57 um: the tracks that its guides cross over the tracks of M2 to
   M7 in each gcell, less those that the macros, the reserved M7 stripes and
   the supply wires take. The supply grid's vias are not counted. Over the
   block the guides take 23.5% of the tracks (the router reported 24.8% after
   its first pass), and on M4 the most, 32.5%. The busiest gcells lie in the
   band between the cache macro rows above the context cache's data macros, up
   to 104% at (78.9, 85.2) um, and beside the fault macros.

.. figure:: images/wiring.png
   :width: 100%

   Routed wiring of the final block in a window of 6 x 3 um at (255, 60) um in
   the east region (``make wiring-picture``, ``WIRING_AREA`` for another
   window), each signal layer in its own colour, with the vias in black and the
   cell outlines in grey.

Spare cells
~~~~~~~~~~~

A late fix to this block should not need new base layers, so the layout
carries spare cells that a change can wire up in metal alone. The placement
stage puts them down after global placement and before any repair, as groups
of 18 cells on two rows, each group named ``spare_gNN_*``:

================= ===== ==========================================================
cell              count use
================= ===== ==========================================================
NAND2x1           3     two-input logic, and with NOR2 the AND and OR of a clear
NOR2x1            3
AOI21x1           1     a gated next value (a hardware set over a software clear)
OAI21x1           1
AOI22x1           1     a two-way select
OAI22x1           1
XOR2x1            1     a compare or a parity bit
INVx2, INVx1      2     polarity, and the second half of an AND or OR
BUFx4f            1     a repeater for a net longer than an x1 gate can drive
HB1xp67           1     a hold delay on a changed net
SDFHx1            1     a register, the design's scan flop, so it can join a chain
TIELOx1, TIEHIx1  2     the ties of the first and the second row
================= ===== ==========================================================

The first row's inputs, the flop's clock, data, scan input and enable among
them, are tied low and the second row's high, each to the tie cell of its own
row. Outputs stay open. The cells and the two tie nets are fixed and
dont_touch, so sizing, buffering, hold repair and the tree leave them alone, the
chain stitch after the tree skips them, and the flop, whose clock is tied,
never becomes a sink. ``make check-spares`` writes the spare list from the
final DEF and reads it back against the placed DEF, so a spare that a later
stage moved, resized or untied fails it, as does a spare output on a net or a
tie net that reaches another group.

Basis
^^^^^

The mix follows the fixes that this block is likely to need late:

* The first planned change makes a write to UNMATCHED or DROPPED clear the
  count, with an event in the same cycle counted after the clear. That forces
  the next value of each of the 48 counter bits (16 in the scoreboard, 16 each
  in the page request and fault units) to zero or to one, which is one or two
  two-input gates a bit where the next value already exists as a net, and so
  about 50 to 100 gates at three places in the east region, plus the offset
  decode in the register unit and a registered strobe for each register in
  the lite domain. The trial of this change on the spares is recorded in
  ``runs/eco-1.rst``.
* A fix of a few gates and a flop anywhere takes one or two groups, and every
  row spot lies within 25 um of a group.
* A hold fix on a changed net at the fast corner takes the HB1xp67, which
  delays by 19 ps (20 ps input slew, 2 fF), or the BUFx4f (15 ps). The layout
  keeps a hold margin of 10 ps.
* At the slow corner an x1 gate reaches the 80 ps slew limit at about 6 fF
  (NAND2x1 82 ps, NOR2x1 76 ps, from a 40 ps input), which is about 25 um of
  wire at 0.17 fF/um with two loads. So the reach is 25 um, and a longer net
  takes the BUFx4f, which gives 29 ps at 8 fF.

The count follows from the reach, not from the change. With 88 groups the
spares cover 171.9 um2, 0.99% of the standard-cell area of 17,423.6 um2 (the
cells' own area, spares apart), inside the 0.5 to 2% that the specification
allows. Starting utilization is 62.37% without the spares and 62.70% with
them, and the routed block's is 74.02% and 74.35%. Their leakage at the
typical corner is 1.5 uW, 0.05% of the block's leakage (``make spare-power``).

Pattern
^^^^^^^

The group points stand on a diagonal lattice of 40 um: rows of points 20 um
apart, every other row shifted by half a pitch, so every spot between
neighbouring points lies within 20 um of one of them. A point on a macro is
dropped. Row area that no point reaches within 20 um then gets a group at a
time, at the spot that reaches most of it. The 5 um between that and the
25 um limit covers a group's offset from its point when it is legalized and a
cell at the far corner of a 2 um bin. Every row spot counts, not only the
placed cells, because repair and hold buffers land later where no cell stood
(trial sp1, whose groups covered only the placed cells, left a hold buffer
25.6 um away).

The pattern follows the floorplan. The east region has open rows, and 16
lattice points land in it among fetch, decode, the register unit, the
scoreboard and the page request and fault units, with 21 groups added along
the macros and the east edge. In the cache block the macro rows take most of
the area, so 23 of its 40 groups are added, in the band between the tag and
data rows, where the capture, compare and walk logic of both caches sits, and
in the pin channels between facing macros. The west strip has 4 lattice
points and 7 added groups. In the dev build of commit 256d3ef the farthest
standard cell stands 22.0 um from the centre of its nearest group.

Metal-only changes
^^^^^^^^^^^^^^^^^^

A change in metal alone runs from the layout of the release it changes. ``make
gds`` on a fresh clone rebuilds that layout byte for byte from the committed
RTL, constraints, flow and tool settings at four threads, as route-12 rebuilt
route-11 and route-13 rebuilt dev build dv3. The flow in ``eco/`` was written
against release 1.2 and runs at commit 3b503e7, whose layout is release 1.2's.
``eco/base.sha256`` holds that layout's digests, so at later commits, whose
layout differs, the flow stops before it changes anything. Release 1.3 took its
fix as a new layout run, so ``eco/`` stays outside ``make gds``, ``make
signoff`` and CI. The change itself lives in ``eco/``: the RTL patch and the
stages of ``eco/eco.mk``, which apply the patch to a copy of the RTL in
``build/eco/rtl``, synthesize it, extract the patch against the base's final
netlist, map it onto the spares, route the changed nets with every other wire
held and stream the GDS. For a release built by a change in metal, ``make
signoff`` would run the base's own configuration on ``build/pd`` and then the
whole of ``signoff/buxton_iqe_eco1.toml`` on ``build/eco``, whose ``[frozen]``
section starts at the base's final DEF and keeps its base layers, pins and
outline, with the patched RTL's synthesis as ``files.synth``. The own checks
(scan flush, equivalence, clock layers, the spare list with the used spares left
out) then run on the change's netlist and DEF, and the hand-off takes its views
from ``build/eco``. Three pieces of this are not yet written: a ``make signoff``
step that runs the change's configuration, own checks that take ``build/eco``
(equivalence against the patched RTL, the scan flush), and a mode of the spare
list that leaves out the spares a change used. The first planned change did not
yet fit the spares within the timing and slew limits (``runs/eco-1.rst``).

Protocol models
---------------

Two Murphi models under ``model/`` check the device-TLB, wait and cache
protocol before and beside the RTL: one of the messages and one of the
allocation pipeline, cycle by cycle, at the smallest size at which requests
collide. ``make model`` runs them outside CI, together with one run for each
rule with that rule taken out, each of which must find its counterexample. The
models' own notes give the state counts and what each model leaves out. The
counterexamples and the bench cases that show their fixes are listed at the end
of this section.

The models settled these points, which the interface specification states:

* A device answers within two timeout periods of the root port accepting the
  request, or never, and a root port presents one completion for each request.
  A duplicated completion that arrives after its ITag was reused would clear
  the newer invalidation, so the root port merges a device's messages.
* An entry's age starts again when its request is accepted. A timeout fires
  one period after that (or after allocation for a request never sent), and a
  reserved entry is released when its age from the same point reaches two
  periods, one tick more than the 2 x ATS_TIMEOUT + 1 ticks that the model
  needs.
  Counting the second period from the timeout, or a first period from
  allocation for a sent request, let a late completion clear a reused ITag.
* An entry is never free while its number is in an issue queue.
* The quarantine lasts at least two periods from the engine's release, at the
  timeout value set before the reset.
* A request that fails in allocation stage two builds its ITag vector again
  from the live entries before it retries, or it could wait forever for ITags
  that have come free.
* Stage one adds the entry that stage two allocates in the same cycle when the
  devices are equal. No other bypass is needed.
* A wait that takes its slot in the cycle in which a completion clears an entry
  loads that entry's bit as clear.
* The cache epoch is compared when a fill is accepted, survives a core reset
  and advances for the walk after every core or joint reset. With 8 bits and
  walks of at least 256 cycles, a slice must present or drop a fill within
  about 65,000 cycles of its miss.

Counterexamples and bench cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model`` has 21 counterexample runs, one for each rule taken out. The
table gives the bench run (``+test=NAME`` in ``design.json``) and the case,
by the mark that the case file and the bench log carry, that builds the same
situation in the RTL. In every run the bench checks each ATS request against
the ITags that its device still holds, each status write against the work
decoded before its wait and in decode order, and that nothing leaves a port
during a quarantine, so a case shows a fix once it reaches the situation.
Where a note says *checked*, the bench was also run on a copy of the RTL with
that rule taken out, and it failed in the cases named and in no other run.

==================================== ============================== ===============================================
counterexample run                   bench case                     notes
==================================== ============================== ===============================================
``timeout_keeps_waits``              ``timeout`` 0x70,              a fenced wait behind a device that never
                                     ``protocol`` 0x9D1             answers writes no status
``timeout_frees_entry``              ``timeout`` 0x71 and 0x72      the device gets a new request after the
                                                                    restart and answers the old one late
``reset_without_quarantine``         ``late_completion`` 0x1A8,     completions held over a core reset arrive
                                     ``core_reset`` (first reset,   during and after the quarantine, with new
                                     no mark)                       work for the same device
``quarantine_one_period``            ``late_completion`` 0x1A8      new work waits out the quarantine, which the
                                                                    bench checks lasts at least 2 x (ATS_TIMEOUT
                                                                    + 1) x 4,096 cycles from the release
``reset_without_quarantine_iotlb``   ``late_completion`` 0x1A8,     acknowledgments delayed past the release
                                     ``core_reset`` (first reset)
``release_while_queued``             ``timeout`` 0x73 and 0x7A      requests time out in a stalled port's queue
``late_acceptance_one_period``       ``protocol`` 0x9D5 and 0x9D3   the port takes the request after its timeout
``second_period_from_timeout``       ``protocol`` 0x9D6             ATS_TIMEOUT of 2, the port takes the request
                                                                    just before the timeout
``pending_holds_reserved``           ``protocol`` 0x9D1,            a wait decoded after the restart while the
                                     ``timeout`` 0x71               timed-out entry is still reserved
``walk_keeps_ready``                 ``directed`` 0xCAD             a lookup every cycle as a global walk is
                                                                    decoded, and ready must fall within 60
                                                                    cycles and stay low for 256
``walk_ignores_fills``               none                           see below
``fill_without_epoch``               ``directed`` 0xCAC,            *checked*
                                     ``protocol`` 0x9D2,
                                     ``core_reset`` (first reset)
``epoch_cleared_by_reset``           ``protocol`` 0x9D2,            *checked*
                                     ``core_reset`` (first reset)
``epoch_held_over_reset``            ``protocol`` 0x9D2,            *checked*
                                     ``core_reset`` (first reset)
``second_copy_after_reuse``          ``late_completion`` 0x1A7,     only a repeat before the ITag is reused (see
                                     ``directed`` 0x17A6            below)
``no_bypass``                        ``timeout`` 0x7B               reached once, in a case built for completions
                                                                    that race timeouts (*checked*)
``stale_itag_vector``                ``overflow`` 0x0F4,            *checked*
                                     ``timeout`` 0x76
``wait_skips_pipeline``              ``overflow`` 0x0F4             a fenced wait behind the 33rd invalidation
                                                                    to one device
``snapshot_and_valid``               ``workload`` 0x3D              without the rule, waits inside the stream
                                                                    are held by reused entries and the
                                                                    device-TLB figure rises to 15.4 cycles,
                                                                    over the bench's bound of 13.0
``load_ignores_free``                ``random +seed=1``             reached once by chance, with no directed
                                                                    case (*checked*)
``retire_any_slot``                  ``overflow`` 0x0F5,            two waits complete in one cycle, the younger
                                     ``directed`` 0x5105            in the lower slot
==================================== ============================== ===============================================

Two counterexamples have no bench case. In ``walk_ignores_fills`` a fill is
accepted just before a walk starts and written after it. Case 0xCAC of
``directed`` presents a fill as a global walk is decoded, but in the RTL that
fill is never in the cache pipeline when the walk is due to start, and the
bench passes when the walk does not wait for fills. Only the cache unit bench
(``tb/unit/cache_tb.sv``, "fill racing a walk") shows this fix. In
``second_copy_after_reuse`` the device repeats a completion after its ITag has
gone to a newer invalidation. That is outside the protocol, since the root
port must merge a device's completions, so only a repeat before reuse is
tested. Two more are reached by one case each and by no case written for
them: ``no_bypass``, which the scoreboard unit bench (``tb/unit/devtlb_tb.sv``,
"allocation") also tests directly, and ``load_ignores_free``.

