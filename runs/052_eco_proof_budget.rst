Runs 052 to 054: the ECO proof's budget on a slower machine
=============================================================

Runs 052 and 053 were two clean ``make signoff THREADS=8`` runs of commit
e7dd0ad (equivalence tries of 450 s, up to three rounds of three), each in a
checkout of its own with an empty build folder under ``/var/cache``, side by
side on a machine of 15 cores and 47 GB that had replaced the one of runs
044 to 051. A first start of the same two runs on the earlier machine was
cut off by its shutdown; its ECO proofs had answered in round 1 (125 and
127 s), but nothing else of it is kept, and it counts as no run.

Run 052 (19:17 to 21:18 on 2026-12-24)
--------------------------------------

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marshwort_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    step loop-timing passed
    no answer in 3 rounds of 3 tries, exit 2
    step signoff-eco FAILED
    step loop-proof passed ... step netlist-xcheck passed

The base final DEF is run 046's byte for byte (MD5
819f329e76ba44ce8703f7567b63aca7), and so is the ECO final DEF
(74221f71d4d90290d1324c8e382226df): the ECO was rebuilt as before, and its
proof was the job that answered in runs 045 to 049. The base sign-off's figures are run 046's (setup +1.231 ns at ss, hold +0.126 ns at ff, power
119.2 mW, from run 052's report; run 053's the same). All nine tries of that
proof ended at 442 to 444 s without an answer, with 1,162 to 3,504 compare
points undecided. The ladder of the base synthesis's stages left the same
22 patched points in each (the report's hints line). The steps after it
passed up to ``final-equiv``, during which the run was stopped by hand at
21:18, since the ECO step had already failed and the budget was to change.
The sign-off of the ECO revision, ``final-equiv``, ``port-clocks``, both
floorplan checks and ``views`` did not run.

Run 053 (19:36 to 21:25)
------------------------

Base sign-off the same (SIGNOFF PASS, record 19 of 19; both final DEFs again
run 046's byte for byte), loop timing passed, and the ECO proof again gave
no answer in nine tries of 442 s (1,052 to 4,739 points undecided); the
step failed and the run was stopped by hand at 21:25, at the start of
``loop-proof``.

So 18 of 18 tries of 450 s failed on this machine, where runs 044 to 050
measured 9 answers in 20 single tries (6 of 9 in run 050) of the same job
on run 046's netlist.

Run 054: two tries of 1,500 s
-----------------------------

Run 052's ECO job (its folder copied to ``/var/cache``, budget 1,500 s,
4 threads, the checker's progress log on) ran twice side by side, 21:03 to
21:14, beside run 053's sign-off and run 052's later steps (load about 12 on
15 cores):

.. list-table::
   :header-rows: 1

   * - Try
     - Outcome
     - Wall
     - CPU
     - Ladder
     - Candidate relations kept
   * - 1
     - EQUIVALENT (exit 0)
     - 594 s
     - 1,475 s
     - 107.5 s
     - 128 of 512
   * - 2
     - EQUIVALENT (exit 0)
     - 577 s
     - 1,378 s
     - 110.0 s
     - 128 of 512

The ladder alone took 107.5 and 110.0 s, against 50.3 s in run 050 on the
earlier machine, so this machine runs the checker at about half the
speed. The 450 s tries of runs 052 and 053 had 946 to 1,408 s of CPU
time each; the two answers came after 1,378 and 1,475 s. Both tries kept
128 of 512 candidate relations and answered once given the time, so in
these two tries the count that run 050 saw parting its tries (5 or 9 kept
in answers, 99 in a failure) did not tell an answer from a failure. Three
of run 053's failed tries also had about 1,400 s of CPU time, so CPU time
alone does not tell either; the failed tries' progress logs were not kept.

Change
------

Commit 44a2a89 gives each try 1,500 s, about two and a half times the
slowest answer measured here, in two rounds of three (at most 50 minutes
for the step). Two clean ``make signoff`` runs of that commit follow
(runs 055 and 056). The proof still rests on a search that takes a
different path at each try, and its time on a machine's speed: a try that
answers only at its first attempt on every machine is not shown.
