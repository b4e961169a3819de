handoff-1: scan order, register-port table and wiring pictures on route-9
=========================================================================

The hand-off of release 1.0 carried no scan order, the register-port table of
the integration notes still came from route-5's views with no script behind
it, and the routed picture showed a solid colour. This run adds the three on
the layout of release 1.0 (run route-9, commit 192ea7f). Its final DEF,
netlist, database, GDS, order file, route guides and clock-layer report were
copied into a layout folder of their own (``build/r9``), and
``make -f flow/handoff.mk PD=build/r9`` rebuilt the whole hand-off from them
with the scripts of commit 380337e in 10 minutes. Every view that release 1.0
had came out with the same size and SHA-256 as in run route-9 (the GDS
``9a3bdb6f44598006``, the LEF ``8caca6bebf753d14``, the Liberty views
``5923657e7f2a24ac`` and ``22a6580bb6e5b1e9``, the SPEF ``c22b9855c7b27fe7``,
the four constraint files and the pin order), and the six checks of route-9
printed the same lines.

Scan order
----------

``make handoff`` now copies the layout's order file into the hand-off as
``scan_chains.txt`` and writes ``buxton_iqe_scan.def`` from it and the final
DEF with ``scripts/scan_def.py``. The scan DEF holds the DEF header lines and a
SCANCHAINS section, each chain from ``PIN scan_in[n]`` through its flip-flops,
each ``( IN SI ) ( OUT QN )``, to ``PIN scan_out[n]``, with the clock domain as
its partition. Its component names are spelled as in the final DEF.

``scripts/check_scan_order.py`` reads the hand-off netlist on its own. From
each ``scan_out`` port it follows the driver of each net back through buffers
and inverters to the QN pin of a scan flip-flop, then from that flip-flop's SI
pin to the next driver, until it reaches a ``scan_in`` port. Pin directions
come from the kit's LEFs, so a net with no driver or two, or a link through any
other cell, fails the chain. Every scan flip-flop of the netlist must lie on one
chain, and every chain must list the same flip-flops in the same order, between
the same ports, in the order file and in the scan DEF, with SI and the traced
output pin in the DEF. Its line in ``checks.txt``::

    check_scan_order: 16 chains, 20605 of 20605 scan flops traced from scan_in to scan_out in buxton_iqe.v, scan_chains.txt, buxton_iqe_scan.def, every flop in the same order in all three; 16859 buffers and 976 inverters on the links, 0 links inverting

The inverters on the links come in pairs, so a shifted bit inverts only at the
flip-flops. The check was run through make on three copies in another hand-off
folder, and failed each time with make stopping on it: the order file with
flip-flops 100 and 101 of chain 3 swapped, the scan DEF with flip-flops 500 and
501 of chain 7 swapped, and the netlist with the SI pin of flip-flop 200 of
chain 5 tied low::

    check_scan_order: FAIL order file chain 3: 2 flops out of the netlist's order, the first at position 100 (u_pasid_cache/fill_data[73]$_DFF_P_ where the netlist has u_scoreboard/entry_reserved[140]$_DFF_P_)
    check_scan_order: 1 faults in buxton_iqe.v, scan_chains.txt, buxton_iqe_scan.def

    check_scan_order: FAIL scan DEF chain chain_7: 2 flops out of the netlist's order, the first at position 500 (u_fetch/r_data_q[36]$_DFF_P_ where the netlist has u_fetch/r_data_q[38]$_DFF_P_)
    check_scan_order: 1 faults in buxton_iqe.v, scan_chains.txt, buxton_iqe_scan.def

    check_scan_order: FAIL chain 5: u_scoreboard/occupied_q[113]$_DFF_P_ has no net on SI
    check_scan_order: FAIL 1327 scan flops on no chain, such as u_fault/select_valid_q$_DFF_P_
    check_scan_order: 2 faults in buxton_iqe.v, scan_chains.txt, buxton_iqe_scan.def

As a check of the format, OpenROAD read the final DEF and then the scan DEF
with ``read_def -incremental``. It built 16 scan chains, each with one
partition, holding the 20,605 flip-flops in the order of the order file.

Register-port table
-------------------

``make port-table`` runs ``scripts/port_table.py`` on the hand-off folder. It
reads the Liberty views at both corners for the setup and hold checks of the
``s_axil_`` inputs and the clock-to-output delays of the outputs against
``clk``, at no transition and the 10 fF load that the constraints give each
output, and the functional constraints for the period, the uncertainty and the
port budget. The Liberty writer marks an output's early arcs with an
``sdf_cond``, and the script stops when a view lacks the writer's note that
says so. With ``PORT_TABLE_DOC`` it also replaces the generated table in a
document, which is how the integration notes got theirs. It found 61 inputs and
39 outputs with arcs (address bits 1:0 of both channels and the two bits of
``s_axil_rresp`` have none). Its figures agree with the view figures of the Liberty check on
the same pins: setup of ``s_axil_arvalid`` 50.20 ps, latest
``s_axil_rdata[14]`` 541.68 ps, hold of ``s_axil_awaddr[5]`` 135.22 ps and
earliest ``s_axil_rdata[7]`` 220.31 ps.

The route-5 table timed a kit register at each pin. Its figures and the new
ones, in ps from the ``clk`` edge at the block's pin:

===================================== =========================== ===========================
figure                                route-5, one cycle          route-9, one cycle
===================================== =========================== ===========================
latest arrival at an input, SS        757 (``s_axil_awvalid``)    832 (``s_axil_arvalid``)
latest output to the capture edge, SS 698 (``s_axil_rdata[30]``), 341 (``s_axil_rdata[14]``),
                                      with the kit register       before the top register's
                                                                  setup
hold at the inputs, FF                81, slack of the kit        143, least delay needed
                                      register
hold at the outputs, FF               168, slack of the kit       212, time left to the
                                      register                    capture register
===================================== =========================== ===========================

The kit register's delay, setup and hold are not in the views, so the hold
slacks and the time after the register's setup are not derived, and the
integration notes say so. The old output figure cannot be set beside the new
one: route-9's views put the latest ``s_axil_rdata`` output at about 540 ps
after the edge, which leaves no 698 ps in a cycle of 909 ps, and route-5's
views were not at hand to see how that figure was measured.

Pictures
--------

``make wiring-pictures PD=build/r9`` drew the three pictures in 49 s and copied
them into ``doc/images``: M6 and M7 with the clock trunks (``clock_m6_m7.png``,
642,779 bytes, 1400 x 750 pixels), the global route's usage
(``congestion.png``, 243,300 bytes, 1400 x 750) and a close-up of the routed
wiring (``wiring.png``, 122,921 bytes, 1200 x 671). Each was looked at.

Route-9's route stage left its DEF and guides but no congestion report (its
global route ended without overflow), and OpenROAD's heat map stays empty
after ``read_guides`` (``Heat map "Routing Congestion" has not been populated
with data``). The usage picture is therefore computed from
the guides. A guide along its layer's direction takes one track at each gcell
boundary that it crosses, and each gcell's tracks come from the DEF's tracks,
less those that macro obstructions, the reserved M7 stripes and supply wires
take within a width and a spacing. Its totals against the router's own
report of the first pass:

===== ============== =============== ============ =============
layer tracks, router tracks, picture used, router used, picture
===== ============== =============== ============ =============
M2    1,084,839      1,140,539       213,120      250,578
M3    1,566,065      1,654,656       395,252      425,435
M4    1,182,095      1,242,341       392,239      416,295
M5    1,815,506      1,888,843       322,392      331,015
M6    1,457,670      1,499,362       504,629      462,628
M7    986,920        950,988         175,521      144,513
all   8,084,438      8,376,729       24.8%        24.2%
===== ============== =============== ============ =============

The picture leaves out the supply grid's vias and the clock nets' double
spacing, and the guides are those after the repair's incremental route, so the
layers differ by up to 18% while the whole agrees within 0.6 points. The
busiest gcell, at 104%, lies at (78.9, 85.8) um, 3 um from the point of 145%
that the route log named at (76.4, 87.8) um by its own measure.

A close-up drawn by OpenROAD's ``save_image`` over the busiest area (16 x 8 um,
then 6 x 3 um without the blockages) showed little but the reserved M7 stripes
and full tracks, and no single wire could be told apart. The committed close-up draws
each signal layer in its own colour in KLayout over a 6 x 3 um window at
(255, 60) um in the east region, where the wiring is of average density.

Not run or not checked
----------------------

The full ``make handoff`` ran through ``flow/handoff.mk`` alone in the layout
copy. The Makefile's ``handoff`` target, which now also passes ``SCAN_CHAINS``,
was only dry-run there (nothing to do). No layout with chains stitched after
the clock tree exists yet, so the scan check has read route-9's chains alone.
The port table's figures were compared with the Liberty check on four pins,
not on every pin. The usage picture's capacities were compared with the
router's by layer only, not gcell by gcell.
