Own checks and their failing inputs
===================================

Each check that the project writes itself was run once on a deliberately bad
input and failed. None of the bad inputs is committed.

=============================== ================================================= ==============================
check                           bad input                                         result
=============================== ================================================= ==============================
``scripts/check_floorplan.tcl`` placed DEF with ``rp_ats_valid[0]`` moved to      21 passed, 1 failed, exit 1
                                the west edge
floorplan check, macro spacing  placed DEF with the lower fault macro stacked     23 passed, 1 failed, exit 1,
                                flush under the upper one, and one with a data    in each case
                                macro 20 nm from the back of its neighbour
floorplan check, M7 pins        placed DEF with ``lite_rst_n`` moved one track    23 passed, 1 failed, exit 1
                                west, beside a reserved M7 stripe
``scripts/check_pending.py``    placement report with negative slack on the       2 passed, 3 failed, exit 1
                                global route and slew misses, and a pending
                                list naming only the placement slack
``make equiv``                  synthesized netlist with one scoreboard AND2      no proof (exit 2) after 663 s,
                                changed to OR2                                    target failed
``make equiv-layout``           scan-inserted netlist with one AND2 of the        a difference (exit 1) at
                                page-request unit changed to OR2, and a copy      ``rp_prs_code[13]`` after 111 s
                                with D and SI of one fault-unit scan flop         and at ``iotlb_flt_ready[0]``
                                swapped                                           after 99 s, target failed
``tb/unit/run_wrappers.sh``     divider with ``lite_phase`` inverted, and six     28 passed, 2 failed, exit 1
                                other single faults (OR-write memory model,
                                no read hold, one retime stage, clock gate
                                without latch, divider on the raw hold, no
                                test bypass)
``model/check_model.sh``        a model with a rule broken, an unknown            each run failed
                                constant, and a wrong expected property
``make reset-check``            register file with the reset of the AXI4-Lite     0 passed, 1 failed, exit 1
                                write response valid taken out
``make scan-flush``             scan-inserted netlist with two links of chain     15 passed, 1 failed, exit 1
                                7 swapped
``clock_net_layers.py``         a DEF with a clock trunk on M4                    flagged, exit 1
``make clock-corners``          repaired routed block at the fast corner with the clk_lite insertion 276.8 ps
                                divided clock's insertion limit tightened to      failed, exit 1, and no
                                250 ps in the environment, and a database path    figures, exit 1
                                that does not exist
``scripts/check_layout.py``     routed DEF with every second logic cell made      5 passed, 7 failed, exit 1,
                                SLVT, one cell given an unknown master, one M6    each altered item failed
                                wire raised to M8, one M7 wire moved onto a
                                reserved stripe, one stripe's blockage removed,
                                one macro mirrored and ``rp_ats_valid[0]`` moved
                                to the west edge
layout check, scan chains       chain list without its last chain, and one with   11 passed, 1 failed, and 9
                                a flop renamed, a register-domain flop added to   passed, 3 failed (flops,
                                chain 3 and 200 flops moved from chain 0 to       domains, lengths), exit 1
                                chain 1
layout check, utilization       layout settings with a starting utilization of    11 passed, 1 failed, exit 1
                                80 %
``scripts/merge_gds.py``        final DEF with one ``BUFx2_ASAP7_75t_L`` changed  no GDS written, exit 1 in both
                                to its SRAM flavour, which has a LEF but no
                                layout, and final DEF with the definition of
                                ``VIA23_1_3_36_36`` taken out
``flow/final.tcl``              routed database with its supply connection        every filler's supply pins
                                rules cleared                                     (216,712) reported, stage
                                                                                  stopped before writing
unit benches (``tb/unit/``)     deliberately broken copies of the RTL of each     every copy caught
                                unit (13 for the caches, 16 for the scoreboard,
                                20 for the record units)
``make cell-classes``           a missing stage DEF, a truncated DEF, and a cell  exit 2, or exit 1 with the
                                with a name of no known class                     cell listed
``make hold-buffers``           a missing database, and one with no hold buffers  exit 2
register-port checker           the checker's output condition turned to          every run stopped (cycle 48,
(``tb/iqe_tb_lite_phase.sv``)   lite_phase low; the master's random inputs moved  58 and 10)
                                to the sampling edge; random inputs turned off
``make clock-layers`` on the    trial r17's routed DEF, whose one trunk net jogs  1 flagged, exit 1
routed stages                   0.48 um on M3 to M5
=============================== ================================================= ==============================

The sign-off command's own checks are not tested here: they are the project's
sign-off as installed.
