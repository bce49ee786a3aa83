# Read-back of the hand-off views in VIEWS_DIR, all but the physical netlist and the GDS

set views $::env(VIEWS_DIR)
set failed {}

proc verdict {name ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
  if {!$ok} { lappend ::failed $name }
}

proc um {value} { format %.3f [expr {$value / 1000.0}] }

proc text {path} {
  set file [open $path]
  set content [read $file]
  close $file
  return $content
}

# Files
set corners $::env(VIEW_CORNERS)
set names {hummock_atg.gds hummock_atg.lef hummock_atg.v hummock_atg_physical.v hummock_atg.spef
  hummock_atg_func.sdc hummock_atg_shift.sdc}
foreach corner $corners { lappend names hummock_atg_$corner.lib }
foreach name $names {
  set path $views/$name
  verdict $name [expr {[file isfile $path] && [file size $path] > 0}] \
    [expr {[file isfile $path] ? "[file size $path] bytes" : "missing"}]
}

# Mode SDCs are the committed constraints, unchanged
foreach mode {func shift} {
  set committed $::env(PROJECT_ROOT)/constraints/hummock_atg_$mode.sdc
  set same [expr {[file isfile $views/hummock_atg_$mode.sdc]
    && [text $views/hummock_atg_$mode.sdc] eq [text $committed]}]
  verdict hummock_atg_$mode.sdc $same "copy of constraints/hummock_atg_$mode.sdc"
}

# Abstract LEF, alone on the technology in a database of its own
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $::env(TECH_LEF)
set master NULL
if {[catch {set lef_lib [odb::read_lef $lef_db $views/hummock_atg.lef]} message] || $lef_lib eq "NULL"} {
  verdict LEF 0 "not read: $message"
} else {
  set master [$lef_lib findMaster hummock_atg]
  verdict LEF [expr {$master ne "NULL"}] "macro hummock_atg"
}

set lef_pins {}
if {$master ne "NULL"} {
  set width [$master getWidth]
  set height [$master getHeight]
  verdict LEF [expr {[$master getType] eq "BLOCK"}] "class [$master getType], [um $width] x [um $height] um"

  # Signal pins: one shape each, on an edge
  set by_place {}
  set off_edge {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    lappend lef_pins [$mterm getName]
    if {$type in {POWER GROUND}} continue
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    set box [lindex $boxes 0]
    set edge [expr {[$box xMin] == 0 ? "W" : [$box xMax] == $width ? "E" :
                    [$box yMin] == 0 ? "S" : [$box yMax] == $height ? "N" : "inside"}]
    if {[llength $boxes] != 1 || $edge eq "inside"} { lappend off_edge [$mterm getName] }
    dict incr by_place "[[$box getTechLayer] getName] $edge"
  }
  puts "LEF signal pins by layer and edge: $by_place"
  verdict LEF [expr {![llength $off_edge]}] [expr {[llength $off_edge]
    ? "[llength $off_edge] signal pins not a single shape on an edge ([lrange $off_edge 0 4])"
    : "every signal pin a single shape on an edge"}]

  # Supply ports against the database's M7 straps
  set final_db [odb::dbDatabase_create]
  odb::read_db $final_db $::env(RESULTS_DIR)/6_final.odb
  set block [[$final_db getChip] getBlock]
  foreach supply {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set ports {}
    set mterm [$master findMTerm $supply]
    if {$mterm ne "NULL"} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "M7"} {
            lappend ports [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set unported [lmap strap $straps {if {$strap in $ports} continue; set strap}]
    verdict LEF [expr {[llength $straps] > 0 && ![llength $unported]}] \
      "$supply has [llength $ports] M7 ports for [llength $straps] M7 straps in 6_final.odb, [llength $unported] straps without a port"
  }
  odb::dbDatabase_destroy $final_db

  # Obstructions over the whole outline on M1 to M7
  set covered {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set open [lmap layer {M1 M2 M3 M4 M5 M6 M7} {if {$layer in $covered} continue; set layer}]
  verdict LEF [expr {![llength $open]}] [expr {[llength $open]
    ? "no obstruction over the whole outline on [join $open {, }]" : "obstruction over the outline on M1 to M7"}]
}

# Logical netlist against the cell LEF and Liberty
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
set ports {}
if {[catch {
  read_verilog $views/hummock_atg.v
  link_design hummock_atg
} message]} {
  verdict hummock_atg.v 0 "not linked: $message"
} else {
  set block [ord::get_db_block]
  set count [llength [$block getInsts]]
  set ports [lmap bterm [$block getBTerms] {$bterm getName}]
  set signal_pins [lsearch -all -inline -not -regexp $lef_pins {^(VDD|VSS)$}]
  verdict hummock_atg.v [expr {$count > 0 && [lsort $ports] eq [lsort $signal_pins]}] \
    "$count instances, [llength $ports] ports [expr {[lsort $ports] eq [lsort $signal_pins] ? "match" : "differ from"}] the LEF signal pins"

  # Parasitics on the logical netlist. A driver may go without them only if
  # nothing loads it (tree dummy loads, unused macro outputs).
  if {[catch {read_spef $views/hummock_atg.spef} message]} {
    verdict hummock_atg.spef 0 "not read: $message"
  } else {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      verdict hummock_atg.spef 0 "annotation report not understood"
    } else {
      set loaded {}
      foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
          lappend loaded $name
        }
      }
      verdict hummock_atg.spef [expr {!$partial && ![llength $loaded]}] \
        "$unannotated drivers without parasitics, [llength $loaded] of them with loads[expr {[llength $loaded] ? " ([lrange $loaded 0 4])" : ""}],\
        $partial partly annotated"
    }
  }

  # Functional SDC on the netlist
  set ::clock_tree_built 1
  if {[catch {read_sdc $views/hummock_atg_func.sdc} message]} {
    verdict hummock_atg_func.sdc 0 "not read: $message"
  } else {
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    verdict hummock_atg_func.sdc [expr {$clocks eq {aclk rclk}}] "read on the netlist, clocks $clocks"
  }
}

# Timing views: ports as in the netlist, each kind of arc present, and each
# at its own operating point
set operating_points {}
foreach corner $corners {
  set name hummock_atg_$corner.lib
  if {[catch {read_liberty $views/$name} message]} {
    verdict $name 0 "not read: $message"
    continue
  }
  set library [sta::find_liberty hummock_atg_$corner]
  set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell hummock_atg]}]
  if {$cell eq "NULL"} {
    verdict $name 0 "no library hummock_atg_$corner with a cell hummock_atg"
    continue
  }
  set bits {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} { lappend bits [[$members next] name] }
      $members finish
    } elseif {[$port name] ni {VDD VSS}} {
      lappend bits [$port name]
    }
  }
  $iterator finish
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    if {[string match "*clock tree path" $role]} { set role "$role [[$arc_set to] name]" }
    dict incr roles $role
  }
  set kinds {setup hold {Reg Clk to Q} {min clock tree path aclk} {max clock tree path aclk}
    {min clock tree path rclk} {max clock tree path rclk}}
  set absent [lmap kind $kinds {if {[dict exists $roles $kind]} continue; set kind}]
  set voltage ?
  set temperature ?
  regexp {nom_voltage\s*:\s*([0-9.]+)} [text $views/$name] -> voltage
  regexp {nom_temperature\s*:\s*([0-9.-]+)} [text $views/$name] -> temperature
  lappend operating_points "$voltage V $temperature C"
  verdict $name [expr {[lsort $bits] eq [lsort $ports] && ![llength $absent]}] \
    "[llength $bits] ports [expr {[lsort $bits] eq [lsort $ports] ? "match" : "differ from"}] the netlist, arcs $roles,\
    [expr {[llength $absent] ? "no [join $absent {, }]" : "none missing"}], $voltage V $temperature C"
}
verdict Liberty [expr {[llength [lsort -unique $operating_points]] == [llength $corners]}] \
  "one operating point a corner: [join $operating_points {, }]"

if {[llength $failed]} {
  utl::error FLW 981 "views check: [llength $failed] failed ([join [lsort -unique $failed] {, }])"
}
puts "views check: PASS"
