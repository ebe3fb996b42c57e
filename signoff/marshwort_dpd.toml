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
