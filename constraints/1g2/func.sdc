# speed grade 1.2 GHz: the released functional constraints with the grade's periods and port budgets,
# and stepping B0's hold uncertainty and transition limit, since the grade ships after the aging margin
# was approved. The budgets keep their share of the period at 1.1 GHz (specification, Speed grade 1.2 GHz):
# request inputs 38.5% and result outputs 49.5% of clk, AXI4-Lite 49.5% of aclk each way
set grade_budgets {
  clk_period 833
  aclk_period 1666
  core_input_delay 321
  core_output_delay 413
  axi_input_delay 825
  axi_output_delay 825
}
source [file join [file dirname [info script]] .. b0 func.sdc]
