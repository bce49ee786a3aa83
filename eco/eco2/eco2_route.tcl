# eco2 metal-only route of the changed nets, in a scratch session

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

# A tapped net keeps only its anchor and the new pins as terminals, so that
# the router draws just the branch
proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

dict for {name pins} $taps {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set new {}
  foreach {inst pin} $pins {
    lappend new "$inst/$pin"
  }
  set anchor ""
  if {[dict exists $anchors $name]} {
    set anchor [join [dict get $anchors $name] /]
  } else {
    set best ""
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$pin in $new} continue
      lassign [center $iterm] x y
      foreach other [$net getITerms] {
        if {"[[$other getInst] getName]/[[$other getMTerm] getName]" ni $new} continue
        lassign [center $other] nx ny
        set distance [expr {abs($x - $nx) + abs($y - $ny)}]
        if {$best eq "" || $distance < $best || ($distance == $best && $pin < $anchor)} {
          set best $distance
          set anchor $pin
        }
      }
    }
    if {$anchor eq ""} {
      error "eco2: tapped net $name has no old instance pin to branch from"
    }
  }
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$pin ne $anchor && $pin ni $new} {
      $iterm disconnect
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
  puts "eco2: tap $name from $anchor to [join $new { }]"
}

# Global route. The layer range holds for the detailed router too, which
# refuses its own -bottom_routing_layer and -top_routing_layer (DRT-0509).
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -verbose
puts "eco2: [add_special_wiring $taps 1] old shapes of tapped nets held"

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

set violations [drt::detailed_route_num_drvs]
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
