# ============================================================
# synth.tcl
# Yosys synthesis with clock-gate inference
# ============================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ------------------------------------------------------------
# Coarse synthesis, hierarchy kept
# ------------------------------------------------------------

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# ------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------

# A register whose reset overrides its enable is turned into one whose
# enable is (enable | reset), so that it can sit behind a gate like the rest.
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFE_PP_ 01 \
  -cell \$_SDFF_PP?_ 01 -cell \$_SDFFCE_PP?P_ 01
opt_merge
opt_clean

# SE is tied low here and joined to scan_en after floorplan.
clockgate -pos ICGx2_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt stat

# ------------------------------------------------------------
# Mapping
# ------------------------------------------------------------

if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
if {[env_var_exists_and_non_empty QRM_ABC_SCRIPT]} {
  lset abc_args 1 $::env(QRM_ABC_SCRIPT)
}
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
