# Swap every DFFHQN register for the SDFH scan register of the same drive

set block_file $::env(RESULTS_DIR)/2_1_floorplan.odb
read_db $block_file
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "no scan_en net"
}

# scan_replace fails on ASAP7, and swapMaster refuses a master with more pins,
# so each register is rebuilt under its own name with its nets.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue

  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no SDFH$drive for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left > 0} {
  utl::error FLW 922 "$left registers have no scan twin"
}
if {$swapped == 0} {
  utl::error FLW 923 "no register was swapped"
}

puts "scan swap: $swapped registers"
write_db $block_file
