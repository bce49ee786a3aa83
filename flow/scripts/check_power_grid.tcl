# Every supply shape, macro pin and legalized cell must reach the M7 straps.
# Before legalization the cells sit off the rails, so this runs after it.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
