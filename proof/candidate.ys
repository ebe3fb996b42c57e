# Restructured loop lowered to Yosys's gate cells, the form the equivalence checker takes as candidate
plugin -i slang
read_slang src/dpd_update_loop.sv
hierarchy -top dpd_update_loop
proc
opt
techmap
opt_clean
write_verilog -noattr -noexpr in/candidate.v
