# Power grid: met1 rails, met4 vertical and met5 horizontal straps, and the
# SRAMs' met4 supply rings joined from the met5 straps that cross them

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The met5 straps run to the die's west and east edges, where the chip feeds them.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 50.6 -offset 25.3
add_pdn_stripe -grid core_grid -layer met5 -width 3.2 -pitch 54.4 -offset 27.2 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grid
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells sky130_sram_1kbyte_1rw1r_32x256_8 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
