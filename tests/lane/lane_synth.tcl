# ============================================================
# lane_synth.tcl
# Trial synthesis of the requantizer alone for ASAP7
# ============================================================

yosys -import

set project  $::env(PROJECT_DIR)
set output   $::env(LANE_BUILD)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_list  [split $::env(LANE_VT) " "]
set lanes    $::env(LANE_COUNT)

# ------------------------------------------------------------
# Libraries, SS corner
# ------------------------------------------------------------

set libs {}
foreach vt $vt_list {
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib
set gate_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

set lib_args {}
foreach lib [concat $libs [list $flop_lib]] {
  lappend lib_args -liberty $lib
}
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*}

foreach lib [concat $libs [list $flop_lib $gate_lib]] {
  read_liberty -lib $lib
}

# ------------------------------------------------------------
# Read and elaborate
# ------------------------------------------------------------

set sources {}
foreach name {qrm_clock_gate qrm_booth_recoder qrm_partial_products qrm_csa_tree
              qrm_prefix_adder qrm_lane qrm_requant} {
  lappend sources $project/rtl/$name.sv
}
read_slang {*}$sources --top qrm_requant -G N_LANES=$lanes --keep-hierarchy --ignore-assertions
hierarchy -check -top qrm_requant

# ------------------------------------------------------------
# Synthesis, lanes kept as modules
# ------------------------------------------------------------

synth -run :fine
setattr -mod -set keep_hierarchy 1 qrm_lane* qrm_clock_gate*
synth -flatten -run coarse:fine -noabc
synth -top qrm_requant -run fine: -noabc
chformal -remove
yosys rename -wire
opt -purge

dfflibmap {*}$lib_args {*}$dont_use
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use -D $::env(LANE_ABC_DELAY)
splitnets
opt_clean -purge
set tag [dict get {LVT L RVT R SLVT SL} [lindex $vt_list 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L

tee -o $output/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $output/qrm_requant.v
