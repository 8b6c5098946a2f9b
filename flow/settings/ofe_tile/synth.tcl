# ofe_tile settings: synthesis

set clock_period_ps 962
set synth_blackboxes {}
