synth-1: first synthesis of the whole block
===========================================

The first synthesis of buxton_iqe ran on the RTL of the working tree at commit
9527752, at ``SB_ENTRIES`` = 128, the RTL's default. It ran at the slow corner
(SS, 0.63 V, 100 C) against the functional constraints, with the grade's
derates:

.. code-block:: sh

   make synth

The synthesis command and script are in ``tools/``. The run took 21 s of CPU
on 8 threads and 800 MB. The runs at other sizes pass the size to synthesis,
with the RTL unchanged:

.. code-block:: sh

   make synth SB_ENTRIES=160 SYNTH_DIR=build/synth-160

Reset pins
----------

The first attempt gave 69,090 cells and a note that clk_lite was missed by
640 ps. The latest path ran from ``lite_rst_n`` through the test bypass of its
reset synchronizer and the AXI4-Lite ready and valid gating to the
``s_axil_`` outputs, against a maximum delay of 909 ps less the outputs' 910 ps
budget. Synthesis does not carry the case analysis on ``test_mode`` through
logic, so it timed the bypass as if test mode were on, and it then relaxed
the whole register clock. In the functional mode the raw reset pins reach only
the synchronizers' set and clear pins, so the synthesis script now cuts all
paths from them. The second attempt met 909 ps by the estimate with 666 fewer
cells:

========================= ============= =============
                          first attempt second attempt
========================= ============= =============
cells, with the 22 macros 69,090        68,424
clk_lite by the estimate  missed 640 ps met
clk by the estimate       missed 54 ps  met, 7 ps
========================= ============= =============

Cells by unit
-------------

Counts come from the unit path in each cell's name (``build/synth/cells_by_unit.txt``).
Logic area leaves out the macros.

====================== ====== ====== ======== ====== ====== ========
unit                   cells  flops  area um2 cells  flops  area um2
                       at 128 at 128 at 128   at 160 at 160 at 160
====================== ====== ====== ======== ====== ====== ========
u_scoreboard           31,042  5,215  4,290.2 38,194  6,307  5,246.7
u_wait                  5,330  1,324    773.3  5,768  1,452    842.9
u_pasid_cache           4,176  1,123    620.4  4,190  1,123    618.1
u_ats_issue             3,999  1,200    618.3  3,998  1,200    623.6
u_fault                 3,759  1,301    615.7  3,757  1,301    615.5
u_ctx_cache             3,424    943    508.9  3,505    943    519.5
u_prq                   3,388  1,188    553.0  3,393  1,188    554.7
top level               2,985      0    151.6  2,950      0    150.0
u_fetch                 2,729  1,085    464.8  2,728  1,085    463.8
u_regs                  2,036    697    327.9  2,018    697    326.6
u_decode                1,451    419    224.0  1,440    419    224.2
u_axi_wr                1,331    411    206.8  1,322    411    206.4
u_iotlb_inv             1,224    562    233.8  1,247    562    235.7
u_lookup_port             995    359    172.8    997    359    173.2
u_event                   364    104     66.0    484    104     70.3
u_reset_ctl               140     34     19.8    134     34     19.6
divider, synchronizers     29     19      7.0     29     19      7.0
total logic            68,402 15,984  9,854.1 76,154 17,204 10,897.6
macros                     22        20,320.1     22        20,320.1
====================== ====== ====== ======== ====== ====== ========

The top level's cells are almost all inverters. Every flip-flop is a
``DFFHQN``, whose only output is inverted, and an inverter restores the true
value where it leaves a unit. At 128 entries the cells are 92% RVT, 5% LVT and
3.2% SLVT (3.8% at 160), against the specification's limit of 25% SLVT.

Size against ``SB_ENTRIES``
---------------------------

========== ======== ============ ===========
SB_ENTRIES cells    registers    area um2
========== ======== ============ ===========
48         48,920   12,968       27,548.8
64         52,905   13,544       28,067.0
96         60,407   14,764       29,107.9
128        68,424   15,984       30,174.2
160        76,176   17,204       31,217.7
========== ======== ============ ===========

The count grows by about 245 cells an entry, 223 of them in the scoreboard
and 14 in the wait slots' pending vectors, against the 180 that the plan
assumed. The plan's 23,000 cells for the scoreboard and the pending vectors at
128 entries came out at 36,400. The rest of the block came out smaller than
planned (32,000 cells against 45,000); the register file alone came out at
2,000 cells against 6,000. The nearest count to 80,000 within the accepted range is at 160
entries, 76,176 cells, 3,800 short. Reaching 80,000 would take about 175
entries.

Timing at the synthesized netlist
---------------------------------

By the synthesis estimate (wires by a rough placement, buffers on wide nets,
no clock tree), both clocks meet 909 ps with 7 ps to spare at 128 entries and
3 ps at 160. The latest paths are long carry chains:

=========================================================== ====== =====
path                                                        levels slack
=========================================================== ====== =====
``u_fault/issue_q[8]`` to ``u_fault/out_addr_q[63]``        30     7 ps
``iotlb_inv_ready[0]`` to ``u_iotlb_inv/iotlb_req_ready``   16     17 ps
``u_ats_issue/count[3][2]`` to the payload macro's address  20     3 ps
=========================================================== ====== =====

The first is the fault record's address, base plus tail. In the second the
input port is not registered at the edge. The third is at 160 entries.

A timing of the netlist with the functional constraints at the SS corner,
with ideal clocks and pin loads only, gives 70 ps of setup slack on clk, at
``u_ats_issue/read_entry[4]`` (19 levels), and 380 ps on clk_lite. Hold was
not looked at before the clock tree.

The same timing shows a path that the case analysis should remove. Synthesis
builds the test bypass of each reset synchronizer as an OA222 gate with a
third term, raw reset OR retimed reset, which keeps the output known while
``test_mode`` is unknown. With ``test_mode`` at 0 that term is redundant, but
the timer cannot tell, so ``rst_n`` reaches 25,900 endpoints in the functional
mode through the engine reset and misses its 909 ps bound by 176 ps (at
``u_fetch/macro_count[1]``). The sign-off's reset crossing scheme would fail
on the same structure. With the bypass built from kit cells in the wrapper
(an AO22 and an inverter, as the divider's clock select is), the timer cuts
the path at the AO22's reset input and the rest of the timing is unchanged.

What was not checked
--------------------

No equivalence check was run on these netlists, and no layout. The early
sign-off run on the 128-entry netlist passed its constraint checks (sdc,
constrained, exceptions) in both modes.
