# A small block whose M7 straps take 62 % of the tracks, for strap_share.py
# openroad -exit tests/cases/strap_share/wide_straps.tcl writes build/flow/tests/wide_straps.odb

set platform build/platform/asap7_m7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

set netlist [file join [file dirname [info script]] strap_probe.v]
read_verilog $netlist
link_design strap_probe
initialize_floorplan -site asap7sc7p5t -die_area {0 0 20 20} -core_area {1.08 1.08 18.9 18.9}
source $platform/openRoad/make_tracks.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M6 -width 0.032 -spacing 1.048 -pitch 2.16 -offset 0.675
# 2 x (0.544 + 0.072) / 2.0 = 62 %
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.456 -pitch 2.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M7}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen

file mkdir build/flow/tests
write_db build/flow/tests/wide_straps.odb
