Run 057: guidance for the ECO proof, and its tries on the replacing machine
==========================================================================

Closure's item on the ECO proof asks why the equivalence checker's search
does not always converge on the patched RTL against the ECO's final netlist,
and for what the cause calls for, so that the proof answers at its first try
on every clean build and not by chance. Run 050 found where answering and
failing tries part: after the ladder of the base synthesis's stages, the
search takes candidate relations from a random simulation, and no key of the
job seeds it. This run, on 2026-12-25 from 00:35 to 02:30, tried the kinds
of guidance that could make the ladder settle every point, so that nothing
is left to the random part, and counted plain tries of the step's job.

Every job below is the ECO step's job of run 055 (its reference, its ECO
final netlist, which is run 046's byte for byte, and its job file), run by
hand at 4 threads in folders under ``/var/cache`` outside the repository,
with up to four jobs side by side on the 15 cores unless the text says
otherwise. The checker's progress log was on where the text quotes it. The
synthesis runs used the project's script with the changes named, in the
same kind of folders; none of these changes is kept. The exact keys,
options and log lines are in ``tools/README.rst`` (section "ECO proof: what
was tried in run 057"); this record gives what they showed.

Guidance tried
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Hints
     - Outcome
     - What the ladder left, and why
   * - the step's own: the base synthesis's stages (for comparison)
     - answered (below)
     - 22 points, the patched cones (the shadow and count SRAMs' chip
       selects and the loops' forwarding flags), in 91 to 109 s
   * - the same, with the 25 new registers' lines from the ECO synthesis's
       register record added to the base record
     - no answer at 600 s (1,024 points undecided)
     - the record then names a partner for every register, and the
       ladder still leaves the same 22 points: they stay
       open because the base stages compute the old function there, not for
       want of register partners
   * - the stages of an ECO synthesis built like the base one, from the
       base run's record of how it built each operator, whose keys for the
       update engine's operators were set to the ECO run's (the engine's
       text changed, so those 15 operators had new keys and were built
       afresh)
     - no answer at 600 s (3,068 points undecided)
     - 152 of 154 operators were built as recorded (the other two are the
       new threshold comparators), and the register record matches the
       base one but for the new registers. The ladder took 487 s and left
       97 points, all of tap 2's projection register ``project_i``: the
       cells that the mapping chose behind the projection multipliers still
       differ from the base netlist's (in taps 1 and 2; the checker links
       tap 1's and not tap 2's). The same build on the unchanged RTL
       gives the base netlist byte for byte, so it is the patch's change of
       the timing around the loop that moves the mapping.
   * - both sets of stages in one job, each folder with its own register
       record and names
     - stopped after 11 min
     - the checker followed one chain, the second folder's, and left tap
       2's projection (96 points) at its last link as above
   * - both sets of middle netlists without register records (two guide
       lines, one folder)
     - no answer at 600 s (1,120 and 1,252 points undecided, two tries)
     - the middles were taken as guides only and no ladder ran
   * - the step's hints and the file of guessed relations of a kept
       certificate
     - 5 of 5 answered, 381 to 426 s
     - the search's draws varied as in plain tries (sets of 86 to 147
       candidates kept), so the file does not steer it; these count as
       plain tries

Other means looked at:

* A kept certificate of a pass is checked again without any search in
  13 s and 0.4 GB, which would make the step's answer the
  same on every clean build of the same netlist. Each of three certificates
  of this netlist took 168 to 200 MB in 314 files, 100 MB packed with zstd,
  too large to keep in the repository, and a clean build has none.
* A budget in steps makes the run count steps rather than
  time, but the checker leaves the ladder out under it, and its largest
  value (10^9) was spent in about 40 s with 3,389 points undecided.
* The checker's report of what stays open, for hand-written hints, ran
  620 s and listed nothing: its search answered. With a budget of 200 s it
  listed 158 word-level goals, to be closed by hand-written Lean proofs;
  no Lean toolchain is installed on this machine, and none was written.

So the cause stands as run 050 put it, now narrowed: the ladder can settle
every point only through middle netlists that compute the patched RTL and
lead to the routed netlist at every point, and the synthesis offers no build
of the patched RTL whose mapped cells match the base netlist's behind tap
2's projection multiplier. With any such build, or two in one job, more
points are left to the search than with the base stages alone. The step
therefore keeps the base stages, and the 22 patched points stay with the
randomized search.

Plain tries of the step's job
-----------------------------

.. list-table::
   :header-rows: 1

   * - Tries
     - Side by side
     - Answered
     - Wall time of each
   * - the report of what stays open, and three that kept a certificate
     - 1, then 3
     - 4 of 4
     - 388 to 620 s
   * - one with the progress log, beside the tries with guessed relations
     - 2
     - 1 of 1
     - 381 s
   * - the tries with guessed relations above
     - 1 to 3
     - 5 of 5
     - 381 to 426 s
   * - three of the step's job as it stands
     - 3
     - 3 of 3
     - 348 to 365 s
   * - six of the step's job as it stands (24 threads on 15 cores)
     - 6
     - 6 of 6
     - 491 to 539 s

With runs 054 to 056 (five tries that answered in 432 to 594 s; the others
were stopped once one had answered), no try of this job with a budget of
1,500 s has ended without an answer on this machine: 18 of 18 tries in this run (348 to 620 s) and 5 in runs 054 to 056. On the
earlier machine the same netlist answered in 9 of 20 tries with budgets of
600 to 2,400 s (runs 044 and 050). The checker and its version are the
same, so the rate depends on the machine or its load in ways that
this run cannot separate, and a first-try answer remains a matter of the
search's draw. The ECO proof item stays open in the README.
