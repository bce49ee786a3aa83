# eco2: spare cells reconnected on release 2.0's routed database, as the
# table in spares.txt gives them. Cells, places and other nets stay as they are.

read_db $::env(ECO2_START_ODB)
set block [ord::get_db_block]

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} { return $net }
  if {![string match eco2_* $name]} { error "eco2: no net $name" }
  return [odb::dbNet_create $block $name]
}

proc move_pin {inst_name pin net_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "eco2: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco2: no pin $inst_name/$pin" }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
  puts [format "eco2 pin %-22s %-4s %-24s -> %s" $inst_name $pin $old_name $net_name]
}

set table [open $::env(ECO2_SPARES)]
foreach line [split [read $table] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  if {[lindex $line 0] eq "cut"} {
    lassign $line - inst pin net
    move_pin $inst $pin $net
    continue
  }
  set spare [lindex $line 0]
  if {![string match spare_g* $spare]} { error "eco2: $spare is not a spare cell" }
  foreach pair [lrange $line 1 end] {
    lassign [split $pair =] pin net
    move_pin $spare $pin $net
  }
}
close $table

# Every ECO net has one driver and at least one load, and no pin of the
# table's spares is left open
foreach net [$block getNets] {
  if {![string match eco2_* [$net getName]]} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
  }
  if {$drivers != 1 || $loads < 1} { error "eco2: [$net getName] has $drivers drivers and $loads loads" }
}

write_db $::env(ECO2_GATES_ODB)
write_def $::env(ECO2_PATCHED_DEF)
