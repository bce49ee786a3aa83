# Synthetic eco2 edit for the route test: one spare NAND2 taps a nearby
# signal and drives the spare AND2 of its group through a new net

read_db $::env(ECO2_TEST_DB)
set block [ord::get_db_block]
set group $::env(ECO2_TEST_GROUP)

set nand [$block findInst ${group}_nand2]
set and2 [$block findInst ${group}_and2]
if {$nand eq "NULL" || $and2 eq "NULL"} {
  error "eco2 test: no spare NAND2 and AND2 in $group"
}
set nand_a [$nand findITerm A]

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest signal driven by a logic cell, neither a clock nor a spare net
lassign [center $nand_a] x y
set tap ""
set best ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    lassign [center $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set tap $net
    }
  }
}
if {$tap eq ""} {
  error "eco2 test: no signal net to tap near $group"
}

# Spares are dont_touch, which odb honours on connect
set touch {}
foreach inst [list $nand $and2] {
  lappend touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
}

$nand_a disconnect
$nand_a connect $tap

set net [odb::dbNet_create $block eco2_test_y]
[$nand findITerm Y] connect $net
set and_b [$and2 findITerm B]
$and_b disconnect
$and_b connect $net

foreach inst [list $nand $and2] flag $touch {
  $inst setDoNotTouch $flag
}
puts "eco2 test: ${group}_nand2/A taps [$tap getName], [format %.3f [expr {$best / 1000.0}]] um away"
puts "eco2 test: eco2_test_y joins ${group}_nand2/Y to ${group}_and2/B"

write_def $::env(ECO2_TEST_PATCHED_DEF)
