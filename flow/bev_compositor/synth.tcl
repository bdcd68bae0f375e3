source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# FLATTEN
yosys proc
flatten

# Equal registers of different lanes and units sit millimetres apart, so opt_merge must not
# fold them into one flop. The keep attribute stops that and is dropped after flop mapping.
setattr -set keep 1 t:\$*dff* t:\$*dlatch*

# COARSE AND FINE SYNTHESIS
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -run coarse:fine {*}$synth_args
tee -o $::env(REPORTS_DIR)/synth_operators.txt stat -width
synth -top $::env(DESIGN_NAME) -run fine:check {*}$synth_args

# CELL MAPPING
renames -wire
opt -purge
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$dont_use_args
setattr -unset keep t:sky130_fd_sc_hd__*
opt
setundef -zero

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
set clock_period [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]
abc -script $::env(SCRIPTS_DIR)/[expr { $::env(ABC_AREA) ? "abc_area" : "abc_speed" }].script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
