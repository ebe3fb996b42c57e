Run 024: full sign-off of the base layout
=========================================

The layout of commit b63d2b5 was built from an empty build folder with
``make finish THREADS=8`` (synthesis to GDS in about five minutes) and
signed off in full with both modes at every corner::

    signoff run signoff/marshwort_dpd.toml --record -j 8 --out build/signoff/full

The run took 27 minutes, most of it in DRC (1,592 s) and LVS. Every group
passed, and the figures were written to ``runs/signoff.csv``, which later runs
are compared with::

    PASS  slack        48 of 48 items passed, 305 s
    PASS  clocks       22 of 22 items passed, 460 s
    PASS  ir           2 of 2 items passed, 616 s
    PASS  routing      6 of 6 items passed, 683 s
    PASS  mutants      2 of 2 items passed, 758 s
    PASS  rtl          7 of 7 items passed, 917 s
    PASS  lvs          10 of 10 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1592 s
    SIGNOFF PASS marshwort_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022 (layout groups only)
     - Run 024
   * - setup slack, func, ss_100C_1v60
     - +0.410 ns
     - +0.410 ns (tap 0 secant difference to term_num_i)
   * - hold slack, ff_n40C_1v95
     - +0.113 ns
     - +0.113 ns
   * - static IR drop, VDD and VSS
     - not run
     - 0.42% and 0.39% (7.6 mV and 7.0 mV)
   * - power at tt_025C_1v80, workload run
     - not run
     - 119.9 mW, 71.0 mW of it in the SRAMs
   * - clock arrival and skew, core_clk at ss
     - 3.34 ns, 0.345 ns
     - 3.34 ns, 0.345 ns
   * - port register skew, worst
     - 0.189 ns
     - 0.189 ns (shift mode, core_clk)
   * - DRC, router violations, opens
     - 0, 0, 0
     - 0, 0, 0

Notes from the run that mark what it left out or estimated:

- SRAM timing and power rest on the kit's typical-only view and the 5 mW per
  macro of the specification, so SRAM paths, power and IR drop are estimates.
- DRC did not check density, and the SRAMs are black boxes in DRC and LVS.
- The rtl check's equivalence rests on 20,000 random cycles for 1,217 of
  28,020 compare points (the SRAM data inputs of tap 1's shadow table among
  them). The placed netlist's own proof against the RTL (``make
  placed-equiv``) is complete.
- Three mutants of 30 survived in the draw over all modules (two in the
  estimator, one in the divider) and one of 20 in control logic (the reset of
  tap 0's secant term valid bit). The bars were met, but each survivor needs
  a better test, which is open.
