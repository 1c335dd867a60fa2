# setup, hold, slew and capacitance on extracted parasitics, routed again after each round
if {[info exists ::env(ROUTED_AREA_PER_PERIOD)]} {
  set_opt_config -area_per_period $::env(ROUTED_AREA_PER_PERIOD)
}
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(ROUTED_CAP_MARGIN)]
