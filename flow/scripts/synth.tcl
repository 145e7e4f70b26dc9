# =============================================================================
# synth.tcl : yosys synthesis of lhotse_sbuf with clock gating
# =============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Units kept as modules, so that cells can be counted by unit
foreach unit $::env(SYNTH_UNITS) {
  setattr -mod -set keep_hierarchy 1 *$unit*
}

# -----------------------------------------------------------------------------
# Coarse and fine generic synthesis
# -----------------------------------------------------------------------------
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

synth -flatten -run :fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# One ICG for each group of flops that share a clock and an enable. Its test
# enable is tied low here and joined to scan_en when the scan flops go in.
set clock_gate_cell [lindex $::env(CLOCK_GATE_CELL) 0]
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# -----------------------------------------------------------------------------
# Technology mapping
# -----------------------------------------------------------------------------
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# ABC maps to LVT and RVT only. Left free, it takes SLVT for half the cells,
# so SLVT comes in by repair on the paths that need it.
foreach cell [env_var_or_empty SYNTH_DONT_USE] {
  lappend abc_args -dont_use $cell
}
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
