Run 045: make signoff after the closure changes, with --record
==============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of
commit 245ff6c with an empty build folder, 06:11 to 07:46. Against run 040
the commit holds the wider uplink channel and the repair's setup margin
(run 043), the ECO proof guided by the base synthesis's stages (run 044),
metal density judged by the sign-off command (``[decks] density = true``),
the outline goal of the locked limits, the routed loop timing step and the
new views step. Twelve of its 13 steps passed::

    SIGNOFF PASS marshwort_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS marshwort_dpd_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    try 1 of 4, exit 0: ... Verdict: EQUIVALENT (exit 0) ...   (ECO netlist, 189 s)
    try 1 of 4, exit 0: ... Verdict: EQUIVALENT (exit 0) ...   (base final netlist, 22 s)
    FAIL marshwort_dpd: pin ul_out_i1[0] attributes differ
    LEF COMPARISON FAIL: 1 item(s)
    step views FAILED
    12 passed, 1 failed

The base layout is the one of run 043g, byte for byte (final DEF MD5
819f329e76ba44ce8703f7567b63aca7), with 879 tracks of global-route
overflow. Both sign-off runs checked metal density with the kit's deck,
with no item. The ECO proof answered at its first try, as did the proof of
the base final netlist.

The views step failed. The two revisions' LEFs differ in one attribute of
one uplink output. The ECO's repair after routing had padded hold on three
uplink outputs that already met it (``hold40381`` to ``hold40383``, none of
them in the base layout), and on ul_out_i1[0] the new buffer sat between the
port's own buffer and the pin. That pin's antenna diffusion area then reads
0.3406 in place of 0.4455 um2, so a chip built with the base
LEF would have seen more protection on that pin than the ECO gives it. The
ECO's repair now holds every port net and the cells on it
(``HOLD_PORT_NETS`` in ``flow/eco_repair.tcl``, set by the ECO alone), so
both revisions keep the base layout's port drivers.

With ``--record`` the sign-off wrote its figures to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 040
     - Run 045
   * - setup slack at ss (base / ECO)
     - +0.851 / +0.710 ns
     - +1.231 / +1.095 ns
   * - hold slack at ff (base / ECO)
     - +0.128 / +0.128 ns
     - +0.126 / +0.126 ns
   * - power at tt (base / ECO)
     - 119.6 / 119.7 mW
     - 119.2 / 119.3 mW
   * - cell area (base / ECO)
     - 823,910 / 825,867 um2
     - 809,155 / 811,233 um2
   * - wire length (base / ECO)
     - 5.28 / 5.31 m
     - 5.09 / 5.12 m
   * - ECO instances added and moved
     - 238
     - 254 (0 moved, 20 removed)
   * - global-route overflow
     - 2,803
     - 879
   * - IR drop, VDD
     - 0.43%
     - 0.38%
   * - port register skew (sign-off)
     - 0.229 ns
     - 0.181 ns
   * - clock slew
     - 106.1 ps
     - 101.1 ps

Coverage (99.6% of lines, 98.3% of branches), mutants (29 of 30 and 19 of
20 in the base, 29 of 30 and 18 of 20 in the ECO revision, as in run 040), the bench
figures and the synthesized cell count (58,348) are unchanged from run 040.
The routed loop timing step agreed with sign-off to 0.1 ps, and its tables
are in ``doc/update_loop.rst``. The port register report gave core_clk
3.59 to 3.98 ns at ss over all its registers (3.10 to 3.53 ns in run 040),
3.62 to 3.86 ns at its port registers, and 1.34 to 1.43 ns at the port
registers at ff, with the largest spread in a port group 0.167 ns (tx_in,
ss). Why the tree got about 0.5 ns longer was not examined.

Not checked in this run: the record check (run 046 runs against this
record), the views of a passing LEF comparison, and the floorplan check of
the final layouts, which was added after this commit (``make
check-final-floorplan``; run by hand on this build's base final DEF it
passed).
