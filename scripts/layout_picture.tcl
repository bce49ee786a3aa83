# Layout picture of a database for the run records
# usage: openroad -no_init -exit scripts/layout_picture.tcl with env ODB and PNG set,
# LINK=1 to highlight the link registers and their nets, and HIGHLIGHT=patterns
# to highlight the cells and nets whose names match any of them

read_db $::env(ODB)
set block [ord::get_db_block]

set view {gui::fit; gui::set_display_controls {Nets/*} visible false; gui::set_display_controls {Misc/Detailed view} visible true}

# Link registers, and the nets from each link port through its buffers to them
set link_registers {}
set link_nets {}
if {[info exists ::env(LINK)] && $::env(LINK)} {
  foreach inst [$block getInsts] {
    if {[string match u_link.* [$inst getName]]} { lappend link_registers [$inst getName] }
  }
  foreach bterm [$block getBTerms] {
    if {![regexp {^link_(in|out)\[\d+\]$} [$bterm getName]]} continue
    set net [$bterm getNet]
    while {$net ne "NULL" && ![info exists seen([$net getName])]} {
      set seen([$net getName]) 1
      lappend link_nets [$net getName]
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match u_link.* [$inst getName]] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        if {[$bterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "A"} {
          set next [[$inst findITerm Y] getNet]
        } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
          set next [[$inst findITerm A] getNet]
        }
      }
      set net $next
    }
  }
  if {[llength $link_registers] == 0 || [llength $link_nets] == 0} {
    utl::error FLW 970 "layout picture: no link registers (u_link.*) or link nets in $::env(ODB)"
  }
  puts "layout picture: [llength $link_registers] link registers and [llength $link_nets] link nets highlighted"
  append view {; foreach name $::link_nets {gui::highlight_net $name 0}}
  append view {; foreach name $::link_registers {gui::highlight_inst $name 3}}
}

# Cells and nets by name
set marked_insts {}
set marked_nets {}
proc marked {name} {
  foreach pattern $::env(HIGHLIGHT) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
if {[info exists ::env(HIGHLIGHT)]} {
  foreach inst [$block getInsts] {
    if {[marked [$inst getName]]} { lappend marked_insts [$inst getName] }
  }
  foreach net [$block getNets] {
    if {[marked [$net getName]]} { lappend marked_nets [$net getName] }
  }
  if {[llength $marked_insts] == 0} {
    utl::error FLW 971 "layout picture: no cell matches $::env(HIGHLIGHT) in $::env(ODB)"
  }
  puts "layout picture: [llength $marked_insts] cells and [llength $marked_nets] nets highlighted"
  append view {; foreach name $::marked_nets {gui::highlight_net $name 1}}
  append view {; foreach name $::marked_insts {gui::highlight_inst $name 1}}
}

append view "; save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 640}] $::env(PNG)"
gui::show $view false
