Run 029: new flops placed among their clock leaves' sinks
==========================================================

The ECO was made again on a base layout rebuilt at commit 14e0a90 (``make
finish THREADS=4``, then ``make eco THREADS=4``), so this ECO revision carries
the estimator fix. The layout and timing groups were run with::

    signoff run signoff/marshwort_dpd_eco.toml --only clocks,electrical,slack,frozen,goals,routing

Cause
-----

With the layout script of run 026 on the rebuilt base, the ten THRESHOLD
flops landed 4 to 30 um from a pin of their leaves and no longer missed. One
flag flop did::

    fail slew/func/tt_025C_1v80: 202.76 ps (at most 150),
         u_tap0.u_update.u_loop.wait_small_error$_DFF_PP0_/CLK; 9 of 9151 pins over

The legalizer put that flop 321 um from the nearest pin of
``clknet_leaf_75__000579_``, a buf_6 leaf with eight ``project_i`` flops. The
long branch slowed the whole leaf, so all nine pins read 201.6 to 202.8 ps at
tt. The script chose the leaf only after legalization, by the nearest pin, so
a flop that the legalizer pushed away took a distant leaf.

Fix
---

The leaf is now chosen before legalization. Of the 30 candidate leaves from
the netlist comparison, a new flop takes the one whose sinks are centred
nearest to it, among leaves driven by a buf_4 or stronger whose slew at ss is
at most 0.18 ns, with two new flops on a leaf at most. The flop is moved onto
the sink nearest that centre and then legalized. All 25 new flops ended 2.7 to
13.8 um from a pin of their leaf. They moved up to 414 um to get there, so
their data nets grew.

The first layout of this kind passed clocks but added 302 instances, two over
the specification's 300. The patch's timing repair had inserted 71 buffers for
its 0.3 ns margin, mostly on paths that met already (the repair's first row
read +0.322 ns). Its margin at 0.2 ns still gave 71 buffers. The repair now
skips buffering (it still removed 4 buffers and inserted 5), which leaves 247
instances.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026 script, rebuilt base
     - Run 029
   * - clock slew at tt, worst pin
     - 202.8 ps, 9 pins over 150 ps
     - 116.4 ps, none over
   * - new flops, distance to their leaf's nearest pin
     - up to 321 um
     - 2.7 to 13.8 um
   * - instances added or moved (at most 300)
     - 265
     - 247
   * - setup, func, ss_100C_1v60
     - +0.421 ns
     - +0.360 ns
   * - hold, ff_n40C_1v95
     - +0.133 ns
     - +0.134 ns
   * - setup through new cells, ss (ECO extraction)
     - +0.462 ns
     - +0.786 ns
   * - router violations
     - 0
     - 0

Frozen, electrical, slack and routing passed in both runs. Clocks passed all
22 items in run 029 and failed only on the pending row that it no longer
needed. With that row removed, ``--only clocks`` on the same layout gave PASS
(22 of 22 items). The final netlist was again proved EQUIVALENT
to the patched RTL, and the scan trace, scan shift and four-state reset
checks passed.

Not checked
-----------

* Goals failed in both runs on the bench figures (samples per kcycle and
  latency), because ``--only`` leaves out the bench group that measures them.
  The ECO's own goals (instances added or moved, cells moved) passed.
* Setup at ss fell by 61 ps on a base path
  (``u_aligner.upd_err_q[2]`` to ``u_estimator.err_square_q[22]``). The cause
  was not traced. The sizing-only repair is the likely source.
* The full sign-off (equiv, record and the rest) was not run on this layout.
