# Pins by edge. The uplink enters on the south and leaves on the north, in
# line with the channel between the tap 1 and tap 0 columns.

source $::env(PROJECT_ROOT)/flow/floorplan_util.tcl

set west_pins [get_ports {core_clk core_rst_n tx_in_* obs_* reg_* test_mode scan_en scan_in[*] scan_out[*]}]
set east_pins [get_ports {tx_out_*}]
set south_pins [get_ports {ul_in_*}]
set north_pins [get_ports {ul_out_*}]

lassign [column_gap 1 0] channel_west channel_east
# A register legalized beside an end pin can sit a cell width further out, and
# must stay inside the channel, so the pins keep 20 um from its edges.
set margin 20.0
set channel [format "%.2f-%.2f" [expr {$channel_west + $margin}] [expr {$channel_east - $margin}]]

set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:$channel
set_io_pin_constraint -pin_names $north_pins -region top:$channel
