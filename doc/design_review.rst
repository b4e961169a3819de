buxton_iqe design review
========================

The plan was reviewed against the requirements by working concrete cases
through it. Each fault below was shown with a failing case and the plan was
changed. The last column names the bench run (``+test=NAME``), model or layout
run that shows the fix. Cases D1 to D6 came from a second reading of the plan
after the first fixes, and cases L1 and L2 from a reading of the landed block.
L1 changed the specification and L2 the shift constraints.

======= =========================================== ======== ============================================ ==========================================
case    failing case                                severity fix                                          shown by
======= =========================================== ======== ============================================ ==========================================
R1      A wait takes entries 0 and 1. Each          serious  Each wait slot keeps its own pending vector.  pipeline model; bench runs ``workload``
        completes and is reused by newer work at             A bit clears on that entry's completion and   (waits inside the sustained stream) and
        once, so a wait that checks "snapshot and            is never set again by a reallocation.         ``random``
        still valid" waits on newer work forever.
R2      A device holds all 32 ITags, so the next    serious  Waits pass through the allocation pipeline    pipeline model; bench run ``overflow``
        invalidation for it waits in allocation.             in order and take a slot as they leave it.    (33 invalidations to one device and a
        A fenced wait behind it takes its snapshot                                                         wait)
        without it and retires before it is sent.
R3      The single-port prefetch macro needs a      serious  A four-entry flop queue ahead of decode       bench figure ``decode_cycles_per_desc``
        write and a read per descriptor, so decode           takes beats straight from the read channel    (``workload``), goal 1.05
        runs at one descriptor in two cycles.                while the macro is empty; refill reads win.
R4      Lookups every cycle keep a walk from        serious  The port's ready falls and the epoch          message model; bench run ``directed``
        starting, and a fill accepted as a walk is           advances in the cycle after a walk is         (back-to-back lookups and a fill racing a
        requested writes after the walk cleared              requested. The walk starts once accepted      walk)
        the set.                                             lookups and fills are done.
R5      A core reset mid-burst drops ARVALID        serious  The AXI4 channel logic is reset only by a     bench run ``core_reset`` (reset during
        without a handshake, and R beats of old              joint reset. It finishes started handshakes   read bursts and during a write)
        bursts are taken as data of new ones.                and sinks R and B before the engine leaves
                                                             reset.
R6      A tail written during a core reset is       serious  A write to a register that the core reset     bench runs ``core_reset`` and
        answered OKAY and then cleared, so                   clears answers SLVERR with no effect until    ``lite_reset`` (accesses during and in the
        software polls forever.                              the register domain sees the release.         first cycle after each reset)
R7      A completion from before a core reset or a  serious  A timed-out entry stays reserved with its     message model; bench runs ``timeout`` and
        timeout clears a new invalidation that took          ITag. After a core reset the scoreboard and   ``late_completion``
        the same entry and ITag, and a late IOTLB            IOTLB counts are in quarantine, and an ack
        ack underflows a cleared count.                      at a zero count is dropped.
R8      A timeout clears the entry, the wait's      serious  A timeout aborts the waits that hold the      message model; bench run ``timeout``
        vector empties, and the wait reports                 entry and every wait behind them, with no
        success for an invalidation that never               status write, and stops decode.
        completed.
R9      The cache macros do not fit the west third, serious  Data macros along the south edge, tag macros  placement and global-route run with the
        and way select in the west strip puts about          along the north edge, compare and select in   congestion map
        1,680 nets across the macro rows.                    the band between them.
R10     The grade sets no net derate, and the       serious  Late 1.05 on nets; early 0.90 and late 1.166  sign-off ``sdc`` check in both modes
        typical-only macros get 0.95 early.                  on the macros.
R11     The engine's own latency puts the           minor    The goal is 16.25 cycles (2,048 plus 32       bench figure ``devtlb_cycles_per_inv``
        device-TLB rate just over 16 cycles.                 cycles of latency, over 128 entries).
R12     At 160 entries the estimate is still        minor    The first synthesis decides; a shortfall      first synthesis cell count (runs)
        under 80,000 cells.                                  corrects the planned size.
R13     One sequence number for both caches lets a  minor    Each cache has its own sequence number in     bench run ``directed`` (overlapping walks
        wait pass a long PASID walk once a short             every wait slot.                              of both caches and a wait)
        context walk is done.
R14     lite_phase is cleared by a core reset, and  minor    lite_phase comes from the divider's state;    bench reset runs; four-state reset check
        gated registers miss their reset.                    clock gates are enabled during reset.
D1      A wait decoded after a timeout loads the    serious  At a timeout, decode stops, fetched           message model; bench run ``timeout``
        timed-out entry, which is still reserved.            descriptors and waits in the pipeline are
        Its release either leaves the wait hung or           discarded, and IQ_HEAD points at the oldest
        reports success for an invalidation that             lost wait. Reserved entries never join a
        never completed.                                     pending vector, and their release completes
                                                             no wait.
D2      The core reset restarts the cache epoch, so serious  Epochs are reset only by a joint reset. The   message model; bench run ``core_reset``
        a fill held by a slice across the reset              walk after every core reset advances them.    (a fill held across the reset is dropped)
        presents the current epoch and lands in the
        clean cache.
D3      The quarantine lasts one timeout period,    serious  Quarantine lasts at least two timeout         message model; bench run
        but a completion may arrive up to two                periods from the engine's reset release, at   ``late_completion``
        periods after its request, and clears a new          the timeout value set before the reset.
        invalidation with the same ITag.
D4      The asynchronously asserted reset reaches   serious  Two ordinary flops follow each reset          sign-off ``crossings`` check; wrapper unit
        synchronous resets and clock-gate enables,           synchronizer, and only their output drives    test
        so part of a request's registers clear on            resets, gate enables and the AXI drain.
        one edge and the AXI master sends a
        corrupted write.
D5      A timed-out entry is released while its     serious  Unsent requests are discarded at the         message model; bench runs ``protocol``
        number waits in a stalled port's issue               timeout. An entry is released only once its  and ``timeout`` (timeout behind a stalled
        queue, so the port later sends another               number has left the issue queue, and a       port); scoreboard unit test
        invalidation's payload, or the old                   request that the port accepts restarts the
        completion clears the reused entry.                  entry's age, two periods once reserved.
D6      A joint reset stops clk_lite, so the        serious  The divider is held only for the first 8     bench run ``joint_reset`` (a write
        AXI4-Lite slave keeps its ready outputs              cycles of a joint reset, which must last at  presented during the reset is taken after
        high, and a write presented during the               least 32 cycles.                             it, not lost)
        reset is taken as accepted and lost.
L1      Reserved descriptor fields are ignored. A   serious  Every bit that the format table does not     bench run ``errors``
        device-TLB invalidation with bit 140 set is          list for a known type is reserved and must
        carried out as if the bit were 0, because            be 0. The whole descriptor is kept, and a
        the prefetch macro keeps 129 bits of each            set reserved bit stops decode with
        beat and ``m_axi_rdata[255:128]`` is never           STATUS.IQE and cause 6 in IQ_ERR, after
        read.                                                unknown type and ahead of malformed and no
                                                             root port.
L2      scan_en is timed in no mode. Functional     serious  Shift mode leaves scan_en a timed input      sign-off ``slack`` in shift mode with the
        mode holds it at 0 and shift mode at 1, so           with the shift budget, so the slack check    SE pins among its endpoints, and
        no check reaches the SE pins of the scan             times it to every SE pin, and the capture    ``electrical`` with no slew miss on the
        flops and clock gates, and the timer gives           paths too, at the shift period; functional   scan-enable tree (trial r18 and the
        their nets no slew. The repairs left 56              mode keeps it at 0. The ordinary repairs     release run)
        pins over the slew limit on the scan-enable          then see the scan-enable tree, and the
        tree (run route-5).                                  special repair of the test nets on the
                                                             global route is gone; test_mode, which
                                                             both modes hold, keeps its one repair at
                                                             placement.
======= =========================================== ======== ============================================ ==========================================

Checked and found sound: the macro count (22) and area (20,784 um2), the outline
arithmetic, four bursts of 16 beats filling the 64-entry prefetch macro, a
completion and an allocation of one entry in the same cycle, the fence check
seeing a cleared entry on the next cycle, the lookup answering on edge 4 against
a limit of 5, one write ID ordering a record before its tail and event, stalls
at 32 ITags, a full scoreboard and four busy wait slots without deadlock, the
pin counts per edge, and the one-cycle completion match at about 300 ps against
882 ps.

Not checked by the review: static IR drop, clock insertion and skew under the
50 ps clock slew limit, hold buffering between clk and clk_lite, and the paths
between clk and clk_lite. These are left to the layout runs.

Reading of the reserved-bit change
----------------------------------

The specification as changed for L1 (reserved descriptor bits, cause 6) was
then read against the requirements, working each case that the change touches.
S1 to S6 are places where the text left the outcome open, and S7 to S12 are
places where it was unclear. Each answer is what the RTL does, and the
specification now states it. The reference model agrees in every case but the
one that S2 names. The RTL is unchanged. S5 and S6 show weaknesses of the
design, which the specification states together with the software rule that
avoids each.

===== ============================================ ======== ================================================ ====================================
case  open case or fault                           severity answer                                           shown by
===== ============================================ ======== ================================================ ====================================
S1    A descriptor in error had no stated side     serious  It is not decoded. Nothing of it reaches a port  bench run ``errors`` (nothing is
      effects. Does a context-cache invalidation            or memory, and the report with its fault event   sent at any error)
      with bit 255 set drop ``lk_req_ready`` and            is its only effect.
      advance the epoch, or join a later wait?
S2    When an error is found against stalls, for   serious  Decode checks a descriptor once the one before   no bench case, since the reference
      example a device-TLB invalidation with bit            it is decoded, so an error waits for no stall    model holds decode at a stalled
      140 set during the quarantine or behind a             and older waiting work is carried out after it.  allocation where the RTL decodes on
      full port queue.                                      An error behind a fenced wait is checked after
                                                            the wait retires, and a fetch error when decode
                                                            reaches its descriptor.
S3    Fetching after the stop and at restart. Is   serious  Fetching stops, reads already issued complete    bench run ``errors`` (a corrected
      the prefetched copy decoded again after               and are discarded with every descriptor not yet  descriptor at each restart, and
      software corrects the ring?                           decoded, and the restart reads the ring again    restarts while reads are in flight)
                                                            from IQ_HEAD.
S4    IQ_ERR after IQE is cleared. A cause 2       serious  IQ_ERR reads 0 until the first error after a     bench run ``errors`` (IQ_ERR read at
      error, IQE cleared, then a descriptor with a          reset. It records an error that sets IQE, IFE or each stop and restart)
      reserved bit set.                                     ITE while all three are clear and keeps the
                                                            record after they are cleared, until the next
                                                            one (cause 6 in the case).
S5    A timeout while decode is stopped by an      serious  A weakness of the design, unchanged. The         bench run ``timeout`` (a timeout
      error moves IQ_HEAD back. Device-TLB                  specification states that IQ_HEAD moves to the   while the queue is stopped by an
      invalidation at 9, wait at 10, page group             oldest aborted wait, IQ_ERR keeps the error and  unknown descriptor), a repeated
      response at 11, reserved bit at 12. Entry 9           the work after that wait is carried out again.   response not run
      times out, IQ_HEAD becomes 10, and the                Software sets FN on the last wait ahead of a
      restart sends response 11 again.                      page group response, or after an error replaces
                                                            the responses from IQ_HEAD up to IQ_ERR.
S6    Requests that meet on IQ_HEAD and IQ_ERR. A  serious  The timeout is taken, and the descriptor is      not run (one-cycle races)
      head write while IQ_EN is 0 and decode is             discarded unreported and checked again after the
      still using up fetched descriptors, and a             restart. A head write wins over a descriptor
      timeout in the cycle of a descriptor error.           error. Software must wait for IQ_STOPPED before
                                                            it writes IQ_HEAD, since a write during the
                                                            drain discards a timing-dependent part of the
                                                            fetched work.
S7    The IQ_ERR row did not say which causes go   minor    The row groups the causes under IQE, IFE and     specification only
      with which STATUS bit.                                ITE.
S8    Device on no root port named two of its      minor    Both list their types.                           specification only
      three types, and malformed named no types.
S9    The reserved bits stood in two tables with   minor    The second table is derived from the first,      specification only
      no rule for a difference between them.                which governs.
S10   The register-domain reset alone did not say  minor    Decode is stopped during that reset, so none is  specification only
      what becomes of a descriptor or fetch error.          reported.
S11   Whether IQ_ERR and IQ_HEAD are current once  minor    They change in the same core cycle as the STATUS specification only
      IQE is seen.                                          bit, and TO_INFO and TO_ADDR too at a timeout.
S12   Reserved named both must-be-0 descriptor     minor    A timed-out entry is now held with its ITag.     specification only
      bits and timed-out scoreboard entries.
===== ============================================ ======== ================================================ ====================================

Review of release 1.0
---------------------

Release 1.0 (run route-9) was read for what it leaves against the grade and
what it costs in area. The rows below are its findings and the runs that show
each fix. Release 1.1 (runs route-11 and route-12, record release-1.1) shows all
of them on one commit.

===== ============================================ ======== ================================================ ====================================
case  failing case                                 severity fix                                              shown by
===== ============================================ ======== ================================================ ====================================
M1    Five clock buffer inputs at 51.7 to 58.5 ps  serious  The tree stage moves each tree buffer whose      trials r20b to r20g (record area-1)
      against the 50 ps clock limit, behind 90 to           input or output net reaches past 80 um to where  and run route-11: no clock pin over
      140 um nets whose drivers are BUFx24 (the             both reach equally far, and splits the loads of  50 ps at either corner
      latest trunk and gated branches of route-9).          a net that still reaches too far on the legal
                                                            placement with a copy of its driver. No stage is
                                                            added. The SRAM clock buffers go back beside
                                                            their pins once the pin channels open.
M2    Hold buffers are 22.6% of the routed cells   serious  Chains stitched again by clock leaf after the    record area-1 and the release run
      (32,714 in route-9): chains stitched before           tree; margins of 4, 6 and 10 ps from the         (cells by class before and after)
      the tree, margins of 10 and 12 ps, BUFx2              measured optimism of each stage's estimate; the
      strings only, and buffers that the routed             HB delay cells in hold repair; hold buffers that
      block no longer needs.                                the routed block does not need are removed and
                                                            the changes routed.
M3    The hand-off carries no scan order.          minor    The order file and a scan DEF go into the        record handoff-1 and the release
                                                            hand-off, each held to the chains traced in the  run's ``make handoff``
                                                            final netlist.
M4    The register-port table of the integration   minor    ``make port-table`` writes it from the           record handoff-1
      notes came from route-5's views by hand.              hand-off's Liberty and constraint views.
M5    The routed picture shows nothing of the      minor    Pictures of M6 and M7 with the clock trunks, the record handoff-1; redrawn from the
      routing.                                              global route's usage and a close-up.             release run
===== ============================================ ======== ================================================ ====================================

Reading of the area changes
---------------------------

The changed scripts of M1 and M2 (scan order, clock spread, hold cells,
margins and trim, and the hand-off additions) were read once more against the
requirements and the findings above, on the commit of trial r20e. N1 to N3 were
serious.

===== ============================================ ======== ================================================
case  fault                                        severity fix
===== ============================================ ======== ================================================
N1    The routed margin of 8 ps lay under the      serious  10 ps, and every margin's comment restates its
      repair rounds' own optimism (8.6 ps at                figure from the committed report of make
      most), and the comments quoted figures of             hold-correlation.
      another report.
N2    The HB cells were unbarred around whole      serious  Each call that unbars them gives any other cell
      repairs, which put them on rebuffer, port             that took one its own cell back (a new one a
      and slew cells.                                       BUFx2); the routed repair keeps to buffers.
N3    A chain could still end on a first retime    serious  The last flop that is no such stage moves to
      stage when two of them stood last.                    the end (one procedure for both stitches), and
                                                            the order check fails on it.
N4    The global-route trial exit returned 0       minor    Removed; trials run in a folder of their own.
      without the route stage's database.
N5    The trim's rounds could end unsettled, and   minor    Rounds run until none is needed or the stage
      it counted each buffer's smaller delay.               stops; the larger delay counts; the grade's
                                                            derates are checked after each round.
N6    Splits ignored where a copy can stand, and   minor    Splits only of buffers fed by another buffer,
      reach was not measured after legalizing.              on the legal placement; the nets still over
                                                            the reach are reported by the tree stage.
N7    The order check passed inverting links.      minor    It fails on a link with an odd count of
                                                            inverters (seen on an edited netlist).
N8    Comments still named the placed netlist and  minor    Mended in the Makefile, the tool notes, the
      the old margins.                                      sign-off configuration and the README.
N9    Trials were cited with no record.            minor    Record area-1.
N10   Long file headers and copied code.           minor    Headers cut to a line or two; chain ends and
                                                            the chain list shared by both stitches.
N11   M1 was not shown on a layout.                minor    Trials r20f and r20g and the release run.
===== ============================================ ======== ================================================

Found on the release run
------------------------

The hand-off of the first release run (route-11) failed one read-back check.

===== ============================================ ======== ================================================ ====================================
case  failing case                                 severity fix                                              shown by
===== ============================================ ======== ================================================ ====================================
H1    The SS Liberty view gave the hold time of    serious  The hand-off's make rules stop at a session's    commit 61c892f on route-11's views
      ``iotlb_flt_valid[7]`` 10.5 ps above the              non-zero exit or error line (commit 61c892f).    (make stops); record joint-inputs
      timing inside the block (the check allows             The Liberty session times gate inputs on one     and run route-12: both views read
      8 ps), and ``make handoff`` still ended with          net one by one, as the sign-off timer does;      back within 1.04 ps
      exit 0. The router timed the A1 and B1 pins           the router had timed them as switching
      of an AO32 on one net as switching together.          together (commit 3b5196f).
===== ============================================ ======== ================================================ ====================================

Found in the review of release 1.1
----------------------------------

A reading of release 1.1 for a block that goes to masks found one serious
fault and three smaller ones.

===== ============================================ ======== ================================================ ====================================
case  failing case                                 severity fix                                              shown by
===== ============================================ ======== ================================================ ====================================
P1    Release 1.1 has no spare cells, so a late    serious  88 groups of 18 spare cells, placed after        dev build dv3 and the release 1.2
      functional fix would need new base layers.            global placement, tied, fixed and kept from      run (``make check-spares``); record
                                                            every repair (commits ed857fe and 256d3ef).      spares-1, plan section Spare cells
T1    A clone holds no tags, so ``v1.0`` and       minor    The README names each release by its commit in   commit a77553d
      ``v1.1`` live only where they were set.               a table.
T2    Nothing showed that release 1.1 still        minor    ``make ci`` on a fresh clone of 3b5196f: 12 of   ``make ci`` on a fresh clone (README)
      builds from its commit alone.                         12 steps passed in 3,456 s.
T3    The balance buffer count was 48 in           minor    The route report gives the leaves ahead of the   record balance-1 (48, 133 and 989
      route-11 and 241 in trial j0 with the same            latest register before the balance; the count    buffers against 44, 120 and 888
      tree settings, unexplained.                           follows the tree's spread there.                 leaves)
===== ============================================ ======== ================================================ ====================================

Found in the review of the spare-cell scripts
---------------------------------------------

A fresh reading of the spare-cell scripts against the specification and the
release's aims, with bad inputs tried on copies of the dev build's DEF, found these.

===== ============================================ ======== ================================================ ====================================
case  failing case                                 severity fix                                              shown by
===== ============================================ ======== ================================================ ====================================
S1    A spare moved, unfixed, resized or removed   serious  ``make check-spares`` and the hand-off read the  a spare moved 50 um in a copy of the
      by a later stage passed, because the list             final list back against the placed DEF           list fails (commit 256d3ef)
      was checked only against the DEF it was               (``--entries``).
      written from.
S2    A spare output driving logic, or a foreign   minor    With ``--base`` every spare output must be open  copies of the DEF with either fault
      pin on a spare tie net, passed.                       and each tie net reach only its own group.       fail (commit 256d3ef)
S5    The list's header figures were never read    minor    The check compares every figure line.            a list with ``groups 10`` fails
      back (``groups 10`` passed).
S6    ``check-spares`` named the final DEF before  minor    The final-view names are set at the top of the   ``make -pn check-spares``
      it was set, so it ran on a stale DEF.                 flow's make include.
S7    CI did not run the spare check.              minor    The CI floorplan step runs it.                   commit 256d3ef
S8    The final report counted spares as           minor    ``11_final.rpt`` counts them apart, with a       dev build dv3
      function cells and in the utilization.                utilization with and without them.
S9    A blockage cut to one changed piece was      minor    The cut is skipped only where nothing changed.   not met in dv3 (no group on a
      left whole.                                                                                            blockage edge)
S11   51 of 88 groups are added, not on the        minor    The plan gives the count by region and the       plan section Spare cells
      lattice.                                              reason: macros take the lattice points.
S12   The spare flop was DFFHQNx1, so a register   serious  The spare flop is SDFHx1 with its scan pins      dev build dv3; the chain stitch and
      made from it would stay off every chain.              tied; the chain stitch and scan check skip       scan check skip ``spare_*``
                                                            spares until a change uses one.
S13   The plan, integration notes and review had   serious  Plan section Spare cells (basis and pattern),    this commit
      no word of the spares.                                integration notes section Spare cells, rows P1.
S14   Starting utilization with spares and their   minor    ``make check-floorplan`` gives both starting     62.37% and 62.70%; 1.5 uW of
      power share were not stated.                          figures; ``make spare-power`` their leakage.     3,060 uW (dv3)
S17   Stale text and unread cell positions in the  minor    Removed; the docstring, labels and the default   commit 256d3ef
      site script.                                          slack match the stage.
S18   Long file openings and a reversed sentence   minor    Cut to a line; the comment now says that a point commit 256d3ef
      on the lattice's reach.                               reaches every spot between its neighbours.
S19   A claim about the detailed placer cited no   minor    The comment names the message and the trial.     commit 256d3ef
      run.
S20   Routing points of a routed DEF were read as  minor    Each net statement is cut at its first           commit 256d3ef
      pins.                                                 property.
===== ============================================ ======== ================================================ ====================================

Left open from the same reading: S10, the reach is measured at the end of the
placement stage by ``make check-spares`` rather than inside it (its largest
group offset was 1.9 um, within the 5 um kept for it); S15, the area share is
taken against the cells' own area, 0.99%, which would be 0.60% against the
row area; S16, the 25 um reach is written both in the placement stage and in
the list script; S21, the list's tied-input check applies to an unchanged
layout only, so a layout after a change needs a mode that leaves out the
spares it used.

Found in the metal-only trial
-----------------------------

Trial eco-1 made the first planned change on release 1.2's spares.

===== ============================================ ======== ================================================ ====================================
case  failing case                                 severity fix                                              shown by
===== ============================================ ======== ================================================ ====================================
E1    The count clear on the spares misses setup   serious  Open. Selects kept to pins with 120 ps of base   record eco-1 (sign-off lines:
      at ``st_unmatched[1]`` by 62 ps and breaks            slack, the nearest spares given to the gates     slack and electrical fail; frozen,
      the 80 ps slew limit at 128 pins: the                 with the least slack and buffers behind long     equiv, lvs and drc pass)
      change spans the register unit and three              nets took the miss from 376 to 62 ps by the
      counters, and x1 spares drive 10 to 60 um.            command. Denser groups over the counters,
                                                            select cells and repeater chains are left.
E2    A heavier mix (x2 NAND2 and NOR2, two        serious  Not taken; release 1.2 keeps its mix.            trial dv4 (record eco-1)
      buffers and inverters a group) left 110
      slew misses and put 7 clock buffer inputs
      of the base over 50 ps.
E3    The equivalence checker found no partner     minor    ``make eco-equiv`` proves a copy of the netlist  record eco-1 (EQUIVALENT in 20 s)
      for the two spare flops under their own               in which the used spare flops bear the names
      names and gave no answer after 11 minutes.            of the registers they stand for.
E4    The sign-off command's DRC drew 116 of 578   minor    Open; which windows hold the new wires was not   record eco-1
      windows on the trial.                                 traced.
===== ============================================ ======== ================================================ ====================================

Found in the review of the metal-only change flow
-------------------------------------------------

A fresh reading of ``eco/`` and the trial's files against the specification
and the release's aims, with bad inputs tried on copies, found that no stage can add,
move, remove or resize a cell and that the base's sections of the DEF stay
byte for byte, and found these.

===== ============================================ ======== ================================================ ====================================
case  failing case                                 severity fix                                              shown by
===== ============================================ ======== ================================================ ====================================
R1    Held nets lose the clock trunks' double      serious  The routing session widens the trunks' M6 and    ``eco/rule_spacing.py``: 41 wires
      spacing as special wiring, and 41 new wires           M7 shapes by the rule's extra spacing, and a     within the rule's spacing on the
      stood 32 nm from trunks of ``clk``.                   check fails on a changed net's wire nearer       first trial (fails), 0 now
                                                            than a rule allows.
R2    The router's markers were never judged, and  serious  The route stage fails on a marker that         a marker file with one such marker
      the trial sign-off left out routing.                  touches a changed net; routing, antenna and      fails; record eco-1, second
                                                            structure join the trial's checks.               sign-off run
R3    The frozen check compares the change with    serious  ``eco/base.sha256`` holds release 1.2's final    the check on the dev build's layout
      whatever base ``make gds`` rebuilt.                   DEF, GDS and netlist, checked before any         (OK, the same digests as route-13)
                                                            change.
R4    The two spare flops of the change stay off   serious  Open: no stage edits a chain. Listed as a miss   record eco-1
      every chain.                                          of the trial.
R5    A partly routed changed net passed the       minor    The trial sign-off's routing check (opens) now   record eco-1, second sign-off run
      final stage.                                          runs on it.
R6    Missing slack names turned the select        minor    A name missing from the slack file stops the     commit 0061fdf
      guard off silently.                                   patch.
R7    A new register with a reset, enable or Q     minor    Such a register stops the placement of the       commit 0061fdf
      output lost those pins without a message.             patch.
R8    The distance column read low.                minor    The record says how it is measured and gives     record eco-1
                                                            the means without the inner gates.
R9    The record said the router takes clock nets  minor    Corrected: the leaf was routed as a signal net,  record eco-1
      to M6 and M7.                                         and a net that gains a pin is routed whole.
R10   The plan's build of release 1.3 needs        minor    The plan names the three missing pieces.         plan section Metal-only changes
      pieces that are not written.
R11   A comment said hold repair uses the HB1      minor    Corrected: no stage uses it.                     commit 0061fdf
      spares.
R12   The trial configuration has no goals.        minor    Open.
R13   Z3 and GNU patch were not named as needs.    minor    The README names them.                           README, Tools
R14   A router message ID stood outside tools/.    minor    Moved to ``tools/eco.mk``.                       commit 5236554
R15   The make include opened with a summary,      minor    Cut to a line; the record keeps its sections,    commit 0061fdf
      and the record is long.                               since it also gives the trials.
===== ============================================ ======== ================================================ ====================================
