# Worst SS setup slack through each net that the eco2 change taps, on a
# routed database with the sign-off's extracted parasitics. Used to choose
# spares and to compare the layout before and after the ECO.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
source constraints/hummock_atg_func.sdc

# Net names one per line, # comments allowed
set names {}
set list_file [open $::env(NETS)]
foreach line [split [read $list_file] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} { lappend names {*}$line }
}
close $list_file

foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts [format "slack %-40s missing" $name]
    continue
  }
  set path [lindex [find_timing_paths -through $net -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts [format "slack %-40s unconstrained" $name]
    continue
  }
  puts [format "slack %-40s %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
