place-1 to place-5: first placements and the paths they showed
================================================================

These runs took the whole block through ``make place`` (floorplan, macros,
pins, M7 reservation, power grid, taps, global placement with port buffers,
electrical and setup repair, detailed placement) at the slow corner with the
grade, ideal clocks and wires estimated from placement. Each decided a change
to the RTL or the flow. All ran at ``SB_ENTRIES`` = 160 except place-1.

place-1: reset fanout
---------------------

The first placement (68,388 cells, 128 entries, the RTL before the scoreboard
had its clock gates) missed by 994 ps. The worst paths ran from ``rst_n``
through the reset synchronizer's test bypass to the synchronous resets of
about 25,900 registers, with more than fifteen buffers in a row. Synthesis had
built the bypass as a multiplexer with a consensus term, which the constant on
``test_mode`` does not block in timing. The bypass is now two kit cells (an
inverter and an AND-OR), and the engine reset comes from a register with one
copy for each unit.

place-2 and place-3: the PASID cache and the cell mix
-----------------------------------------------------

With the reset fixed, place-2 missed by 643 ps, 90 of 96 failing endpoints in
the PASID cache. Its tag compare drove the way select of 4 x 128 data bits
spread over 85 um of the south macro row, and the nets carried hundreds of
loads. Synthesis had mapped 92% of the cells to RVT. Place-3 synthesized with
LVT and SLVT only, which cleared every other unit and left the PASID cache at
-794 ps. The caches now compare the tags as they leave the macros and register
one hit copy for each 4 data bits next to the data macro (see the plan, Caches).

place-4 and place-5: adders and wires
-------------------------------------

Place-4 (cache change in) missed by 50 ps on 13 scoreboard endpoints, with the
completer ID inputs going straight into five register copies. A trial with the
pin channels' density cap raised from 33% to 70% moved the placement so much
that the fault unit's credit counter, a chain of full-adder cells between the
west intake and the north-east buffer, missed by 1,194 ps. The cap went back
to 33%, and synthesis and repair no longer use the full-adder and half-adder
cells. Place-5 then missed by 72 ps at placement and by 176 ps on the global
route, with 1,390 and 1,876 nets over the 80 ps slew limit.

================ ========= ========= ========= ========= ========= ==========
figure           place-1   place-2   place-3   place-4   place-5   unit
================ ========= ========= ========= ========= ========= ==========
cells (synth)    68,388    65,363    65,588    62,644    63,254
worst slack      -994      -643      -794      -50       -72       ps
total negative   -241,000  -12,980   -26,935   -143      -507      ps
worst unit       reset     pasid     pasid     scorebrd  scorebrd
utilization      67.4      69.1      68.9      68.6      70.8      % after
global route     --        --        --        --        -176      ps worst
route overflow   0         0         0         0         0
================ ========= ========= ========= ========= ========= ==========

Not checked in these runs: hold, the clock tree, shift mode timing and the
routed parasitics.
