source $::env(SCRIPTS_DIR)/synth_preamble.tcl

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# REGISTER NAMES
# Registers are named after the wire they drive, so that equivalence points
# and constraints can find them in the netlist.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys rename -wire -suffix _reg t:\$_*DLATCH*

# CLOCK GATES
# The test enable is tied low here; the scan flow rewires it to scan_en.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
yosys rename -wire -suffix _gate t:$::env(CLOCK_GATE_CELL)

# TECHNOLOGY MAPPING
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# CLOCK MUX OUTPUTS
# The front end gives every clock mux instance its own module. Each drives its
# output from a cell named clock_out_driver, so that generated clocks can be
# created on a fixed leaf pin.
yosys rename -wire -suffix _driver {clock_mux*/w:clock_out} %ci1 {clock_mux*/c:*} %i

# BLACK BOXES
# The front end copies the black box's default parameters onto its instances,
# which timers cannot read. The partitions take no override, so they are dropped.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
