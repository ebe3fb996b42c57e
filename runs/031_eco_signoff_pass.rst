Run 031: the ECO revision signed off against its own netlist
============================================================

Run 030 left the ECO revision open on two items. The equivalence group
compared the final layout with a fresh synthesis of the patched sources and
left 102 registers undecided, all of them outputs of the update engines'
projection multipliers and the estimator's side term. The patch keeps the
base layout's multipliers, and the fresh synthesis builds them differently,
so the proof engine was asked to match two multiplier structures. The
layout is not made from that netlist, though. It is made from the routed
base netlist with the patch applied, so the layout script now writes that
netlist (``eco_patched.v``) once the new flops have their clock leaves, and
the ECO configuration takes it as its synthesized netlist. Scan is already
in it, so its [[inserted]] table says ``stage = "synthesis"``.

On the ECO layout then in the build folder, ``--only equiv`` passed in 33 s
(``6 of 7 items passed``, the seventh being the pending row that no longer
failed). The same session also fixed the ECO's hand-off views, which run
028 could not write because the ECO's repair stage left no extracted
parasitics of its own. The repair stage now extracts its database again, as
the base flow does, and the views of the ECO revision were written.

A first full run with ``--record`` on that build passed every group but
record, whose pending row no longer failed. Its figures were not kept. The
ECO in the build folder had been made from a patch written before the
clock-leaf change of the patch script (258 instances against 247), and its
copy of the bench predated the tables run's alignment checks, so three
mutants survived there that the current bench catches.

``make eco THREADS=8`` was then run at commit a91ccd6, which rebuilt the
base layout, made the patch, the ECO layout, its repair and finish, and ran
the ECO's own equivalence step (EQUIVALENT), scan shift and four-state reset
check (``NETLIST XCHECK PASS: 4860 samples of 5 control outputs``). The
full sign-off with ``-j 6 --record`` followed in the main checkout, with the
locked limits beside it::

    PASS  equiv        6 of 6 items passed, 136 s
    PASS  mutants      2 of 2 items passed, 887 s
    PASS  frozen       7 of 7 items passed, 302 s
    PASS  clocks       22 of 22 items passed, 439 s
    PASS  lvs          10 of 10 items passed, 936 s
    PASS  drc          3 of 3 items passed, 1450 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row marshwort_dpd_eco:record: remove the row
            note: 18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL marshwort_dpd_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The only failure is the pending row itself, so the row was removed and the
figures committed (commit 10fbe74). The next run of this configuration
compares with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Run 031
   * - equivalence, undecided registers
     - 102
     - 0
   * - instances added or moved (at most 300)
     - 247
     - 247 (22 removed, 2 resized)
   * - setup at ss, hold at ff
     - +0.360 ns, +0.134 ns
     - +0.360 ns, +0.134 ns
   * - clock slew at tt, skew, latency at ss
     - 116.4 ps
     - 116.4 ps, 0.253 ns, 3.26 ns
   * - power at tt, static IR drop
     - 118.7 mW
     - 118.7 mW, 0.43%
   * - coverage, lines and branches
     - 
     - 99.6%, 98.3%
   * - mutants, all and control
     - 
     - 29 of 30, 18 of 20

Three mutants survived. Two are the base revision's known survivors (the
divider's sign register and the reset of tap 0's secant term flag). The
third, ``forward_match_1`` of tap 1's update loop without its reset, is new
in this draw and changes no port of the block, as the ECO notes explain. A
scratch bench that ran the original and the mutated top side by side
(outside the repository) found no difference at any output port in 36 runs.

Not checked: the rtl group again proves only part of the netlist (the note
says 1,218 of 28,095 compare points rest on 20,000 random cycles), and DRC
does not check metal density.
