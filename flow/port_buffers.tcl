# Port buffers
# Timing-driven global placement repairs the netlist as it goes, and it can
# take out the buffer that buffer_ports put at a port. Repair puts back a
# buffer or an inverter at most of them, and each data port still left on a
# logic pin gets a new buffer at its pin.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_ports {core_clk obs_clk reg_clk}

# test_mode is a constant in every mode, so repair never sizes a buffer on
# it, and its port drives the reset muxes as synthesis left them.
set constant_ports {test_mode}
set buffer_pattern {__(buf|clkbuf|inv|clkinv)_[0-9]+$}
set mended 0

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in $clock_ports || $name in $constant_ports} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set cells {}
  set driver ""
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      lappend cells [[[$iterm getInst] getMaster] getName]
    }
    if {[llength $cells] == 1 && [regexp $buffer_pattern [lindex $cells 0]]} {
      continue
    }
  } else {
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[regexp $buffer_pattern $driver]} {
      continue
    }
  }

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net
  puts "port buffer added at $name, which met $cells$driver"
  incr mended
}
puts "port buffers added: $mended"
