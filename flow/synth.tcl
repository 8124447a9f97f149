# Rajah-FHA synthesis

yosys -import
source $::env(FLOW_DIR)/settings.tcl
set out_dir $::env(BUILD_DIR)
set report_dir $out_dir/reports

# Read cells and macros as black boxes
set slow_libs [stdcell_libs slow]
foreach lib [concat $slow_libs [macro_libs]] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
setattr -mod -set gate_cost_equivalent 1 =A:liberty_cell

# Read the RTL
set slang_args [list --top $design_name --keep-hierarchy --ignore-assertions]
foreach master $macro_masters { lappend slang_args --blackboxed-module $master }
foreach parameter $::env(SYNTH_PARAMETERS) { lappend slang_args -G $parameter }
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_name

# Keep the large units as modules
synth -top $design_name -run :fine
keep_hierarchy -min_cost $keep_hierarchy_min_cost
# Flatten the compressor rows into their lanes: their unused row bits are
# tied to zero at the lane, and only a flat lane lets the constants
# remove the adders they feed (R03 placed 1,740 compressor inputs per lane
# on one tie cell, with slews of up to 30 ns).
setattr -mod -unset keep_hierarchy {*}$flatten_modules
setattr -mod -set keep_hierarchy 1 {*}$keep_modules
set synth_args [list -top $design_name -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run coarse:fine {*}$synth_args
synth -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Name each flop after its register bit
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flops
set dont_use_args {}
foreach pattern $synth_dont_use { lappend dont_use_args -dont_use $pattern }
set flop_lib [lsearch -inline -glob $slow_libs *SEQ_LVT*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for the clock period
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
set liberty_args {}
foreach lib $slow_libs { lappend liberty_args -liberty $lib }
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $out_dir/abc.constr -D $abc_period_ps

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write
tee -o $report_dir/synth_check.txt check
set stat_args $liberty_args
foreach lib [macro_libs] { lappend stat_args -liberty $lib }
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp
file rename -force $out_dir/1_synth.v.tmp $out_dir/1_synth.v
