set flow [file dirname [info script]]
source $flow/settings.tcl
set build $::env(BUILD)

source $flow/libraries.tcl
read_db $build/pdn.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_thread_count $threads

# the timing-driven placer buffers the nets it finds slow, and on the 79 ps path from rst_n to req_ready it
# left two inverters behind the AND gate that it saw as too weak; the placement stage holds that path
set ready_net [get_nets -of_objects [get_ports req_ready]]
set_dont_touch $ready_net
global_placement -timing_driven -density $place_density
unset_dont_touch $ready_net
if {$spare_pitch > 0} {
  source $flow/spare_cells.tcl
}

# the placer leaves some of its new buffers in the notch, so the cells are put on legal sites
# before the chains are laid by location
detailed_placement

report_worst_slack -max
write_db $build/global.odb
write_def $build/global.def
