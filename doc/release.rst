Release 1.2
===========

Release 1.2 of Marshwort-DPD is commit adfdd2a. It holds both
revisions of the block, built from that commit by make: the base revision,
and the late change, which suppresses the update of a saturated bin unless
the error exceeds THRESHOLD and is made as an ECO on the base's routed
database. Both have the same outline, pins and obstructions, so chip
integration can place either one in the same spot. The integration notes
say how to choose between them.

Release 1.2 differs from release 1.1 (commit d25d916) in the estimator of
both revisions. A block end now uses ALIGN_EN, SECANT_EN and AUTO_COMMIT as
they stand when the block's last sample is taken, so a CONTROL write
during the divisions can no longer join the Q part of one result to the I
part of another, and a BLOCK_LENGTH written at or below the samples already
in the running block ends that block with its next sample. The flow also
puts a buffer at every data port that placement had left on a logic pin,
and the ECO places its new flops on nearby reset branches. The core is one
site (0.46 um) narrower, so the outline is 2,801.40 x 1,876.80 um. The
pins keep their names, layers and edges and are placed by the same script,
but their positions were not compared with release 1.1's, so a chip
floorplan made for release 1.1 must take the new LEF.

Contents
--------

``make views`` builds the hand-off views of each revision, in
``build/views/base`` and ``build/views/eco``. Nothing built is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``marshwort_dpd.gds``
     - layout with metal fill, SRAMs as the kit's cells
   * - ``marshwort_dpd.lef``
     - abstract: pins, outline, obstructions, antenna figures
   * - ``marshwort_dpd.v``, ``marshwort_dpd.pg.v``
     - final netlist, without and with supply pins (for LVS at the chip)
   * - ``marshwort_dpd_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - timing models, each written in a session with that corner alone
   * - ``marshwort_dpd_max.spef``, ``_typ.spef``, ``_min.spef``
     - parasitics with the kit's max, nominal and min rules
   * - ``marshwort_dpd_func.sdc``, ``marshwort_dpd_shift.sdc``
     - stand-alone constraints of the functional and scan shift modes

The views step also compares the two revisions' LEFs and the port slacks of
each stand-alone SDC with those of the project's SDC, and shows both
comparisons failing on a doctored copy. The sources, the sign-off
configurations (``signoff/``), the loop equivalence proof (``proof/``, run
by ``make loop-proof``) and the documents in ``doc/`` complete the hand-off.

Release run
-----------

Run 070 is the release run: ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` in a clean checkout of commit adfdd2a with an
empty build folder, 09:24 to 10:59 on 2026-12-26. It rebuilt both revisions
from the sources, ran ``signoff run --release`` on each configuration with
its record check, and passed every step::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marshwort_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS marshwort_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults
    LEF COMPARISON PASS: 1 macro, 314 pins, 8 obstruction shapes alike
    14 passed, 0 failed

Run 072, ``make signoff THREADS=8`` in a second clean checkout of the
same commit (10:00 to 11:35 on 2026-12-26), passed every step as well. Both runs' final DEFs are
those of the record's builds byte for byte (base
MD5 a09c9fd3f8b5050559cbcf4b1382ec29, ECO 2d2f9fc79ee2550bdfca0fb843904fde,
``runs/069_estimator_block_end.rst``). The record holds the
base figures of run 069, a clean ``make signoff`` of the same base sources
and flow, and the ECO figures of a sign-off of the ECO layout that the
present ECO script made on run 069's base. The ECO step's proof split at
the patch passed in both runs, and the views step's LEF comparison found the
pins, the outline and the obstructions of the two revisions alike.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Release 1.1 base / ECO (run 062)
   * - setup slack at ss
     - +1.360 ns
     - +0.541 ns
     - +1.264 / +1.036 ns
   * - hold slack at ff
     - +0.119 ns
     - +0.119 ns
     - +0.085 / +0.086 ns
   * - port register skew
     - 0.198 ns
     - 0.201 ns
     - 0.162 / 0.165 ns
   * - power, workload at tt (SRAMs estimated)
     - 118.5 mW
     - 118.6 mW
     - 117.5 / 117.6 mW
   * - IR drop, VDD
     - 0.41%
     - 0.41%
     - 0.39% / 0.39%
   * - cell area
     - 808,631 um2
     - 811,064 um2
     - 799,537 / 801,739 um2
   * - placed cells
     - 79,581
     - 79,835
     - 78,868 / 79,112
   * - wire length
     - 4.88 m
     - 4.94 m
     - 4.72 / 4.77 m
   * - global route overflow
     - 382 tracks
     - (base's)
     - 1,322 tracks
   * - die
     - 5.258 mm2
     - 5.258 mm2
     - 5.259 mm2
   * - instances added and moved by the ECO
     - -
     - 289 and 0
     - 267 and 0
   * - DRC, LVS, antennas, density
     - clean
     - clean
     - clean

Release 1.1's release run was run 062 (``make signoff THREADS=8
SIGNOFF_ARGS=--release`` of commit d25d916), and release 1.0's was run 046
(commit 3298cc6).

Open and not checked
--------------------

``signoff/pending`` is empty. The README lists the open items and known
weaknesses: the ECO proof split at the patch, which rests on the base
netlist's own proof point by point, the placement seed on which the
layout's overflow and the place of tap 2's update loop depend, the ECO's
289 of 300 instances, the review case E2 bound check that only the
project's own bench runs hold, the rtl check's random-simulation points,
the density deck's whole-layout measure, and the host's action after an
observation-side reset or a loss of pairing.

Not checked in this release: the inside of the SRAMs (black boxes in DRC
and LVS, typical-only timing views, power from the specification's 5 mW),
timing and LVS at the chip level with these views, metal density in
windows, and any silicon.
