Run 041: make signoff against the record of run 040
===================================================

``make signoff THREADS=8`` (without ``--record``) in a clean checkout of
commit 913df63, which carries the record written by run 040, with an empty
build folder. The base layout's final DEF came out byte for byte the one of
run 040 (MD5 fdd3a1004ecbb9320d2803e8244f6158), and the base sign-off
passed with its record check::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marshwort_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO step failed. Its equivalence proof of the ECO netlist against the
patched RTL, which runs without hints, gave no answer in any of its four
tries of 600 s (24, 24, 24 and 12 compare points undecided)::

    try 4 of 4, exit 2: ... Verdict: INCONCLUSIVE (exit 2): budget-exhausted 12 compare points are not decided: _5141_[0]@1, ...
    step signoff-eco FAILED

so the ECO revision's sign-off did not run, and its record check against
run 040's record is not confirmed. The ECO layout and the netlist given to
the proof are byte for byte the ones of run 040 (final DEF MD5
a769b4f82db0fdb45d6c252965c3ae33, netlist MD5
5c30d1367b7ee3cb0f5f0c0ff208a7f4), which run 040 proved EQUIVALENT at the
first try and signed off (SIGNOFF PASS). The failure is the randomized
search listed in the README, not a difference: a difference ends the step
with exit 1 at once. It stays a listed miss of this run.

The run was then stopped at its loop-proof step. Its later steps repeat
run 040's on byte-identical layouts and were not run again here. The ECO
revision's sign-off was run by hand on the ECO layout of this build
(``signoff run signoff/marshwort_dpd_eco.toml``, 04:03 to 04:41), and passed
with its record check against run 040's record::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS marshwort_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults

So both revisions' figures of run 040 are repeated from a clean checkout.
What stays a miss is ``make signoff`` itself, whose ECO step depends on the
equivalence checker's randomized search and failed in this run.
