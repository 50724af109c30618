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

# The steps of Yosys's synth command, written out so that every register of
# the RTL stays a flop of its own under its RTL name. Sign-off's rtl check
# compares the netlist with the RTL register by register, and on run12 found
# no partner for registers that synthesis had merged, widened or re-encoded:
# - opt, opt_expr, wreduce and opt_merge take -keepdc, so that two registers
#   with equal next states but no reset stay two, and a register whose next
#   state is constant is not replaced by the constant;
# - memory takes -nowiden, so that a small register array keeps one register
#   a word instead of words joined into wide ones, and -nordff, so that a
#   read pointer is not merged into its array's read port;
# - no FSM extraction, so that state registers keep their encoding.
# SYNTH_ARGS holds -noabc: ABC runs below with the project's script. Yosys's
# proc command shadows Tcl's here, so the steps are lists run through the
# yosys command.
set qrm_coarse {
  {proc}
  {check}
  {opt_expr -keepdc}
  {opt_clean}
  {check}
  {opt -nodffe -nosdff -keepdc}
  {opt -keepdc}
  {wreduce -keepdc}
  {peepopt}
  {opt_clean}
  {alumacc}
  {share}
  {opt -keepdc}
  {memory -nomap -nowiden -nordff}
  {opt_clean}
}
set qrm_fine [list \
  {opt -fast -full -keepdc} \
  {memory_map} \
  {opt -full -keepdc} \
  [list techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v] \
  {opt -fast -keepdc}]

if {[env_var_or_empty SYNTH_ARGS] ne "-noabc"} {
  error "synth.tcl expects SYNTH_ARGS = -noabc, got '[env_var_or_empty SYNTH_ARGS]'"
}

hierarchy -check -top $::env(DESIGN_NAME)
foreach step $qrm_coarse {
  yosys {*}$step
}
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
# the second pass flattens what keep_hierarchy leaves free
foreach step [linsert $qrm_coarse 2 {flatten}] {
  yosys {*}$step
}
hierarchy -check -top $::env(DESIGN_NAME)
foreach step $qrm_fine {
  yosys {*}$step
}
hierarchy -check
stat
check

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge -keepdc

# ------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------

# A register whose reset overrides its enable is turned into one whose
# enable is (enable | reset), so that it can sit behind a gate like the rest.
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFE_PP_ 01 \
  -cell \$_SDFF_PP?_ 01 -cell \$_SDFFCE_PP?P_ 01
opt_merge -keepdc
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
opt -keepdc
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
