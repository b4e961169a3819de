mutants-seeds: the mutant check at seeds 1 to 5
===============================================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and the bench must catch 26 and 14 of them. At the
default seed it caught every one. We ran the other draws with ``signoff run
signoff/buxton_iqe.toml --only mutants --seed N -j 4`` for N = 1 to 5, at
commit 5c56533 and again with the new tests. Two draws failed the bar over all
modules (seed 1 with 23 and seed 3 with 25 of 30), and every draw left
survivors, 32 in all.

==== ================ ================ ================ ================
seed all, before      control, before  all, after       control, after
==== ================ ================ ================ ================
1    23 of 30         18 of 20         29 of 30         19 of 20
2    29 of 30         19 of 20         29 of 30         19 of 20
3    25 of 30         15 of 20         27 of 30         17 of 20
4    27 of 30         16 of 20         29 of 30         18 of 20
5    29 of 30         17 of 20         30 of 30         20 of 20
==== ================ ================ ================ ================

"Before" is commit 5c56533, and "after" the tests of commit 201ccaa on that same RTL.

The draws stay the same between the two, since the RTL did not change there. Both ran on the RTL before the reserved-bit check; the tests were then carried onto it as commit 201ccaa, where all twelve bench runs pass, and the draws at seeds 1 to 5 were not run again. A mutant that the
command proves equivalent or sets aside is replaced by another, and is left out
of the counts above.

Cause and fix
-------------

Most survivors sat where the bench did not go: test mode, which the bench
held at 0, a device holding all 32 ITags while entries with the same ITag
are free higher up, lone timeouts of particular entries, and waits in the
skid register or in decode's output register when a timeout is reported.
Others slipped past checks that were too loose: a lookup response during a
core reset was allowed, ``s_axil_bresp`` could change under a waiting
response, and the master never asked for a read while another was open.

Each new test and check was seen to fail on the mutants it answers, with the
bench built against each draw's mutated netlist, and all twelve runs pass on
the RTL in Verilator and under ``make bench``. The additions, by run:

* joint_reset: test mode entered and left with both resets high, a one-cycle
  core reset and two one-cycle register-domain resets an edge apart in test
  mode, with the registers read in functional mode afterwards. The core reset
  comes with ATS_TIMEOUT 63, and an IOTLB invalidation must not leave in the
  first tick of the quarantine of 128 ticks. The bench drives ``test_mode``
  through a new command.
* core_reset: 200 lookups in flight at four core resets, with a new check
  that ``lk_rsp_valid`` stays low in the reset window, and a write to a core
  register whose response is held across the moment the reset reaches the
  register domain, with a new check that ``s_axil_bresp`` stays until its
  handshake.
* Every run: ``iotlb_flt_ready`` must be high five cycles after ``rst_n``
  rises when the AXI4 master had drained, and the register master asks for
  every sixteenth read again as soon as the slave takes it. The slave may
  take the repeat only after the first read's response.
* directed: 34 IOTLB invalidations ahead of the first wait of each slow
  slice, so that its count passes 32, and events of all three sources behind
  a slow write channel.
* late_completion: devices that hold all 32 ITags give one back and ask for
  two at once, first over entries 0 to 127 and then, with the device IDs
  complemented, over 32 to 159. Entries 116 and 149 time out above answered
  fillers, entry 149 with the last request sent on port 2, and a wait that
  both abort must hold neither when it is decoded again.
* timeout: the four lone timeouts now put the holding slot 0 to 3 slots
  behind the oldest, after moving the oldest slot on, and time out entries
  17, 34, 47 and 5, entry 17 as the last request sent on port 2. A fenced
  wait sits in the skid register, and in a second case in decode's output
  register, when its timeout is reported. Both land on an index ending in
  0101.
* protocol: the pass of requests held on their ports and answered late runs
  at ATS_TIMEOUT 1 over entries 0 to 63 and again over 96 to 159, in place of
  one pass at ATS_TIMEOUT 3 over entries 0 to 63.

The first version of the lone timeouts let a mutant that the timeout run had
caught before survive the rerun of seed 4 (number 90), and the second version
another (seed 3, number 6), which we found by running every mutant that the
timeout run caught in the reruns against the new case file. Both are in the
wait slots' abort search, which depends on how many slots stand ahead of the
holding one and where the slots start. The first version had put silent waits
ahead of the slow slice's IOTLB invalidation to move the slots on, but a wait
takes the slices' counts in allocation stage two, a few cycles after decode, so
it also counted the invalidation decoded right behind it and stayed. The third
version retires those waits before it sends the invalidation, and catches
both. After
the changes for the bench's time (below), all five seeds were run again, and
the counts and runs given here come from that rerun.

Survivors
---------

A mutant is named by seed and number. The changes are shortened from the
command's wording, with the instance read off the mutated netlist where the
wording leaves it open. "Caught" names the first run that the command saw fail
in the final rerun. "Test" names the run of a later case that fails on a copy
of the RTL with the change made by hand, since the draws were not run again.

========= ========================== ==================================================== ======================
mutant    place                      change                                               verdict
========= ========================== ==================================================== ======================
1/1       iqe_iotlb_inv.sv:157       bit 5 of slice 1's count read as 0 when an           caught: directed
                                     acknowledgment lowers it
1/4       iqe_scoreboard.sv:693      bit 5 of entry 35's device ID stuck at 0 where       caught: late_completion
                                     stage one forms the device's ITags
1/17      iqe_reset_ctl.sv:85        lite_take held high once the divider runs            survives, see A
1/18      iqe_reset_sync.sv:47       core reset bypass sees test_mode as 0                caught: joint_reset
1/21      iqe_clk_div.sv:48          register clock select sees test_mode_n as 1          caught: joint_reset
1/30      iqe_scoreboard.sv:483      entry 13's grant left out of the ITag being written  caught: late_completion
1/31      iqe_scoreboard.sv:641      entry 116's take pulse decodes entry 100             caught: late_completion
1/104     iqe_scoreboard.sv:713      entry 17 taken at its lapse, not by the sequence     test: late_completion
1/107     iqe_scoreboard.sv:627      port 2's sent flag stuck at 1 for entry 149          caught: late_completion
2/18      iqe_reset_ctl.sv:85        lite_take held high once the divider runs            survives, see A
2/98      iqe_reset_ctl.sv:90        prescaler starts at 1,024 after a joint reset        survives, see C
3/0       iqe_scoreboard.sv:295      bit 2 of a skid-register wait's index stuck at 0     caught: timeout
3/7       iqe_regs.sv:466            STATUS read without the core-up test                 survives, see D
3/9       iqe_ctx_cache.sv:447       one tap of the victim LFSR stuck at 1                survives, see E
3/16      iqe_clock_gate.sv:9        entry 69's field clock gate on the inverted clock    survives, see F
3/17      iqe_reset_sync.sv:52       register-domain reset bypass sees test_mode as 0     caught: joint_reset
3/90      iqe_scoreboard.sv:577      block 7's tick count not cleared by the reset        survives, see G
3/92      iqe_decode.sv:408          a wait in decode's output register left out of the   caught: timeout
                                     head after a timeout
3/95      iqe_reset_ctl.sv:47        idle gate not loaded while the core reset is held    caught: lite_reset
3/96      iqe_prq.sv:282             a page request read from the buffer at a             survives, see H
                                     register-domain reset still written
3/97      iqe_fetch.sv:382           fetch word register loads in every cycle             survives, see I
4/6       iqe_regs.sv:245            fault source's COMPLETE strobe high during a         survives, see J
                                     register-domain reset
4/14      iqe_event.sv:50            event writer taken as free while its message waits   caught: directed
4/15      buxton_iqe.sv:426          lookup port never reset                              caught: core_reset
4/92      iqe_reset_ctl.sv:109       bit 6 of ATS_TIMEOUT + 1 stuck at 0 in the           caught: joint_reset
                                     quarantine
4/93      iqe_pasid_cache.sv:412     stage 3 left out of the PASID cache's idle test      survives, see K
4/95      iqe_wait.sv:329            abort search skips the slot at offset 0              caught: timeout
4/105     iqe_scoreboard.sv:941      TO_INFO's device loaded in every cycle but that of   survives, see L
                                     the timeout's payload read
5/33      iqe_regs.sv:549            arready rises again in the cycle after a read is     caught: lite_reset
                                     taken
5/97      iqe_regs.sv:235            s_axil_bresp reloaded in every cycle                 caught: core_reset
5/105     iqe_scoreboard.sv:714      entry 108 does not restart its age at acceptance     caught: protocol
5/109     iqe_scoreboard.sv:714      entry 143 does not restart its age at acceptance     caught: protocol
========= ========================== ==================================================== ======================

Survivor B
----------

Entry 17 is reserved on the tick it lapses, rather than when the timeout
sequence takes it. With the sequence idle, the sequence still takes and reports
it a few cycles later, but when another entry's timeout is being sequenced on
that tick, entry 17 is never reported. A later report changes only which waits
are aborted, so the case needs a wait that holds entry 17 and not the lower
entry that lapses with it.

The new case at the end of late_completion fills entries 0 to 16 with requests
of a device that answers, then gives entry 17 to a silent device on port 2,
with a wait behind it. Entry 0 is then answered and taken by a second silent
device on port 1, and an unknown descriptor stops decode. Ports 1 and 2 hold
both requests and take them in the same cycle, so both ages restart together
and the two entries lapse on one tick. Entry 0 is reported first, and only
entry 17's report aborts the wait and moves IQ_HEAD back to it. Because decode
was already stopped by an error, IQ_ERR keeps that error whichever report comes
first, which was the obstacle we had seen before.

We built the bench against a copy of the RTL in which entry 17's take pulse is
stuck at 1 in its take term, which is how we read the command's wording of the
mutant. The run fails at the new check of IQ_HEAD::

  BENCH FAIL cycle 45250: register 01c reads 000000df, expected 000000dd under mask ffffffff

The other eleven runs pass on that copy. All twelve runs pass on the RTL in
Verilator and under ``make bench``, where the copy fails at the same check in
cycle 45257. The case costs 8,100 simulated
cycles, nearly all of them waiting for the lapse at ATS_TIMEOUT 1, and 1.44 G
instructions (see Bench time).

What still survives
-------------------

A. ``lite_take`` marks the second core cycle of each ``clk_lite`` cycle, in
which the register domain's strobes act (the W1C clears of STATUS, IQ_HEAD
writes, COMPLETE). Held high, a strobe acts in both core cycles: its effect
comes one core cycle earlier, and acting again a cycle later changes nothing,
because a hardware set in that cycle still wins. What differs at the ports is
only that a restart, an event message or a new status value comes one core
cycle earlier. The interface specification does not say in which core cycle of
its ``clk_lite`` cycle a register write acts, so no test can tell the mutant
from a correct design. It is not equivalent, so no proof was run.

C. The prescaler starts at 1,024 instead of 0 after a joint reset, so every
tick comes 1,024 cycles earlier. The specification gives a free-running
prescaler and counts every period from the first tick after its event, without
fixing the prescaler's phase.

D. STATUS is read from the engine even while the register domain sees the
engine in reset. The engine reset clears STATUS before the register domain sees
it, and until the register domain sees the release CTRL reads 0 and no write to
a core register is taken, so no bit can be set in that window and the read
value is the same. The equivalence run gave no answer (below).

E. The context cache's victim register runs another sequence. The
specification leaves the victim a pseudo-random way, and the model keeps an
entry that may have been evicted as "maybe present".

F. The device and port registers of entry 69 load on the falling clock edge,
half a cycle early, from values that are stable since the rising edge before.
At the next rising edge the entry is not yet valid and its request is still
queued, so the ITag compare and the completion match, which read those
registers, give the same result. An entry is written two cycles after its last
match at the earliest, so the registered match that the per-port hit count
reads with the port is low in the write cycle as well. The equivalence run gave
no answer.

G. Block 7's tick count keeps its value through an engine reset. Each block
compares its entries' deadlines with its own count modulo 512, so the offset
cancels, and the engine reset clears every entry.

H. A page request whose buffer read is under way in the cycle the
register-domain reset reaches the engine is still written to its slot, where
the RTL drops it. The specification writes a record "already handed to the
write channel" and drops those "not yet being written", and does not fix on
which side the record in the read stage falls, so the bench accepts both for
the records around the reset. It is not equivalent (one more memory write).

I. The fetch's word register loads in every cycle, not only on a push. Once
the reset is over it is read only in the cycle after a push, when both load the
same word. The equivalence run below found a difference in the cycles right
after the reset, which we did not trace to its cause.

J. The fault source's COMPLETE strobe is high while the register domain is in
reset. The engine-side copy of that reset has already cleared every event
source, and the masks, which the reset sets, stop any message until the
register domain leaves reset, so the strobe finds nothing in flight. The
equivalence run on a cone of the design found a difference that we have not
traced (below).

K. The PASID cache's walk may start while the last fill or lookup is in stage
3. Stage 3 writes the fill and loads the answer at the end of that cycle, so
the walk's first access, a cycle later, already sees the fill, and the walk
ends and ``lk_req_ready`` rises one cycle earlier. Both designs meet the rule
that the walk starts once every accepted lookup has answered and every
accepted fill has been written, and the specification does not fix the cycle.

L. TO_INFO's device field is loaded in every cycle except the one in which the
issue unit answers the timeout's payload read, so it takes that answer one cycle
late. The answer register beside the payload macros loads only when a timeout's
read is captured, behind its own clock gate, so it holds the timed-out device
until the next timeout. Decode copies the field into TO_INFO while
``sb_timeout`` is high, two cycles after the answer at the earliest, when both
designs hold the same value. We had written before that the mutant shows when a
port takes a queued request just before the report, but that read never reaches
the answer register. With ``scan_en`` high the gate is open and the register
follows every read, but ``scan_en`` is the scan shift enable, and the
specification gives the engine no function while it is high. So no bench case
can catch L, and our copy of it passes all twelve runs, the new case for B
included. The equivalence run gave no answer.

Proofs
------

``tools/mutant_equiv.py`` synthesizes a mutated copy of the RTL and runs the
project's equivalence job on it from a joint reset, with ``test_mode`` and
``scan_en`` held at 0, and proves the unmutated copy. On G and J it first ran
out of its 900 s budget without an answer, and on I it found a difference in
the IOTLB payload outputs in the cycles after the reset, while
``iotlb_inv_valid`` is low. So I is not equivalent in the command's sense, where
an output counts in every cycle, valid or not.

We then ran it once on each of D, F and L, and its variant for a cone of the
design once on J and once on F, with the change made on one line of the copy,
on four threads with the same budget:

========= ==================================================== ================
mutant    change in the copy                                   result
========= ==================================================== ================
D, 3/7    ``iqe_regs.sv`` line 466: ``view_status`` is         no answer,
          ``st_status`` alone                                  731 s, 4.6 GB
F, 3/16   ``iqe_scoreboard.sv`` line 667: entry 69's fields    no answer,
          gate takes ``~clk``                                  738 s, 2.3 GB
F, 3/16   the same, on the scoreboard alone                    no answer,
                                                               663 s, 1.9 GB
L, 4/105  ``iqe_scoreboard.sv`` line 942: ``sb_timeout_devid`` no answer,
          loads only outside the answer's cycle                737 s, 3.6 GB
J, 4/6    ``iqe_regs.sv`` line 248: ``wr_ev_complete`` resets  difference at
          to 1, proved on a cone of the design                 ``s_axil_rdata[2]``,
                                                               513 s, 1.9 GB
========= ==================================================== ================

Each time the checker's search for a relation between the registers of the
two designs used up its share after about 735 s and found none, and in D and L
it reported 11,071 of the RTL's registers still unknown. It found no run in
which the designs part either. A run without an answer is no proof, so D, F and
L stay survivors, with the arguments above. F on the scoreboard alone, whose
ports are free, came no nearer. The checker found 19 registers that differ in
their clock, with the blame on the inverter before entry 69's gate, and runs in
which they differ while no port shows it, which is our argument, but it found
no relation that proves it.

For J we tried once a smaller cone, since the argument needs only the register
file, the event sources, the reset synchronizers, the reset control and the
divider. ``tools/mutant_cone.sh`` proves such a cone with the other units'
signals as free ports, so that a proof on it would hold for the whole design.
The unmutated cone is proved in 7 s. With the mutant the checker found a
difference at ``s_axil_rdata[2]``, the IN_FLIGHT bit of EV_CTRL, and blamed the
mutated flop. Its witness is marked incomplete. In its last frames the
engine's copy of the register-domain reset has released while the register
domain's own copy is still low, and ``clk_lite`` and the divider's state stand
at 1 although the divider is released, which the divider never does: its state
toggles on every ``clk`` edge while it runs. So the witness is probably not a
run of the cone, and we did not follow it into a run of the whole design. It
neither shows J caught nor disproves the argument, and J stays a survivor.

G was not run again. Its argument is an offset between block 7's count and the
RTL's that every deadline in the block carries, not a pairing of registers, and
we saw no way to pose that better with a longer budget or a smaller cone. The
checker's log lines are in the Tools README, section Mutants.

Bench time
----------

The command adds up the processor time of the twelve runs against a budget of
40 s, about 37 s at 5c56533 on a loaded machine. Processor time moved by a
third between repeats on this machine, so we counted instructions with
callgrind instead, for each run of the bench built from Verilator, before
(5c56533's bench and case files) and after (201ccaa):

=================== ============= ============= =========
run                 before (G)    after (G)     change
=================== ============= ============= =========
directed            6.25          6.56          +5.0%
protocol            20.54         20.20         -1.7%
random, seed 1      10.03         10.08         +0.5%
random, seed 2      10.21         10.47         +2.5%
core_reset          7.61          7.79          +2.4%
lite_reset          1.22          1.34          +9.5%
joint_reset         0.47          1.58          +237%
errors              2.34          2.41          +3.2%
overflow            15.31         15.56         +1.7%
timeout             61.87         65.67         +6.1%
late_completion     3.65          6.83          +87%
workload            6.85          6.91          +0.9%
all                 146.34        155.40        +6.2%
=================== ============= ============= =========

So the 37 s become about 39.3 s, under the budget with little to spare. The
command's bench check notes the runs' total only above 40 s. Run back to back
with the old tree, it noted 53 s for the new bench and 47 s for the old while a
mutant run shared the machine, then 47 s for the new and no note for the old,
and in two more pairs no note for either. On a loaded machine the new bench can
therefore pass 40 s, as the old one did once.

The simulated cycles grew by 4.6% (713,527 to 746,198). A cycle late in the
timeout run costs more than one early in it, because the root ports keep the
requests that were released without an answer in lists that they scan every
cycle. The timeouts of entries 116 and 149 therefore run in late_completion,
where they cost a third of what they cost at the end of the timeout run. Every
sixteenth register read is repeated, not every fourth, and the events behind a
slow write channel take one round, not three, which kept the same mutants
caught. The repeated reads and the new checks cost 0.5% to 3% in the runs whose
case files did not change, and 9.5% in lite_reset, which reads the registers
many times.

We counted the bench again at 8358d2a, whose bench and case files are those of
201ccaa, in the same way. The twelve runs take 159.70 G, not 155.40 G. The
errors run takes 4.95 G instead of 2.41 G, since it carries the reserved-bit
cases, and every other run 0.3% to 1.7% more, in line with the larger fetch of
the reserved-bit check. So the "after" column above was counted before the
tests were carried onto that RTL, and the 39.3 s was too low. By the same scale
(37 s for 146.34 G) 8358d2a takes about 40.4 s, already over the 40 s budget.
The case for survivor B then adds 0.9%:

=================== ============= ============= =========
run                 8358d2a (G)   3c14fc6 (G)   change
=================== ============= ============= =========
late_completion     6.92          8.36          +20.8%
the other eleven    152.79        152.79        0
all                 159.70        161.14        +0.9%
=================== ============= ============= =========

That is about 40.7 s. Verilator's own figures for the twelve runs with the case
added up to 44.6 s of processor time, on a machine shared with two layout runs
and two callgrind runs. We kept the case, because it is the only test that
catches B, and the bench has to lose about 2.9 G elsewhere to come back under
40 s by this scale.

Rerun on the current RTL
------------------------

We ran the five draws again on commit 192ea7f, which has the reserved-bit check
and every test above, the case for B included. They ran one after another from
a clone of that commit, each with::

  signoff run signoff/buxton_iqe.toml --only mutants --seed N --out BUILD/seedN -j 4

where BUILD is a folder outside the clone. A draw took 641 to 803 s. Every draw
passes both bars, 26 of 30 over all modules and 14 of 20 in control logic, with
the counts of the "after" column above:

==== ============ ============
seed all          control
==== ============ ============
1    29 of 30     19 of 20
2    29 of 30     19 of 20
3    27 of 30     17 of 20
4    29 of 30     18 of 20
5    30 of 30     20 of 20
==== ============ ============

========= ========================== ======================================================
mutant    place                      verdict
========= ========================== ======================================================
1/17      iqe_reset_ctl.sv:85        survives, see A
1/105     iqe_fetch.sv:344           new, caught: workload at e019637 (below)
2/18      iqe_reset_ctl.sv:85        survives, see A
2/99      iqe_reset_ctl.sv:90        survives, see C
3/7       iqe_regs.sv:466            survives, see D
3/9       iqe_ctx_cache.sv:447       survives, see E
3/16      iqe_clock_gate.sv:9        survives, see F
3/90      iqe_scoreboard.sv:577      survives, see G
3/96      iqe_prq.sv:282             survives, see H
3/97      iqe_fetch.sv:423           survives, see I
4/6       iqe_regs.sv:245            survives, see J
4/93      iqe_pasid_cache.sv:412     survives, see K
4/105     iqe_scoreboard.sv:941      survives, see L
========= ========================== ======================================================

Because the RTL changed, a few numbers now draw other mutants. At seed 1,
number 105 is new, and number 107 is now the event sources' reset copy
inverted, which lite_reset catches. At seed 2 the prescaler mutant C is number
99, and number 98 is now entry 18's reload stuck at 0, which timeout catches.
The reserved-bit check moved survivor I to line 423 of ``iqe_fetch.sv`` and
3/92 to line 412 of ``iqe_decode.sv``. The command now catches B (1/104) in
late_completion, where we had seen only our copy fail, and sees 3/95 fail first
in joint_reset rather than lite_reset. Every other mutant of the table above
keeps its verdict.

The arguments for A and C to L stand. Survivor I's word register now also feeds
the reserved-bit check, but a queue entry loads from it only in the cycle after
a push, when both designs hold the same word.

Survivor 1/105
~~~~~~~~~~~~~~

The command reports it as::

  survivor 105 (control): rtl/iqe_fetch.sv:344: u_fetch.u_prefetch.write stuck at 1 as the condition of 'macro_error[macro_write_pointer] <= source_word[256];', in the logic of u_fetch.macro_error

The fetch error flag of each macro word sits in a register array beside the
prefetch macro and is written at the write pointer with the word. The mutant
writes the flag at the write pointer in every cycle, from bit 256 of the write
source. That slot holds a live descriptor only when all 64 macro words are in
use, so that the write pointer has come round to the oldest word. The buffer,
four queue entries and the macro, fills up only while decode stalls, and only
if the last burst went into exactly 16 free slots, since a burst needs 16. No
beat is owed then, so the write source is the read capture register, which
loads ``m_axi_rresp`` in every cycle and so holds a response shown without
``rvalid``.

The bench's memory drew that response at random. Workload fills the buffer
once, for 1,616 cycles, so whether the oldest word came out as a fetch error
was a coin toss. Our copy of the mutant failed workload at zero initial values
and passed it at all-ones and at random seed 1. The command runs its mutants at
all-ones (``+verilator+rand+reset+1``), where the mutant survived.

Two changes catch it, commits c5abef8 and e019637. Between beats the memory now
shows the other class of response than the last beat's, an error after OKAY and
OKAY after an error. AXI4 gives ``rresp`` no meaning without ``rvalid``, and the
random draws stay as they were. A new case at the end of directed fills the
buffer behind a fenced wait, which waits for a device-TLB invalidation on a port
that does not answer by itself. Silent waits ahead of it put the head where the
last burst meets exactly 16 free slots, counting the invalidation, the fence in
decode's dispatch register and the descriptor in the decode register as gone
from the buffer. The invalidation is answered 250 cycles later, and all 68 slots
are in use for about 170 cycles before that. With the mutant, the oldest macro
word arrives as a fetch error and decode stops at it::

  BENCH FAIL cycle 37712: register 00c reads 00000104, expected 00000000 under mask ffffffff

The copy is ``iqe_fetch.sv`` with ``if (macro_write)`` on line 343 made
``if (1'b1)``. We also built the bench against the command's own mutated
netlist of seed 1 and ran it as the command does, with
``+signoff_mutant=105`` at all-ones. The case alone is not enough, because the
old memory still tossed the coin:

================================ ======================= ===================== =====================
design                           bench                   initial values        result
================================ ======================= ===================== =====================
copy of 1/105                    192ea7f                 zero; all-ones,       workload fails;
                                                         random 1              workload passes
copy of 1/105                    192ea7f with the case   zero, all-ones,       directed passes;
                                                         random 3; random 2    directed fails
copy of 1/105                    e019637                 zero, all-ones,       directed (cycle
                                                         random 1 to 3         37,604 to 37,713) and
                                                                               workload fail, the
                                                                               other ten pass
command's netlist, mutant 105    e019637                 all-ones              directed (cycle
                                                                               37,701) and workload
                                                                               fail
command's netlist, no mutant     e019637                 all-ones              all twelve pass
RTL                              e019637                 zero, all-ones,       all twelve pass
                                                         random 1 to 3
================================ ======================= ===================== =====================

We then drew seed 1 again with the command on commit e019637, whose RTL is that
of 192ea7f, with ``--seed 1`` and an output folder of its own. It caught 29 of
30 over all modules and 20 of 20 in control logic, and number 105 fell in
workload::

  105,control,caught,test=workload,"rtl/iqe_fetch.sv:344: u_fetch.u_prefetch.write stuck at 1 ...
  BENCH FAIL cycle 116653: barrier not reached after 100000 cycles

Every other mutant of that draw kept the verdict and run of the draw on
192ea7f, and 1/17 (A) still survives.

Under ``make bench`` all twelve runs pass on the RTL, and the copy fails
directed at the same check in cycle 37,885. Workload, run on its own in the same
simulator, fails at its barrier. It fails only when that barrier gives up after
100,000 cycles, near cycle 116,600.

Counted with callgrind as above, on the bench as the command builds it, the
case adds 0.06% to the twelve runs. The memory's new response costs less than
0.01% in each run:

=================== ============= ============= =========
run                 192ea7f (G)   e019637 (G)   change
=================== ============= ============= =========
directed            6.462         6.547         +1.3%
the other eleven    142.587       142.591       +0.003%
all                 149.049       149.138       +0.06%
=================== ============= ============= =========

The command's build runs fewer instructions than the bench script's build,
which the tables above used. On that build directed goes from
6.61 G to 6.70 G, so the bench stays at about 40.7 s by the scale above.

Not run
-------

The netlist simulations (gatesim) and the coverage check were not run with
the new tests, nor the default seed's draw. The bench passes all twelve runs in
Verilator, under ``make bench`` and in the command's bench check with those
tests on the RTL before the reserved-bit check.

The case for B was first seen to catch only our copy of B. The rerun on
192ea7f shows the command's own B caught in late_completion. The case comes last in its run, so it cannot change what
the run caught before. It runs only at 160 entries, like the rest of the end of
late_completion. Its two entries lapse on one tick because both requests wait
in their ports' registers when the two ports become ready in one cycle. Should a
later change of the bench's timing leave one of them behind, the RTL would
still pass but B could go uncaught. The bench time is over the 40 s budget by
our count, as given above, and the cone's difference for J has not been traced.

After the rerun on 192ea7f, only seed 1 was drawn again with the new memory
response and the case for 1/105. Seeds 2 to 5 were not, nor the default seed,
and the netlist simulations and the coverage check were not run with them
either. The command saw 1/105 fail in workload, which fails only when a barrier
gives up after 100,000 cycles, so that mutant run costs more than one that fails
in directed. The case for 1/105 has the same weakness as the case for B. Its
count of silent waits assumes that three descriptors leave the buffer into
decode's registers before the last burst, so a change of decode's depth or of
the burst rule would leave the buffer a slot short. The RTL would still pass,
and 1/105 would then rest on the full buffer that workload reaches by chance.
