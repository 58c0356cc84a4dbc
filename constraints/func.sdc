set clk_period 909
set aclk_period 1818

set core_input_delay 350
set core_output_delay 450
set axi_input_delay 900
set axi_output_delay 900

# a speed grade's constraints give their own periods and port budgets in grade_budgets before reading this file
if {[info exists grade_budgets]} {
  dict for {name value} $grade_budgets {
    set $name $value
  }
  unset grade_budgets
}

set here [file dirname [info script]]
source $here/clocks.sdc
source $here/design.sdc

# scan_en selects the scan path of every flop and opens every clock gate: functional mode holds it off
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source $here/request.sdc
source $here/result.sdc
source $here/axi.sdc
source $here/scan.sdc
