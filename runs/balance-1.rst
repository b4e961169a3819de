balance-1: what the clock balance buffer count follows
======================================================

The route stage delays early clock leaves on the global route (the plan's
clock tree section): each leaf buffer or clock gate whose earliest register
sees ``clk`` more than 36 ps before the latest register gets a BUFx4 in front,
in rounds. Routes-11 and 12 ended with 48 balance buffers, trial j0 (record
joint-inputs) with 241 from the same tree settings, and the trials of area-1
with 48 to 839. To see what the count follows, commit 6e6a7c5 made the route
stage report, before the first round, how many leaves lead the latest register
by more than 28, 32, 36, 40 and 44 ps (``clock_balance_early_by_N_ps``), and
log the five latest leaves.

Three layouts were built with it at four threads:

* r12p, commit 3b5196f with only those report lines added, from synthesis
  through the global route. Its placement and tree are route-12's, and it added the
  same 48 buffers.
* dv2, the files of commit 6e6a7c5 but for the earlier spare mix (a DFFHQNx1
  flop and one inverter a group), from synthesis to the final block. Its files
  were overwritten by dv3, so only the lines below are kept.
* dv3, the files of commit 6e6a7c5, the release 1.2 candidate, before they
  were committed.

=================================== ============== ============== ==============
figure (first round, global route)  r12p           dv3            dv2
=================================== ============== ============== ==============
leaves of clk                       1,131          1,210          1,205
earliest / latest register          290.6 / 336.5  271.8 / 324.2  281.9 / 355.6
spread                              45.8 ps        52.4 ps        73.8 ps
leaves ahead by over 28 ps          216            367            999
leaves ahead by over 32 ps          106            188            947
leaves ahead by over 36 ps          44             120            888
leaves ahead by over 40 ps          18             38             842
leaves ahead by over 44 ps          2              14             714
balance buffers, all rounds         48             133            989
rounds                              5              3              2
=================================== ============== ============== ==============

The count is the first round's count of leaves ahead by more than the 36 ps
window, plus about a tenth in later rounds, in all three. That count follows
the tree's spread before the balance, and mostly where the latest leaves stand
against the bulk of the tree. In r12p the latest leaves are a few gated
branches of the IOTLB invalidation and wait units (``clkbuf_leaf_5_u_iotlb_inv``
at 336.5 ps) that stand only about 10 ps behind most leaves, so 44 are delayed.
In dv3 the five latest are slot gates of the ATS issue queue, 322.7 to
324.2 ps. In dv2 a group of scoreboard gate buffers and leaves by the east edge
arrived at 353.5 to 355.6 ps, about 20 ps later than in the other two, and
left almost the whole tree (888 of 1,205 leaves) more than 36 ps ahead, so the
balance delayed nearly every leaf.

The tree builder is given the same settings in every run, and its result
moves with the placement: dv2 and dv3 differ only in the spare groups' mix
(a flop 0.27 um wider and one more inverter a group), which shifts the
placement and with it the deepest branches. The balance then evens the
arrivals to within about 36 ps either way, so skew meets its target in each
case, and what changes is the number of buffers: 13.6 um2 of them in dv3
against about 100 um2 in dv2 by the same cell. Bounding the builder's own
skew, or balancing against a late percentile rather than the single latest
register, would make the count steadier; neither was tried here, and the
release keeps the balance as it is.
