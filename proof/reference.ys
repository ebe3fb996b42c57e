# Frozen reference loop as word-level cells
plugin -i slang
read_slang src/dpd_update_loop_ref.sv
hierarchy -top dpd_update_loop_ref
proc
opt_dff -nodffe -nosdff
opt_clean
write_verilog -noattr -noexpr in/reference.v
