# Sign-off of the late change: the base revision with THRESHOLD, as an ECO on
# the routed base database, from the project's root, after make eco.
#
# The [frozen] exceptions are the base cells that the patch leaves without
# loads and removes, and the new registers on the clock tree. The removed
# cells carry the names that synthesis and repair gave them in the base
# layout, which no pattern can name without exempting every cell, so the
# netlist comparison writes that list before the layout runs. The layout
# script cannot add to it, sign-off fails an entry that matches no change,
# and the equivalence proof of the ECO netlist covers each removal.
include = ["signoff/marshwort_dpd.limits.toml", "build/eco/eco_frozen.toml"]
design = "eco/design.json"
patience = 3

# files.synth is the ECO netlist: the routed base netlist with the patch
# applied, written by the layout script before legalization and repair. The
# layout is made from it, and it is not a fresh synthesis: a fresh synthesis
# of the patched sources builds the update engines' and the estimator's
# multipliers differently from the base ones that the patch keeps, and the
# comparison with it left 102 registers undecided. The ECO netlist's equality
# with the patched RTL is proved by the ECO's own equivalence step and
# compared by the rtl check.
[files]
synth = "build/eco/layout/results/sky130hd/marshwort_dpd/eco/eco_patched.v"
def = "build/eco/layout/results/sky130hd/marshwort_dpd/eco/6_final.def"
gds = "build/eco/layout/results/sky130hd/marshwort_dpd/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/marshwort_dpd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marshwort_dpd.sdc"]

# The kit's density rules on the filled GDS, with the DRC deck
[decks]
density = true

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/eco/flow/runtime/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# Macros, clock tree, ports and pins stay as the base layout has them
[frozen]
start = "build/flow/results/sky130hd/marshwort_dpd/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the threshold logic and its flops on existing clock leaves and removes the gates that the rewiring leaves without loads; every other cell is locked during the patch"

# At most 300 instances added or moved, by the specification's late change
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

# The macro's view asks 0.04 ns at its address pins, which no cell gives
# across 397 um of macro edge; they are held to the SDC's transition limit.
[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*"]
reason = "the SRAM view's 0.04 ns slew limit on address pins is met by no sky130hd cell at the pin's wire length"

# Scan is stitched in the layout flow; functional sign-off holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement of the base layout, so the ECO netlist has them; the ECO's flops join the chains next to their neighbours"

# Crossings, as in the base revision
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "obs_rst_n", "reg_rst_n"]
reason = "in shift mode test_mode passes each raw reset to every flop of its domain; the resets are held released while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_aligner.u_fifo.wr_gray", "u_aligner.u_fifo.rd_gray", "u_aligner.u_fifo.overflow_toggle", "u_aligner.u_fifo.overflow_seen", "u_regs.u_front.req_level", "u_regs.state"]
reason = "FIFO pointers in Gray code, the overflow toggle and its acknowledge, the register request level and the core's alive, idle and acknowledge levels, each through two flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "obs_rst_n", "reg_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer; a core reset also enters the observation side's synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_aligner.u_fifo.write_open"]
reason = "the FIFO's open flag is one data bit of the write state's two-flop synchronizer; it falls with the observation reset, and its synchronized copy holds the read pointers at zero"

[[crossing]]
scheme = "qualified"
from = ["u_aligner.u_fifo.memory"]
to = ["u_aligner.u_fifo.rd_i", "u_aligner.u_fifo.rd_q"]
reason = "FIFO words, read only after their write pointer has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_front.held_addr", "u_regs.u_front.held_we", "u_regs.u_front.held_wdata"]
reason = "request fields held stable by the four-phase handshake, taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_regs.u_front.reg_rdata"]
reason = "read data held stable by the handshake, taken when the synchronized acknowledge rises"
