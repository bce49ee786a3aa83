# Layout picture of a database for the run records
# usage: openroad -no_init -exit scripts/layout_picture.tcl with env ODB and PNG set

read_db $::env(ODB)

set view {gui::fit; gui::set_display_controls {Nets/*} visible false; gui::set_display_controls {Misc/Detailed view} visible true}
append view "; save_image -width 640 $::env(PNG)"
gui::show $view false
