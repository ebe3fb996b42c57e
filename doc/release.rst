Release 1.1
===========

Release 1.1 of Marshwort-DPD is commit d25d916. It holds both
revisions of the block, built from that commit by make: the frozen base
revision, and the late change, which suppresses the update of a saturated
bin unless the error exceeds THRESHOLD and is made as an ECO on the base's
routed database. Both have the same outline, pins and obstructions, so chip
integration can place either one in the same spot. The integration notes
say how to choose between them.

Release 1.1 differs from release 1.0 (commit 3298cc6) only in the
floorplan: the west strip is 250 um wide in place of 550 um, and the
columns, channels and pins follow from it (design review F1 and G1 to G4).
The outline, the pin names, layers and edges, the supply pins and the
obstructions are those of release 1.0, but 309 of the 314 pins sit
elsewhere along their edges (the uplink pins about 125 um further west), so
a chip floorplan made for release 1.0 must take the new LEF. The RTL, the
constraints and the late change are unchanged.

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

Run 062 is the release run: ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` in a clean checkout of commit d25d916 with an
empty build folder, 07:06 to 09:51 on 2026-12-25, beside run 063, a second clean checkout
of the same commit with ``make signoff THREADS=8``. It rebuilt both
revisions from the sources, ran ``signoff run --release`` on each
configuration with its record check against run 061, and passed every
step::

    SIGNOFF PASS marshwort_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS marshwort_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults
    14 passed, 0 failed

Run 063 passed every step as well. Both rebuilt the base and ECO final
layouts of run 060 byte for byte (base final DEF MD5
131027f67cda678abca8cf5fef3d10b8), the build from which run 061 took the
record (``runs/062_release_1_1.rst``). Both equivalence proofs of the final
netlists answered in their first round (the ECO's at 520 s), the views step's LEF comparison found
314 pins, the outline and 8 obstruction shapes alike, and the port slacks
of the stand-alone SDCs equal the project SDC's at ss in both modes and
revisions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Release 1.0 base / ECO (run 046)
   * - setup slack at ss
     - +1.264 ns
     - +1.036 ns
     - +1.231 / +1.095 ns
   * - hold slack at ff
     - +0.085 ns
     - +0.086 ns
     - +0.126 / +0.126 ns
   * - port register skew
     - 0.162 ns
     - 0.165 ns
     - 0.181 / 0.184 ns
   * - power, workload at tt (SRAMs estimated)
     - 117.5 mW
     - 117.6 mW
     - 119.2 / 119.3 mW
   * - IR drop, VDD
     - 0.39%
     - 0.39%
     - 0.38% / 0.38%
   * - cell area
     - 799,537 um2
     - 801,739 um2
     - 809,155 / 811,232 um2
   * - placed cells
     - 78,868
     - 79,112
     - 79,518 / 79,752
   * - wire length
     - 4.72 m
     - 4.77 m
     - 5.09 / 5.12 m
   * - global route overflow
     - 1,322 tracks
     - (base's)
     - 879 tracks
   * - die
     - 5.259 mm2
     - 5.259 mm2
     - 5.259 mm2
   * - instances added and moved by the ECO
     - -
     - 267 and 0
     - 254 and 0
   * - DRC, LVS, antennas, density
     - clean
     - clean
     - clean

Release 1.0's release run was run 046 (``make signoff THREADS=8
SIGNOFF_ARGS=--release`` of commit 3298cc6, record check against run 045),
which passed all 14 steps; runs 048, 049, 055 and 056 rebuilt its final
layouts byte for byte.

Open and not checked
--------------------

``signoff/pending`` is empty. The README lists the open items and known
weaknesses: the equivalence checker's randomized search on the ECO's
patched points (since commit 608f849, after this release's runs, the ECO
step proves the same netlist split at the patch instead, with no random
part, and rests on the base netlist's own proof point by point), the
placement seed on which the layout's overflow and the
place of tap 2's update loop depend (the overflow at the flow's seed is
1,322 tracks, above release 1.0's 879, and the worst hold slack +0.085 ns
against +0.126 ns), the review case E2 bound check that only the project's
own bench runs hold, the rtl check's random-simulation points, the density
deck's whole-layout measure, and the host's INTEGER correction after an
observation-side reset.

Not checked in this release: the inside of the SRAMs (black boxes in DRC
and LVS, typical-only timing views, power from the specification's 5 mW),
timing and LVS at the chip level with these views, metal density in
windows, and any silicon.
