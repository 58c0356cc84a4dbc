set flow [file dirname [info script]]
source $flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(DEF)

# supplies, fill and the lower routing layers left out, so the cells show under the wires
set options [list {Nets/Power false} {Nets/Ground false} {{Instances/Physical/Fill cell} false}]
foreach layer $::env(HIDDEN_LAYERS) {
  lappend options [list Layers/$layer false]
}
# a placement, whose cells are too small to draw at this width, is shown by its cell density
if {[info exists ::env(HEAT_MAP)] && $::env(HEAT_MAP) ne ""} {
  lappend options [list "Heat Maps/$::env(HEAT_MAP)" true]
}
save_image -width $::env(WIDTH) {*}[concat {*}[lmap option $options { list -display_option $option }]] $::env(IMAGE)
