coverage-1: line and branch coverage over the bench runs
========================================================

Commit 405f34a, ``signoff run signoff/buxton_iqe.toml --only coverage``. The
check builds the RTL with line and branch coverage, runs the twelve bench runs
that design.json lists and adds up their counts. A module counts once however
many instances it has, and code that parameters switch off is not counted. The
bar is 90% of the lines and 90% of the branches, where a branch is each arm of
an ``if`` or ``?:`` and each case item.

The check already passed at commit b9af8e1, with four lines and three branches
missed in the scoreboard and the wait unit:

=============================== ================ ==========================================
place                           missed           what reaches it
=============================== ================ ==========================================
``iqe_scoreboard.sv`` line 330  ``if`` arm,      a timeout report drops a wait held in the
                                lines 330-331    skid register while stage one is stalled
``iqe_scoreboard.sv`` line 872  ``else`` arm,    a timeout finds that its entry completed
                                lines 875-876    between the pick and the take
``iqe_wait.sv`` line 283        ``else`` arm     the write channel does not take a status
                                                 write in the cycle the wait asks
=============================== ================ ==========================================

Stimulus
--------

The timeout run has one more sequence (mark 0x7B), which the reference model
generates with its expected results. Sixty-four requests to two devices lapse
together with 32 to a third device, whose 33rd request waits in the allocation
stage for an ITag. One wait sits in stage one behind it and another in the skid
register, and the first timeout report drops both. Once the bench reads
STATUS.ITE it answers the 64 one completion a cycle, faster than the scoreboard
takes timeouts, so some entries complete after their pick and before their
take and are not reported. Either way the entry ends free and no completion
counts as unmatched, so the model predicts the registers without knowing which
entries won. The sequences after it allocate every entry by the allocation
rule, so an entry that the race left behind would show there.

Exclusion
---------

=========== ================================ ===============================================
module      text                             reason
=========== ================================ ===============================================
iqe_wait    ``if (status_wr_ready) begin``   The write channel holds a status write only
                                             from the wait's handshake until the write is
                                             loaded, and the wait asks again only after that
                                             write's response. Both units take the same
                                             engine reset copy, so ready is never low while
                                             the wait asks.
=========== ================================ ===============================================

The exclusion leaves out both arms of that ``if`` and the lines under them
(two branches and three lines), the covered arm included.

Results
-------

=============================== ====================== ======================
figure                          b9af8e1                405f34a
=============================== ====================== ======================
lines                           1,913 of 1,917 (99.8%) 1,914 of 1,914 (100%)
branches                        791 of 794 (99.6%)     792 of 792 (100%)
rows in uncovered.txt           3                      0
timeout run, simulated          202 us                 214 us
all runs, simulated             635 us                 647 us
=============================== ====================== ======================

At 405f34a the lock, design and bench checks pass with all twelve runs, and the
mutant check catches 30 of 30 mutants over all modules and 20 of 20 in control
logic. The netlist simulations were not run.

The sign-off adds up the processor time of the runs and notes a total above
40 s. It gave 40.1 s at 405f34a and 48.6 s at b9af8e1 under a heavier machine
load, so the figure moves by several seconds with the load. The new sequence
adds 12 us to the timeout run, about 1 s of processor time. The timeout run
alone takes a third of the total and is the one to shorten if the total must
come down.
