# ============================================================
# lane_synth.tcl
# Trial synthesis of the requantizer alone for ASAP7
# ============================================================

yosys -import

set project $::env(PROJECT_DIR)
set output  $::env(LANE_BUILD)
set lanes   $::env(LANE_COUNT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------
# Libraries, SS corner
# ------------------------------------------------------------

# Logic maps to LVT only, as in the flow. The RVT sequential library is
# read for the clock gate that the wrapper names.
set libs {}
foreach group {SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
               SEQ_LVT_SS_nldm_220123.lib} {
  lappend libs $lib_dir/asap7sc7p5t_$group
}
set gate_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL} {
  lappend dont_use -dont_use $cell
}

foreach lib [concat $libs [list $gate_lib]] {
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
# Synthesis, every module kept as in the flow
# ------------------------------------------------------------

set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

synth -run :fine
setattr -mod -set keep_hierarchy 1 *
synth -flatten -run coarse:fine {*}$synth_args
synth -top qrm_requant -run fine: {*}$synth_args
chformal -remove
yosys rename -wire
opt -purge

dfflibmap {*}$lib_args {*}$dont_use
opt
setundef -zero
abc -script $project/flow/scripts/abc_area.script {*}$lib_args {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

tee -o $output/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $output/qrm_requant.v
