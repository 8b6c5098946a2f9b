# Synthesis in Yosys, mapped at the SS corner
yosys -import
source $::env(FLOW_DIR)/scripts/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(DESIGN)/synth.tcl

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set period $clock_period_ps

# liberty views as black boxes
set libs [concat [corner_libs SS] [macro_libs]]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL, with hardened blocks and macros left as black boxes
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
foreach module [concat $macro_masters $synth_blackboxes] {
  lappend slang_args --blackboxed-module $module
}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend slang_args -G LANES=$::env(LANES)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design
foreach module $synth_blackboxes {
  blackbox $module
}

# Register arrays are mapped to flops before synth's memory passes. Its opt_mem drops
# constant bits inside a word (the zero top bits of the lanes' unsigned nibble products)
# and so renumbers the bits above them, and the flops would no longer carry the RTL's names.
yosys proc
memory_collect
memory_map

# generic synthesis
# Booth multipliers: the lanes' and the warp unit's products were twice as deep without them.
# Carries use Kogge-Stone trees in place of the default Brent-Kung, and the generic ABC pass
# is skipped. Together they took the tile's worst slack before placement from -92 to +122 ps,
# for 7% more cells.
set adder_map [list -extra-map +/choices/kogge-stone.v]
synth -flatten -booth -top $design -run :fine {*}$adder_map
synth -top $design -run fine:check -noabc {*}$adder_map
opt_clean -purge

# Registers take the name of the wire they drive, so equivalence and scan can find them.
yosys rename -wire t:$*DFF* t:$*dff*

# flops and logic
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib {*}$dont_use_args
opt

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $driver_cell"
puts $constr "set_load 3.898"
close $constr
set lib_args {}
foreach lib [corner_libs SS] { lappend lib_args -liberty $lib }
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $out/abc.constr -D $period

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# reports
tee -o $out/synth_check.rpt check
set stat_libs {}
foreach lib $libs { lappend stat_libs -liberty $lib }
tee -o $out/synth_stat.rpt stat {*}$stat_libs
check -assert -mapped

write_verilog -noexpr -nohex -nodec -noattr $out/synth.v

# A hardened block's instances keep the RTL's local parameters, which the netlist readers
# of OpenROAD reject, so they are dropped from the netlist.
if {[llength $synth_blackboxes]} {
  set file [open $out/synth.v]
  set netlist [read $file]
  close $file
  foreach module $synth_blackboxes {
    regsub -all "(\n\\s*$module) #\\(\n(?:\\s*\\.\\w+\\(\[^)\]*\\),?\n)*\\s*\\)" $netlist {\1} netlist
  }
  set file [open $out/synth.v w]
  puts -nonewline $file $netlist
  close $file
}
