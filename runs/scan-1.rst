scan-1: scan flops and 16 chains on the placed block
====================================================

Commit f14a5dc, ``make scan scan-flush`` on the placement of run place-6. The
stage swaps every plain flip-flop for the scan flip-flop of the same Vt and
size, traces each flop's clock back through the clock gates to its domain, and
stitches the chains by location.

================================ ===========================================
figure                           value
================================ ===========================================
scan flops                       20,110 (the 8 asynchronous synchronizer
                                 stages stay out)
chains on clk                    15 (one of 1,293 flops, fourteen of 1,294)
chains on clk_lite               1 (701 flops)
chain wire                       1.5 to 2.4 mm a chain, longest link 68 um
scan enable tree                 1,365 buffers, leaves of 24 flops
flush simulation                 16 passed, 0 failed
cell area                        14,772 to 17,119 um2
================================ ===========================================

Each chain is one column of the placement, up its left half and down its right
half, so both ends lie near the scan ports on the south edge. No chain ends on
a synchronizer's first retime stage. A single snake over the whole width gave
links of up to 248 um.

The flush holds ``test_mode`` and ``scan_en`` high, which opens every clock
gate, shifts the longest chain plus 64 bits into every chain, and expects each
bit inverted once for each flop, since the scan flop has only an inverted
output. On a netlist copy with two links of chain 7 swapped it printed
15 passed, 1 failed.

Timing after the stage (functional constraints, ideal clocks):

================================ ========= ========== =================
figure                           place-6   scan-1     same repairs,
                                                      no scan
================================ ========= ========== =================
worst setup slack                +36       -358       -317      ps
total negative slack             0         -6.2       -7.4      ns
slew misses                      1,578     192        195
================================ ========= ========== =================

The loss comes from the slew repair that the stage runs after the swap, as the
third column shows, and not from scan: long buffer chains on the ``m_axi_``
outputs and the cache macro inputs. Shift-mode hold misses by 8.5 ps at the
scan inputs with ideal clocks, which the hold repair after the clock tree takes
up. The stage is not yet in CI, which stays on the placed block.
