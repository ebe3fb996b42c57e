Run 060: sign-off of the narrower west strip
============================================

Run 059's candidate for review case F1, a west strip of 250 um, went
through ``make signoff THREADS=8`` from a scratch worktree of commit 1239710
with that one constant changed (``set west_strip 250.0`` in
``flow/floorplan_util.tcl``), with an empty build folder under
``/var/cache``, on 2026-12-25 from 03:31 to 05:58, beside the landing test
for its first ten minutes and alone after that. It is an
experiment: the change is not committed, and the run compares against the
signed-off layout's record (run 045), which the new layout is not meant to
match.

Base revision
-------------

The base final DEF is the same byte for byte as run 059's routed layout of
the 250 um strip at seed 1, so the thread count did not change the layout.
Global route left 1,322 tracks over on 1,228 edges (tightest area 107%), and
detailed routing ended with no violation. Sign-off passed 29 checks and
failed the record alone::

    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 4.7246e+06, recorded as 5.0894e+06 (within 1.02e+05)
    SIGNOFF FAIL marshwort_dpd (not signed off): 29 passed; failed: record; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed off (run 046)
     - 250 um strip (run 060)
   * - Setup at ss (ns)
     - +1.231
     - +1.264
   * - Hold at ff (ns)
     - +0.126
     - +0.085 (``tx_in_q[11]`` to the input register)
   * - Worst update loop path (ns)
     - +1.326 (tap 2)
     - +1.339 (tap 2, ``forward_match_1`` to shadow ``din0[27]``)
   * - Routed wire (m)
     - 5.09
     - 4.72
   * - Power (mW)
     - 119.2
     - 117.5
   * - IR drop
     - 0.38%
     - 0.39%
   * - Global route overflow (tracks)
     - 879
     - 1,322

Every other check passed as in the signed-off layout, DRC with the density
deck, LVS, antenna, IR, power, the corners and both modes among them. The
wire is 7% shorter, which the record's 2% tolerance fails, so the record
would have to be taken again. The worst hold slack fell by 41 ps at the
transmit input, which now sits nearer its pins. The path of review case G1
(the index unit's bin register to tap 0's address) is not among the ten
worst setup paths, which start at +1.264 ns.

ECO revision
------------

The ECO was made again on the new layout by the same scripts: 22 changed
endpoints, 25 new registers, 155 cells to add and 27 to remove in the
patch, and the ECO's summary counts 255 cells added, 102 of them by the
repair. Its proof answered in the first round,
at 333 s. The ECO's sign-off passed 30 checks and failed the record alone::

    FAIL  record       18 of 20 items passed, 0 s
            fail eco_instances: 267, recorded as 254 (within 5.08)
            fail wire_length_um: 4.7655e+06, recorded as 5.1246e+06 (within 1.02e+05)

Its setup at ss is +1.036 ns (+1.095 on the signed-off layout) and its hold
at ff +0.086 ns, at 117.6 mW. The ECO took 267 instances on this layout
against 254 on the signed-off one. After it, the loop proof, the ECO's RTL
bench, the four-state bench, the x-check, the scan shift and the netlist
x-check passed, and so did the final proofs of the base and ECO netlists
(all three tries of round 1 answered), the port clock report and both
floorplan checks.

What was not done
-----------------

The run ended at 05:58 with 12 of its 14 steps passed, the hand-off views
of both revisions among them. The two sign-off steps failed on the record
alone, which was not taken again, so both revisions read as failed against
the signed-off record (the wire, and the ECO's instance count), although no
other check failed. Applying the change still needs the change
committed with the plan's figures restated (G1), a new record and two clean
runs of ``make signoff`` against it, and a new release for the moved uplink
pins (G4).
