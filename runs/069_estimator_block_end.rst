Runs 069 to 071: release 1.2, the estimator's block end laid out again
======================================================================

Cause
-----

Two faults of the estimator were in both revisions. The block end decided
each division from the live CONTROL bits, while the Q division's result is
joined to the I part held from the I division before it, so a CONTROL write
landing between the two loaded GAIN_PHASE or a slope with the I part of an
older result. The block ended on ``count == BLOCK_LENGTH - 1``, which a count
already past a lowered BLOCK_LENGTH never meets, so such a block ran on
until its 16-bit count wrapped. Commit 8c52cee takes ALIGN_EN, SECANT_EN and
AUTO_COMMIT when the block's last sample is taken and ends the block on
``count >= BLOCK_LENGTH - 1``. The bench's block_end runs (commit 1c6d0ae,
seeds 1 and 2) sweep a CONTROL write over the block end and lower
BLOCK_LENGTH after 300 full-scale errors. On the estimator before the fix
they failed in Verilator and in the four-state simulator (seed 1, 15
errors; seed 2, 17), among others::

    ERROR ... a CONTROL write 32 cycles after the last observation gave part of a block end: GAIN_PHASE 002e0d75 (held 00001000, model 002e125c), DELAY 00004800 (held 00003800, model 00004800), commit 1
    ERROR ... SLOPE0 reads 00f90ff4 after a CONTROL write 68 cycles after the last observation, neither its held 00002000 nor the block's slope 00f9073a
    ERROR ... ERROR_POWER 00066519 after a block of 301 full-scale errors, expected 00968000

With the fix both runs pass, with the ten older runs, in both simulators.
The ECO revision's list keeps twelve runs, the sign-off's limit, and leaves
out the second seeds of stalls and block_end.

Run 069
-------

Run 069 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean
checkout with an empty build folder. Its first two starts were stopped by
hand: at 8c52cee, to take the bench runs in, and at 4bc6ee0 after the base
sign-off failed its electrical group::

    FAIL  electrical   18 of 19 items passed, 272 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_addr[4]

Timing-driven global placement had taken out the buffer that the flow puts
at reg_addr[4], and the repair after placement put a buffer or an inverter
back at every other port. Commit 272ca7e adds a hook after that repair which
buffers each data port still on a logic pin (one, reg_addr[4]). A first
version also buffered test_mode, whose constant net repair never sizes, and
the reset muxes' select pins then saw 0.80 ns of slew, so test_mode is left
out.

The third start, at 106b6f8, ran from 06:43 to 08:17 and passed 13 of 14
steps. The base sign-off passed (SIGNOFF PASS, 29 groups) and wrote its
figures. The ECO sign-off failed one goal::

    FAIL  goals        4 of 5 items passed, 0 s
            fail eco_instances: 347 (at most 300)

The patch put each new flop's reset on a branch of the reset tree that
ended far from the flop's place by its clock leaf, and the repair of the
patch's nets rebuilt those branches with about 60 buffers. Commit b9171f2
moves each new flop to the branch of the nearest flop with the same reset,
found through buffers only. A slew and capacitance margin of 10 or 20% in
place of 30% for that repair was tried as well, on copies of run 069's
build, and rejected (table below).

.. list-table:: ECO on run 069's base, sign-off's frozen, electrical, slack and goals groups
   :header-rows: 1

   * - ECO script
     - Instances
     - Setup at ss
     - Electrical
   * - as in release 1.1 (run 069)
     - 347
     - +0.843 ns
     - pass
   * - reset branches, margin 10%
     - 277
     - +0.902 ns
     - 2 pins over the slew limit, 1 base cell moved
   * - reset branches, margin 20%
     - 283
     - +0.575 ns
     - 2 pins over the slew limit
   * - reset branches, margin 30% (b9171f2)
     - 289
     - +0.541 ns
     - pass

The two pins over the limit lie on the scan net that a new THRESHOLD flop
shares with tap 0's ``accept_ref_q[10]`` (0.89 and 0.92 ns against 0.75 ns).

The ECO at b9171f2 was then made on a copy of run 069's build by
``make -f tools/eco.mk`` at 8 threads, and ``signoff run
signoff/marshwort_dpd_eco.toml --record`` on it passed (SIGNOFF PASS, 30
groups, 08:44 to 09:22). Its equivalence step passed on the same build
(split at the patch: 37,176 points, 22 changed and 100 new, 122 equal to the
patched RTL; the faulty copy caught), and so did its scan shift and reset
checks. Commit adfdd2a holds run 069's base figures and these ECO figures as
the record.

Runs 070 and 071
----------------

Run 070 is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean
checkout of adfdd2a with an empty build folder, 09:24 to 10:59 on
2026-12-26. Every step passed, both sign-offs under the release bars and
against the record::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marshwort_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS marshwort_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults
    LEF COMPARISON PASS: 1 macro, 314 pins, 8 obstruction shapes alike
    14 passed, 0 failed

Its base final DEF is run 069's byte for byte (MD5
a09c9fd3f8b5050559cbcf4b1382ec29) and its ECO final DEF is that of the
record's ECO build (2d2f9fc79ee2550bdfca0fb843904fde). The base final
netlist proof answered in round 1, and the ECO step's split proof gave the
same counts as on the record's build (37,176 points, 22 changed, 100 new,
122 equal to the patched RTL) and caught its faulty copy.

Run 071 ran ``make signoff THREADS=8`` in a second clean checkout beside it,
from 09:24. Its base final DEF was the same, but its base sign-off failed::

    ERROR routing      5 of 6 items passed, 691 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 283 STEP 6614 ;; see .../routing/tile46.log

The kernel had killed that process for memory (12.8 GB resident) while
both runs' base sign-offs ran their checks at the same time, so the run is
a failure of the machine's memory and says nothing of the layout; it was
stopped by hand after its loop-timing step. Run 072, a further clean
checkout of adfdd2a, ran ``make signoff THREADS=8`` (10:00 to 11:35 on 2026-12-26) beside run 070's
ECO steps, with its processes marked as the first to go if memory ran out
again. It passed every step, with SIGNOFF PASS for both revisions and both
record checks (19 of 19 and 20 of 20), and its base and ECO final DEFs are
run 070's byte for byte. Runs 070 and 072 are two clean runs of one commit
that pass every step.


Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 062)
     - Release 1.2 (run 070)
   * - cells after synthesis
     - 58,348
     - 58,216
   * - core width
     - 2,781.62 um
     - 2,781.16 um
   * - base setup at ss, hold at ff
     - +1.264, +0.085 ns
     - +1.360, +0.119 ns
   * - ECO setup at ss, hold at ff
     - +1.036, +0.086 ns
     - +0.541, +0.119 ns
   * - ECO instances
     - 267
     - 289
   * - global route overflow at the flow's seed
     - 1,322 tracks
     - 382 tracks
   * - wire, base
     - 4.72 m
     - 4.88 m
   * - power at tt, base
     - 117.5 mW
     - 118.5 mW
   * - worst update loop path
     - +1.339 ns (tap 2)
     - +1.580 ns (tap 1)

Not checked in these runs: chip-level timing and LVS with the views, the
inside of the SRAMs, and the placement of the new layout at other seeds.
The port positions of release 1.2 were not compared with release 1.1's.
