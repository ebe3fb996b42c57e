# Faulty copy for the port register clock report: the input port named by
# BREAK_PORT loses its path to every register, because each register input
# that the port reaches is cut from its net. Reads BREAK_ODB and the Liberty
# files in BREAK_LIBS, writes BREAK_OUT.
# The report must then fail with "input port BREAK_PORT reaches no register".

read_db $::env(BREAK_ODB)
foreach lib $::env(BREAK_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set port [get_ports $::env(BREAK_PORT)]
set cut 0
foreach end [get_fanout -from $port -endpoints_only -flat] {
  if {[get_property $end is_port]} continue
  set iterm [$block findITerm [get_full_name $end]]
  if {$iterm eq "NULL"} {
    puts stderr "break_port: no terminal [get_full_name $end]"
    exit 1
  }
  $iterm disconnect
  puts "break_port: cut [get_full_name $end]"
  incr cut
}
if {$cut == 0} {
  puts stderr "break_port: $::env(BREAK_PORT) reaches no register input to cut"
  exit 1
}
write_db $::env(BREAK_OUT)
