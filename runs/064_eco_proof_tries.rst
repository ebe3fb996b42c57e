Run 064: plain tries of release 1.1's ECO proof
===============================================

Closure's open item is the ECO proof answering at its first try on every
clean build, not by chance. Release 1.1 has a new ECO netlist (267
instances on the layout with the narrower west strip), so the step's job
of run 062 (its reference, its ECO final netlist, its job file with the
base synthesis's stages as hints, 4 threads and 1,500 s a try) was run
again by hand: six plain tries side by side, each to its end, in a folder
under ``/var/cache`` outside the repository, on 2026-12-25 from 10:09 to
10:34, with the machine otherwise idle. The job file's SRAM Liberty path
was pointed at run 062's build folder, since that run's worktree had been
removed; nothing else changed.

.. list-table::
   :header-rows: 1

   * - Try
     - Outcome
     - Wall time (s)
   * - 1
     - no answer: the budget ran out with 580 compare points undecided,
       among them tap 0's shadow din0 bits
     - 1,492
   * - 2 to 6
     - EQUIVALENT, with a checked certificate
     - 524, 563, 545, 534, 527

Five of six answered; the one that did not reported the same 22 reference
registers without partner as every failing try since run 044 (tap 0's
unread sum bits) and undecided points spreading from the patched cones to
the shadow tables' write data, as in runs 044 and 050. It is the first try
of this job with 1,500 s that gave no answer on this machine (23 of 23 had
answered on release 1.0's netlist, runs 054 to 057). With the answers of
runs 060, 062 and 063 (each the first try of its first round, 333, 520 and
525 s), release 1.1's ECO netlist has answered in 8 of 9 tries.

The step runs up to two rounds of three tries and passes on the first
answer, so a clean run fails it only when all six tries fail; at the rate
seen here that is rare, but the answer of any one try is still the
search's draw. The item stays open in the README.
