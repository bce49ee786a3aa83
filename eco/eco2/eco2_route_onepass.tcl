# eco2 metal-only route of every changed net in one pass, in a scratch session

# Libraries and the patched layout. The layout is read from the DEF, because
# the sign-off's closing notes report a crash when it starts from read_db.
source [file join [file dirname [info script]] eco2_read_def.tcl]
eco2_read_def $::env(ECO2_PATCHED_DEF) [file rootname $::env(ECO2_ROUTED_DEF)]_input.def

set block [ord::get_db_block]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name in $::env(ECO2_PATCHED_DEF)"
  }
  return $net
}

# Change list
set reroute {}
set taps [dict create]
set anchors [dict create]
set stream [open $::env(ECO2_CHANGES)]
foreach line [split [read $stream] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    reroute { lappend reroute [lindex $words 1] }
    tap     { dict set taps [lindex $words 1] [lrange $words 2 end] }
    anchor  { dict set anchors [lindex $words 1] [lrange $words 2 3] }
  }
}
close $stream
puts "eco2: [llength $reroute] nets to reroute, [dict size $taps] to tap"

# Held wiring becomes special wiring of its own net. The shapes come from
# eco2_splice.py, because odb's wire iterators in Tcl skip the patches.
# global_route passes over every net with special wiring, so a tapped net
# gets its old wiring back only after global routing.
proc add_special_wiring {nets wanted} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set count 0
  set current ""
  set stream [open $::env(ECO2_HELD)]
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    lassign $words kind name object
    if {[dict exists $nets $name] != $wanted} continue
    if {$name ne $current} {
      set current $name
      set swire [odb::dbSWire_create [find_net $name] ROUTED]
    }
    if {$kind eq "w"} {
      odb::dbSBox_create $swire [$tech findLayer $object] {*}[lrange $words 3 6] NONE
    } else {
      set via [$tech findVia $object]
      if {$via eq "NULL"} {
        set via [$block findVia $object]
      }
      odb::dbSBox_create $swire $via {*}[lrange $words 3 4] NONE
    }
    incr count
  }
  close $stream
  return $count
}

set shapes [add_special_wiring $taps 0]
set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $reroute || [dict exists $taps $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![$net isSpecial]} {
    $net setSpecial
    incr held
  }
}
puts "eco2: $held nets held as special wiring, $shapes shapes"

# Rerouted nets start without wires
foreach name $reroute {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# A tapped net's old wiring is held as a special net of its own, so that
# every routed net sees it. The branch ends on a block pin drawn over one of
# the old M2 to M4 segments, the one nearest to the new pins, which the held
# copy leaves out. The splice joins the branch to the old wiring there.
proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tech [ord::get_db_tech]
set held_lines [dict create]
set stream [open $::env(ECO2_HELD)]
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[dict exists $taps [lindex $words 1]]} {
    dict lappend held_lines [lindex $words 1] $words
  }
}
close $stream

dict for {name pins} $taps {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set new {}
  set sum_x 0
  set sum_y 0
  foreach {inst pin} $pins {
    lappend new "$inst/$pin"
    lassign [center [[$block findInst $inst] findITerm $pin]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set target_x [expr {$sum_x / [llength $new]}]
  set target_y [expr {$sum_y / [llength $new]}]

  set anchor ""
  set best ""
  foreach words [dict get $held_lines $name] {
    lassign $words kind - layer x0 y0 x1 y1
    if {$kind ne "w" || $layer ni {M2 M3 M4}} continue
    set distance [expr {abs(($x0 + $x1) / 2 - $target_x) + abs(($y0 + $y1) / 2 - $target_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set anchor $words
    }
  }
  if {$anchor eq ""} {
    error "eco2: tapped net $name has no M2 to M4 segment to branch from"
  }

  set copy [odb::dbNet_create $block ${name}_eco2_held]
  $copy setSpecial
  set swire [odb::dbSWire_create $copy ROUTED]
  foreach words [dict get $held_lines $name] {
    if {$words eq $anchor} continue
    lassign $words kind - object
    if {$kind eq "w"} {
      odb::dbSBox_create $swire [$tech findLayer $object] {*}[lrange $words 3 6] NONE
    } else {
      set via [$tech findVia $object]
      if {$via eq "NULL"} {
        set via [$block findVia $object]
      }
      odb::dbSBox_create $swire $via {*}[lrange $words 3 4] NONE
    }
  }

  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $new} {
      $iterm disconnect
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
  set bterm [odb::dbBTerm_create $net ${name}_eco2_anchor]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  lassign $anchor - - layer x0 y0 x1 y1
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  puts "eco2: tap $name from its $layer segment ($x0 $y0 $x1 $y1) to [join $new { }]"
}

# Global route. The layer range holds for the detailed router too, which
# refuses its own -bottom_routing_layer and -top_routing_layer (DRT-0509).
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -verbose

# Detailed route. The thread count is pinned, because the result depends on
# it. DRT-1231 stops the step, since the flow's retry would remove wires of
# nets that the ECO did not touch. Pin access ignores the held wires, so a
# spare pin gets six access points: with the default, the only ones of a
# NAND2 output lay under held M2 wires and the router never converged.
set_thread_count $::env(ECO2_THREADS)
if {[catch {detailed_route -min_access_points 6 -output_drc $::env(ECO2_DRC_REPORT) -verbose 1} message]} {
  puts "eco2: detailed_route stopped: $message"
  exit 1
}

# A branch against its own net's held copy is one net in the final layout,
# so those markers are left to the whole-layout check after the splice
set stream [open $::env(ECO2_DRC_REPORT)]
set report [read $stream]
close $stream
set violations 0
foreach {- sources} [regexp -all -inline {srcs: ([^\n]*)} $report] {
  set names [lsort -unique [lmap source $sources {regsub {^net:} $source {}}]]
  if {[llength $names] == 2 && [lindex $names 1] eq "[lindex $names 0]_eco2_held"} continue
  incr violations
}
set unrouted {}
foreach name [concat $reroute [dict keys $taps]] {
  if {[[find_net $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts "eco2: $violations violations, [llength $unrouted] changed nets without wires"
if {$violations > 0 || [llength $unrouted]} {
  puts "eco2: route failed [join $unrouted { }]"
  exit 1
}

write_def $::env(ECO2_ROUTED_DEF)
