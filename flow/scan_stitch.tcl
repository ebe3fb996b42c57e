# Scan chains stitched by location after the first global placement: chains 0
# to 5 share the core_clk flops, chain 6 takes obs_clk and chain 7 reg_clk.
# Each chain follows a serpentine over the die, so that neighbours are joined.

source $::env(PROJECT_ROOT)/flow/floorplan_util.tcl

set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc synchronizer_first_stage {inst} {
  return [string match "*sync*stage1*" [$inst getName]]
}

# Flops by clock
set domains [dict create core_clk {} obs_clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![is_scan_master [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] has no known clock ($clock)"
  }
  dict lappend domains $clock $inst
}

# Serpentine order: bands 50 um high, alternately west to east and east to west
proc serpentine {insts} {
  set band [dbu 50.0]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set index [expr {$y / $band}]
    set along [expr {$index % 2 == 0 ? $x : -$x}]
    lappend keyed [list $index $along [$inst getName] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $item 3}]
}

# A chain may not end on a synchronizer's first stage, which would put the
# scan output straight behind a flop that can go metastable.
proc end_away_from_synchronizer {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![synchronizer_first_stage [lindex $chain $index]]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  error "scan chain holds only synchronizer first stages"
}

set chains {}
set core_flops [serpentine [dict get $domains core_clk]]
set per_chain [expr {int(ceil([llength $core_flops] / 6.0))}]
for {set chain 0} {$chain < 6} {incr chain} {
  lappend chains [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
lappend chains [serpentine [dict get $domains obs_clk]]
lappend chains [serpentine [dict get $domains reg_clk]]

# Stitching
proc port_net {block name} {
  return [[$block findBTerm $name] getNet]
}

set index 0
foreach chain $chains {
  if {[llength $chain] == 0} {
    error "scan chain $index is empty"
  }
  set chain [end_away_from_synchronizer $chain]

  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
    set previous [$q getNet]
  }

  # The RTL ties scan_out low, so the port moves from its tie to the last flop.
  set out [$block findBTerm "scan_out\[$index\]"]
  set tied [$out getNet]
  $out connect $previous
  if {[llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $tied
  }

  puts [format "scan chain %d: %d flops, from %s to %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
        set used 1
      }
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
