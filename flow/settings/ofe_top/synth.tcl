# ofe_top settings: synthesis

set clock_period_ps 962
set synth_blackboxes {ofe_tile}
