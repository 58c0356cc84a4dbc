set flow [file dirname [info script]]
source $flow/settings.tcl
set views $::env(VIEWS)
file mkdir $views

# one corner a session, since a timing model written with several loaded takes the slow
# corner's delays at the fast one
set corner $::env(CORNER)
set mode $::env(MODE)
set corners [list $corner $corner]
source $flow/corners.tcl
read_db $::env(DB)
source $platform/setRC.tcl

# extraction
source $flow/extraction.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/resolver.spef
read_spef $views/resolver.spef

# constraints, read behind the parasitics as the sign-off reads them
# The driving cells are held back until the timing model is written, since a model writer can count
# the BUFx4 on the clock ports into every arc. The constraints view still gets them.
set ::clock_tree_built 1
set drivers {}
rename set_driving_cell set_driving_cell_held
proc set_driving_cell {args} {
  lappend ::drivers $args
}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_held set_driving_cell

if {$mode eq "func"} {
  write_timing_model -corner $corner -library_name resolver_$corner $views/resolver_$corner.lib
}

foreach call $drivers {
  set_driving_cell {*}$call
}
if {$corner eq "SS"} {
  write_sdc $views/resolver_$mode.sdc
}

# abstract of the L
# The writer blocks the whole bounding rectangle, notch included, so the obstructions are clipped
# to the die outline of the DEF that was written with the database.
if {$mode eq "func" && $corner eq "SS"} {
  set abstract $views/resolver_rectangle.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  exec python3 [file dirname $flow]/scripts/lef_outline.py --lef $abstract \
    --def [file rootname $::env(DB)].def --out $views/resolver.lef >@ stdout 2>@ stderr
  file delete $abstract
}
