Run 025: sign-off after the estimator's side-term fix
=====================================================

A new check of the tables run, the direction of ALIGN_EN's FRACTION step
against a model of the estimator's sums, failed on the RTL of run 024 (both
tables runs, for example seed 3)::

  ERROR at 625740.0 ns (core cycle 46928): DELAY 00006800 after a block with ALIGN_EN from the host's 00005800, model 00004800 from the same pairs (S -62871)

The estimator formed its side-lag term in a conditional whose other arm was
an unsized ``'0``. That made the conditional unsigned, so the products were
formed from zero-extended operands and S came out positive nearly always.
Commit eda11fc writes the term as a signed product in an if statement. The
adapt run had required DELAY to have moved after four blocks of ALIGN_EN,
which only the faulty term gave, and now requires it to stay within four
steps of 0 (commit 6052ef1).

The layout of commit 6052ef1 was built in a clean worktree with an empty
build folder (``make finish THREADS=8``) and signed off in full with
``signoff run signoff/marshwort_dpd.toml --record -j 8``. Every group passed
in 24 minutes, and the new figures replace those of run 024 in
``runs/signoff.csv``::

    PASS  slack        48 of 48 items passed, 248 s
    PASS  mutants      2 of 2 items passed, 602 s
    PASS  drc          3 of 3 items passed, 1446 s
    SIGNOFF PASS marshwort_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024 (b63d2b5)
     - Run 025 (6052ef1)
   * - cells after synthesis
     - 58,244
     - 58,348
   * - setup slack, func, ss_100C_1v60
     - +0.410 ns
     - +0.421 ns
   * - hold slack, ff_n40C_1v95
     - +0.113 ns
     - +0.134 ns
   * - static IR drop, VDD
     - 0.42%
     - 0.43% (7.7 mV)
   * - power, workload at tt_025C_1v80
     - 119.9 mW
     - 118.6 mW
   * - clock arrival and skew, core_clk at ss
     - 3.34 ns, 0.345 ns
     - 3.25 ns, 0.253 ns
   * - port register skew, worst
     - 0.189 ns
     - 0.152 ns
   * - global-route overflow (tracks)
     - 5,080
     - 1,968
   * - coverage, lines and branches
     - 99.2%, 97.8%
     - 99.6%, 98.3%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - utilization at the floorplan
     - 45.96%
     - 45.97% (2,781.62 x 1,855.04 um core)

The two mutants left change no output at the block's ports (the divider's
sign register and tap 0's secant term flag). The reasons are given with the
testbench notes. The run's notes are those of run 024: SRAM paths, power and
IR drop are estimates, DRC did not check density, and 1,218 of 28,020
compare points of the rtl check rest on random cycles.
