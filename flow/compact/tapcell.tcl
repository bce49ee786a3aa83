# Compact derivative: release 1.0's rows, pin channels and taps, then the
# link register and ring node fences and the spare cell groups. Sourced by the tapcell step
# of the floorplan and by the trial floorplan of core_size.tcl.

source [file join $::env(PROJECT_ROOT) flow/scripts/tapcell.tcl]
source [file join $::env(PROJECT_ROOT) flow/compact/link_column.tcl]
source [file join $::env(PROJECT_ROOT) flow/compact/ring_node.tcl]
source [file join $::env(PROJECT_ROOT) flow/compact/spares.tcl]
