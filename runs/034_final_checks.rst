Run 034: final-netlist equivalence, metal density and the THRESHOLD model cases
===============================================================================

Three checks were added after run 033 and run on its build (the clean
checkout of commit 19725c7); the layout was not rebuilt for them.

Equivalence of the final netlist
--------------------------------

The sign-off command's rtl check leaves 1,218 compare points to random
simulation in both revisions (``rtl/points.txt`` of its report, for
example ``undecided macros u_tap1.u_shadow.u_macro/din0[0]``). The
equivalence checker was run on the base revision's final routed netlist
(``6_final.odb``) against the RTL, as ``make placed-equiv`` does for the
placed netlist, and is now the ``final-equiv`` step of ``make signoff``. It
took 85 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode settled,
    with registers free (not paired one to one), assuming inputs held at constants:
    scan_en=0, test_mode=0; ... boxes, compared at their pins alone: 9

The ECO revision's final netlist already had this proof in ``make eco``.

Metal density
-------------

``flow/check_density.py`` runs the kit's KLayout density deck on a GDS.
On run 033's GDS (about 2 minutes each) it passed with no item:

.. list-table::
   :header-rows: 1

   * - Layer
     - Clear area, base
     - Clear area, ECO
     - Deck's minimum
   * - li1
     - 0.842
     - 0.842
     - 0.4
   * - met1
     - 0.771
     - 0.770
     - 0.4
   * - met2
     - 0.785
     - 0.784
     - 0.4
   * - met3
     - 0.807
     - 0.806
     - 0.4
   * - met4
     - 0.759
     - 0.759
     - 0.4
   * - met5
     - 0.601
     - 0.601
     - 0.24

A test layout with li1 to met4 covered whole and met5 half failed with five
items (li1.pd.1d and m1.pd.1d to m4.pd.1d), and met5 passed. The deck
measures the whole layout, not windows, and has no minimum metal density.

THRESHOLD in the reference model
--------------------------------

The model gained the late change's rule, and ``tests/cases/threshold_rule.hex``
(400 updates) is written from it. The ECO bench's threshold runs check the
bench's rule against these cases first. ``make -f tools/eco.mk eco-rtl`` in
a scratch ECO folder passed all 24 bench runs (Verilator and the four-state
simulator) and the loop proof; both threshold runs printed::

    threshold cases from the reference model: 400 updates, 52 dropped, 0 differ

With the bench's compare changed to below THRESHOLD in a scratch copy, both
threshold runs failed before any traffic::

    ERROR at 0.0 ns (core cycle 0): bench THRESHOLD rule differs from the generated threshold cases in 31 of 400 cases

The ECO sign-off's lock, design, bench, coverage and mutants groups then
passed (5 of 5), with the ECO design description naming the model and the
same three surviving mutants as before.

Hand-off timing views
---------------------

The view script writes one corner per session. The ff view was written once
more from a copy of the SDC without its set_driving_cell, and the Liberty
file was identical to the one from the full SDC, so the driving cell on the
clock ports enters no arc of the views.
