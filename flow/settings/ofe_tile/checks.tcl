# ofe_tile settings: targets held by the checks

# floorplan targets held by check_floorplan
set utilization_tolerance 0.01
set supply_layers {M1 M7}
set pin_sides {* east}
set scan_exempt {}
set macro_plan {}
foreach column $macro_columns edge {west {} {} {}} {
  lassign $column coef_pattern state_pattern orient
  lappend macro_plan $coef_pattern $orient [concat $edge north] $state_pattern $orient [concat $edge south]
}

# constraints: endpoints that may stay unconstrained (a regular expression that matches nothing)
set unconstrained_waived {^$}
