# Read-back of the physical netlist in VIEWS_DIR

set views $::env(VIEWS_DIR)
set name hummock_atg_physical.v

# Pins of the abstract
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $::env(TECH_LEF)
set lef_pins {}
if {![catch {set lef_lib [odb::read_lef $lef_db $views/hummock_atg.lef]}] && $lef_lib ne "NULL"
    && [set master [$lef_lib findMaster hummock_atg]] ne "NULL"} {
  set lef_pins [lmap mterm [$master getMTerms] {$mterm getName}]
}

# Linked on LEF alone, in a session of its own. With the macros' Liberty
# loaded, the reader drops their supply connections, and linking the logical
# netlist over this one took ten minutes.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
if {[catch {
  read_verilog $views/$name
  link_design hummock_atg
} message]} {
  puts "FAIL $name: not linked: $message"
  utl::error FLW 982 "views check: $name failed"
}

set block [ord::get_db_block]
set kinds {}
set floating 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach kind {TAPCELL DECAP FILLER} {
    if {[string match $kind* $master_name]} { dict incr kinds $kind }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set match [expr {[llength $lef_pins] && [lsort $ports] eq [lsort $lef_pins]}]
set text "[llength [$block getInsts]] instances ($kinds), $floating supply pins unconnected,\
  [llength $ports] ports [expr {$match ? "match" : "differ from"}] the LEF pins"
if {[dict size $kinds] != 3 || $floating || !$match} {
  puts "FAIL $name: $text"
  utl::error FLW 982 "views check: $name failed"
}
puts "PASS $name: $text"
