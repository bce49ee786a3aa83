# eco2: the routed DEF back into a database for the flow's report and GDS steps

source [file join [file dirname [info script]] eco2_read_def.tcl]
set copy [file rootname $::env(ECO2_ODB)]_input.def
set soft [eco2_read_def $::env(ECO2_FINAL_DEF) $copy]
file delete $copy

set block [ord::get_db_block]
set partial [lmap blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} continue
  set blockage
}]
if {[llength $partial] != $soft} {
  error "eco2: $soft soft blockages in the DEF, [llength $partial] partial ones read"
}
foreach blockage $partial {
  $blockage setSoft
}

write_db $::env(ECO2_ODB)
