# Sign-off of the base revision, from the project's root
include = "signoff/marshwort_dpd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/marshwort_dpd.v"
def = "build/flow/results/sky130hd/marshwort_dpd/base/6_final.def"
gds = "build/flow/results/sky130hd/marshwort_dpd/base/6_final.gds"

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
lef = "build/flow/runtime/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# The macro's view asks 0.04 ns at its address pins, which no cell gives
# across 397 um of macro edge; they are held to the SDC's transition limit.
[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*"]
reason = "the SRAM view's 0.04 ns slew limit on address pins is met by no sky130hd cell at the pin's wire length"

# Scan is stitched in the layout flow; functional sign-off holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# Crossings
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
