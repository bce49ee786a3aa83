# Router's design rule check of a whole DEF, as read from the file

source [file join [file dirname [info script]] eco2_read_def.tcl]
eco2_read_def $::env(ECO2_DRC_DEF) [file rootname $::env(ECO2_DRC_REPORT)]_input.def

set_thread_count $::env(ECO2_THREADS)
drt::check_drc -output_file $::env(ECO2_DRC_REPORT)

set stream [open $::env(ECO2_DRC_REPORT)]
set violations [regexp -all {violation type:} [read $stream]]
close $stream
puts "eco2 drc: $violations violations in $::env(ECO2_DRC_DEF)"
