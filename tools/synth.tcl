# Synthesis of marshwort_dpd with gatesyn: gatesyn tools/synth.tcl OUT_DIR
# The design's files come from SYNTH_FILES, the Liberty views from SYNTH_LIBS (standard cells first,
# the SRAM's run-time copy last) and the layout view from SYNTH_LEF.

set out_dir [lindex $argv 0]
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)
set_flatten_separator .

# Registers keep their names and polarity, so that the sign-off checks and the
# equivalence checker pair every flop of the netlist with one of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach lib $::env(SYNTH_LIBS) {
  read_liberty -dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*} $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library $::env(SYNTH_LEF)

read_rtl -top $::env(DESIGN_NAME) {*}$::env(SYNTH_FILES)
link_design $::env(DESIGN_NAME)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The inner stages guide the equivalence checker and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages

report_results
write_netlist $out_dir/$::env(DESIGN_NAME).v
report_design_area
report_cell_usage
report_wns
report_tns
report_checks -path_count 10 -format end
report_checks -path_count 1
