Runs 026 and 027: the late change as a routed ECO
=================================================

The ECO starts from the base layout of run 024 (commit b63d2b5, rebuilt
with ``make finish THREADS=8``). The patched sources passed ``make eco-rtl``:
all twelve bench runs in Verilator and in the four-state simulator, and the
loop proof of the patched pair (EQUIVALENT). The netlist of the start
database matched a fresh synthesis of the unpatched sources at all 15,685
endpoints, by simulation and by the exact check.

First pass
----------

The earlier attempt had stopped in legalization with the detailed placer's
padding check::

    [WARNING DPL-0011] Padding check failed (61).
    [ERROR DPL-0033] detailed placement checks failed during check placement.

Its log was not kept, so the lines above come from a copy of the rebuilt
start database in which the tie cells' padding was widened from one site to
three. The check reads the padding for every cell, locked ones too, and the
padding is not stored in the database (a padding set before write_db is gone
after read_db), so each session checks against whatever padding it has set.
The base repair stage legalizes its repeaters with no padding, so a base
database can hold a cell within one site of a tie cell. The earlier script
then checked with the padding removed, which also hid any new cell placed
beside a tie cell. The rebuilt start passes the check with the flow's
padding, and the ECO now keeps that padding for the legalization and for
both checks, of locked and new cells alike. No padding failure came back.

That pass then ran to the end, but three things were wrong with it:

* its timing summary showed the same slack before and after, because the
  router's session extracted parasitics that the timer never read, as the
  router's own log noted,
* the patch added 260 cells and removed 220, because synthesis had regrouped
  the register read mux, and the copy of bits 25:16 alone took 125 gates,
  fed from table words in all three columns (nets up to 1,195 um),
* the generated frozen list named every refilled fill cell and diode, which
  sign-off does not count as changes::

      fail listed: 2624 frozen.except names that match no change

With the start's own parasitics before the patch, and the kit's extraction
after it, the same layout read -0.365 ns of setup at ss through the new
cells, with 450 pins over their slew or load limit.

Fixes
-----

``eco/eco_patch.py`` first tries each changed endpoint in a small form: the
old net, muxed with a new register's output (or ANDed or ORed with a
constant) under an AND of up to three base nets. Each of the ten read-back
bits became a mux and a select gate. Endpoints that no pattern told apart
from their old nets are probed with the exact check first, and a form that
the check disproves five times is dropped for the copied cone. The frozen
list now holds the removed cells and the new registers only, from the patch.

``eco/eco_place_route.tcl`` sizes the new cells and buffers the touched nets
with every base cell and every other net dont_touch, and the base flow's
repair on the routed database then runs once more on the ECO's extraction.
New cell names are escaped as the database holds the base's. Without that,
sign-off found 42 nets with partial parasitics and its power check stopped::

    error run: the parasitics do not fit the layout (net
    u_regs.update_threshold\[1\]$_DFFE_PP0P_ not found)

Clock leaves were the last item. With the nearest leaf, all ten THRESHOLD
flops went to one leaf (209.75 ps of clock slew at tt, 23 pins over 150 ps).
Spread at two flops a leaf, a buf_1 leaf with two more flops reached 0.81 ns
at ss and 478 ps at tt. The layout now chooses the leaf again once the flop is
legal and avoids leaves driven by a buf_1 or buf_2, which leaves 302 ps at tt
on 27 pins. The layout sign-off groups of that layout are run 026.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Run 026
   * - cells added by the patch, removed
     - 260, 220
     - 156, 24
   * - cells added by the layout repairs
     - none
     - 67 (patch nets) and 14 (routed repair, 12 of them hold buffers)
   * - cells added and moved, by sign-off
     - 260 and 0 (frozen check only)
     - 236 and 0 (1 base cell resized)
   * - setup at ss, through new cells (ECO extraction)
     - -0.365 ns
     - +1.686 ns
   * - setup and hold, sign-off
     - not run
     - +0.410 ns, +0.071 ns (ff)
   * - slew and load misses, sign-off
     - 450 pins (ECO extraction)
     - none
   * - clock slew at tt, sign-off
     - not run
     - 302 ps on 27 pins (at most 150)
   * - router violations, antennas
     - 0, 0
     - 0, 0
   * - equivalence of the final netlist to the patched RTL
     - EQUIVALENT
     - EQUIVALENT
   * - scan shift, eight chains
     - pass
     - pass (chains 3 to 5 grew to 1,454, 1,441 and 1,431 flops)

Run 026 passed 15 of the 16 groups it ran (placement, antenna, grid,
macros, frozen, parasitics, electrical, corners, slack, power, ir,
constrained, exceptions, sdc, routing) and failed clocks::

    FAIL  clocks       20 of 22 items passed, 378 s
            fail slew/func/tt_025C_1v80: 302.14 ps (at most 150),
            u_regs.update_threshold[2]$_DFFE_PP0P_/CLK; 27 of 9151 pins over

The THRESHOLD flops now sit on buf_4 leaves up to 506 um from the leaf's
nearest pin, because the legalizer put them far from the register file's
crowded rows (up to 227 um, by the legalizer's warning) and the leaves nearby are driven by
buf_1 and buf_2 cells. Hold at ff fell from +0.113 ns (run 024) to +0.071 ns,
and the routed repair added 12 hold buffers, most likely because those long
branches delay the new flops' clocks. That was not traced further. The next step is to choose each flop's leaf first and place the flop
among that leaf's sinks before legalization.

Run 027
-------

Run 027 is the full sign-off of the same layout::

    signoff run signoff/marshwort_dpd_eco.toml -j 8 --out build/signoff/eco

It took 35 minutes and passed 28 groups, among them bench (17 items, the
threshold runs included), gatesim, coverage, mutants, rtl, frozen, slack,
electrical, routing, DRC, LVS and goals (236 instances added or moved, at most
300). Three failed::

    ERROR equiv        5 of 6 items passed, 2066 s
            error registers: 88 of 9151 registers' next states are undecided:
            g_tap2.u_tap2.u_update.project_i[0], ... and 83 more
    FAIL  clocks       20 of 22 items passed, 451 s
            fail slew/func/tt_025C_1v80: 302.14 ps (at most 150), 27 of 9151 pins over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for marshwort_dpd_eco
    SIGNOFF FAIL marshwort_dpd_eco (not signed off): 28 passed; failed: equiv, clocks, record

The 88 undecided registers are the projection products of the three update
engines (72), the estimator's side term (15) and one bit of a secant term. These are products that
the patch left as the base layout has them, while the resynthesis of the
patched RTL, which equiv compares against, built them afresh. The rtl check,
which compares the same final netlist with the patched RTL, passed, and so
did the equivalence checker's own proof in ``make eco``. The undecided points
still fail, as an undecided proof is never a pass. The record item wants a
run with ``--record``, which was not made, because the run did not pass.

Bad inputs
----------

The threshold bench run was seen to fail on three faulty copies of the
patched RTL, and the scan shift check on two faulty copies of the ECO
netlist:

.. list-table::
   :header-rows: 1

   * - Faulty copy
     - What the check printed
   * - THRESHOLD compare inverted in the top level
     - both threshold runs fail, 20 errors each, first "shadow word of tap 0
       bin 11 is fd821191, model fcda1192"
   * - saturation decoded from the SRAM's count only, forwarded counts ignored
     - both threshold runs fail, 20 errors each, first "shadow word of tap 0
       bin 11 is fcee1193, model fcda1192"
   * - ``<=`` made ``<`` for a positive component (an error at THRESHOLD applied)
     - both threshold runs fail, 10 and 14 errors
   * - SCD of ``u_regs.update_threshold[4]`` tied low (chain 4, flop 116)
     - trace fails, 117 flops on no chain; the shift simulation with the good
       chain lengths fails with 789 mismatches on chain 4
   * - SCD nets of ``read_small_error`` of tap 2 and the next flop swapped
     - trace fails, that flop is on no chain

Not checked
-----------

The base layout under ``build/flow`` is that of commit b63d2b5. The
estimator fix of commit eda11fc, signed off in run 025 on a layout of its
own, is not in it, so this ECO revision does not carry that fix. It has to
be made again once ``build/flow`` is rebuilt at the current commit.
