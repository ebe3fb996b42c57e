Late change: threshold on saturated bins
=========================================

This folder holds the late functional change as an ECO. The base revision's
RTL, bench and scripts stay as they are, so the base layout can always be
rebuilt. The change is described in ``doc/eco.rst``, and the tool commands that
run it are in ``tools/eco.mk``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``threshold_rtl.patch``
     - THRESHOLD in UPDATE_CONTROL, the error check in the top level, the
       flag's pipeline in the update engine, and the suppressed write enable
       in the restructured loop
   * - ``threshold_reference_loop.patch``
     - the same rule in the frozen reference loop, so the loop proof can be
       rerun on the patched pair
   * - ``threshold_bench.patch``
     - the bench's model of the rule and the ``threshold`` run, with
       THRESHOLD written under adaptation and a bin with biased errors, and
       ``tb/threshold_edge_check.sv``, bound into the top level, which checks
       the small-error flag against THRESHOLD at every accept edge
   * - ``threshold_docs.patch``
     - the interface and specification text of the field and the rule
   * - ``design.json``
     - the patched design for the sign-off command, pointing at the patched
       copy under ``build/eco/src``
   * - ``eco_patch.py``
     - compares the base database's netlist with the patched synthesis and
       writes the patch commands and the sign-off's frozen exceptions (the
       removed cells and the new registers)
   * - ``eco_equiv.py``
     - proves the ECO's final netlist split at the patch: against the base
       final netlist, the patched RTL against the base RTL, and the changed
       points against the patched RTL (``doc/eco.rst``, Equivalence proof)
   * - ``eco_place_route.tcl``
     - applies the patch to a copy of the base database, legalizes the new
       cells, puts the new flops on clock leaves, repairs the patch's own
       nets, routes the touched nets and fills

The patches apply with ``patch -p1`` in the order of their names. Every make
target of the ECO works on copies under ``build/eco``. After the layout, the
base flow's repair of the routed database and its finishing steps run on the
ECO's copy, and the final netlist is proved equal to the patched RTL, split
at the patch, and checked by the scan shift and four-state reset
simulations.
