# Before the tree: take the macro clock pins off the clock nets

# The tree builder would put the macros on a tree of their own, clocked well
# before the registers. We take their clock pins off here and hang each one
# on the leaf net of a nearby register after the tree is built.
global macro_clock_pins
set macro_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue

  # The macro LEFs call their clock pins signals, so the Liberty decides
  set clock_pins {}
  foreach lib_pin [get_lib_pins */[$master getName]/*] {
    if {[get_property $lib_pin is_clock]} { lappend clock_pins [get_name $lib_pin] }
  }

  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    set registers {}
    foreach peer [$net getITerms] {
      set peer_master [[$peer getInst] getMaster]
      if {[[$peer getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$peer_master getName]]} {
        lappend registers [[$peer getInst] getName]
      }
    }
    lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] $registers]
    $iterm disconnect
  }
}
puts "pre-CTS: [llength $macro_clock_pins] macro clock pins taken off their nets"

# Clock wires are estimated on M5, whose resistance is under half the default
set_wire_rc -clock -layer M5
