Release 1.0
===========

Release 1.0 of Marshwort-DPD is commit 3298cc6. It holds both
revisions of the block, built from that commit by make: the frozen base
revision, and the late change, which suppresses the update of a saturated
bin unless the error exceeds THRESHOLD and is made as an ECO on the base's
routed database. Both have the same outline, pins and obstructions, so chip
integration can place either one in the same spot. The integration notes
say how to choose between them.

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

Run 046 is the release run: ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` in a clean checkout of commit 3298cc6 with an
empty build folder, 08:20 to 09:51. It rebuilt both revisions from the
sources, ran ``signoff run --release`` on each configuration with its record
check against run 045, and passed every step::

    SIGNOFF PASS marshwort_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS marshwort_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults
    14 passed, 0 failed

The base layout is byte for byte that of run 045 (final DEF MD5
819f329e76ba44ce8703f7567b63aca7). Both equivalence proofs of the final
netlists answered at their first try, the views step's LEF comparison found
314 pins, the outline and 8 obstruction shapes alike, and the port slacks
of the stand-alone SDCs equal the project SDC's at ss in both modes and
revisions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - setup slack at ss
     - +1.231 ns
     - +1.095 ns
   * - hold slack at ff
     - +0.126 ns
     - +0.126 ns
   * - port register skew
     - 0.181 ns
     - 0.184 ns
   * - power, workload at tt (SRAMs estimated)
     - 119.2 mW
     - 119.3 mW
   * - IR drop, VDD
     - 0.38%
     - 0.38%
   * - cell area
     - 809,155 um2
     - 811,232 um2
   * - placed cells
     - 79,518
     - 79,752
   * - wire length
     - 5.09 m
     - 5.12 m
   * - die
     - 5.259 mm2
     - 5.259 mm2
   * - instances added and moved by the ECO
     - -
     - 254 and 0
   * - DRC, LVS, antennas, density
     - clean
     - clean

Open and not checked
--------------------

``signoff/pending`` is empty. After the release, two clean ``make
signoff`` runs of commit de4b7ad (runs 048 and 049), which changes only how
the equivalence steps run their tries, passed every step and rebuilt this
release's final layouts byte for byte; run 048's ECO proof answered only in
its second round of tries. The README lists the open items and known
weaknesses: the equivalence checker's randomized search on the ECO's
patched points, the one placement seed behind the wider uplink channel, the
review case E2 bound check that only the project's own bench runs hold, the
rtl check's random-simulation points, the density deck's whole-layout
measure, and the host's INTEGER correction after an observation-side reset.

Not checked in this release: the inside of the SRAMs (black boxes in DRC
and LVS, typical-only timing views, power from the specification's 5 mW),
timing and LVS at the chip level with these views, metal density in
windows, and any silicon.
