Run 050: why the ECO proof answers in some tries only
=====================================================

Tries of run 046's ECO equivalence job, by hand, 16:34 to 17:35 on
2026-12-24, in folders under ``/var/cache`` outside the repository. Each
try is the job as the ECO step runs it (the patched RTL's reference against
run 046's ECO final netlist, with scan held off and the base synthesis's
stages as hints), at 4 threads and 600 s, unless the table says otherwise.
Up to six tries ran side by side on the 15 cores. The exact keys, options
and log lines are in ``tools/README.rst`` (section "ECO proof: what was
tried in run 050"); this record gives what they showed.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Job
     - Answered
     - Outcome
   * - as the step runs it, the certificate kept
     - 1 of 3
     - EQUIVALENT in 195 s; two with 532 points undecided at 600 s
   * - as the step runs it, with the checker's progress log
     - 2 of 3
     - EQUIVALENT in 167 and 203 s; one with 460 points undecided
   * - with the kept certificate's list of guessed relations as an extra hint
     - 3 of 3
     - EQUIVALENT in 220 to 228 s; counted as plain tries (see below)
   * - the checker's key that spares registers nothing shows
     - refused
     - it needs every register of the netlist to have a reset; 9,143 of
       9,157 have none (the datapath)
   * - reference without tap 0's unread sum bits (RTL experiment below)
     - 4 of 6
     - EQUIVALENT in 179 to 221 s; two with 487 and 440 points undecided,
       and no register without a partner
   * - the same, registers paired one to one
     - no
     - refused with x in the reference taken as don't-care; with x taken as
       free, no answer: the difference at ``u_output.tx_out_i`` rests on an
       x of the reference (the output FIFO's read index can pass its ten
       entries in the RTL)
   * - hints from a proof synthesis of the patched RTL built like the base
       synthesis
     - 0 of 3
     - 137 of 154 operators were built as in the base synthesis, but tap 2's
       projection multiplier was not, and the ladder left 95 points (as with
       the ECO synthesis's own stages); 2,024 to 2,154 points undecided

Tap 0's unread sum bits
-----------------------

Run 044's record found that every failing try names 22 registers of the
reference without a partner: tap 0's ``psum_i`` and ``psum_q`` bits 10 to 0,
which the output rounding never reads and the synthesis removes. To see
whether they cause the failures, a scratch copy of the RTL left them
unregistered (a parameter of the tap engine, 11 in tap 0 and 0 in the other
taps)::

    -      psum_i <= psum_in_i + term_ii - term_qq;
    +      psum_i[28:SUM_DROP] <= sum_next_i[28:SUM_DROP];
    ...
    +  if (SUM_DROP > 0) begin : g_drop
    +    assign psum_i[SUM_DROP-1:0] = '0;

The synthesized netlist was the same byte for byte, the reference and the
netlist then held 9,157 registers each, and the proof still failed in two
of six tries, now with no register without a partner. The 22 registers are
only named in the checker's diagnosis of a failure; they do not cause it.
The change was not kept, since it gains nothing for the proof and would
change the RTL.

Where answering and failing tries part
--------------------------------------

Three plain tries ran with the checker's progress log (two answered, one
did not). The logs agree through the ladder, which the checker runs five
times with growing budgets (17 to 52 s; the last leaves the 22 patched
points), and through the first stages of the search. They part where the
search takes candidate relations between the two designs from a random
simulation and keeps those that hold: 5 and 9 were kept in the tries that
answered, 99 (of 512) in the one that did not, which then spent the rest of
its budget on them and never came back. No key of the job seeds or steers
that simulation, and run 044's tries show that neither threads nor budget
change the outcome once it is drawn.

What else was looked at
-----------------------

* A kept certificate would let the step replay a proof with no search, but
  the certificate of one pass is 215 MB, too large for the repository, and
  a clean build has none.
* The certificate's file of guessed relations, given as a hint, was
  followed by three answers in three tries; the same hint filled with
  random bytes was taken without a word, so nothing shows that the checker
  reads it, and the three tries count as plain tries.

Tally and change
----------------

On run 046's netlist with the step's job, the tries of this run answered in
6 of 9 (3 of 6 without the doubtful hint), and with run 044's record in 9
of 20 (6 of 17). Every try at 4 threads that answered did so within 331 s
(167 to 228 s here), and none that had not answered by 450 s answered
later, at budgets up to 2,400 s. So commit 69b69e7 ends a try at 450 s and
allows three rounds of three side-by-side tries, which fit in about the
time of the two rounds of 600 s before: if tries answer independently at
the 9 in 20 measured, nine tries all fail about once in 200 steps, against
once in 36 for six. The step still passes by the
search's chance; it is listed open in the README.

Not run: a proof with cut points at the patched cones (the job keys have
none), and any change to the ECO's netlist.
