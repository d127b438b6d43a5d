# Synthesis of dpt with gatesyn: gatesyn tools/synth.tcl OUT_DIR
# RTL_FILES, SDC_FILE, PLATFORM_DIR, NUM_CORES and CLIP_LANES come from the environment.

set out_dir [lindex $argv 0]
file mkdir $out_dir
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Libraries
# LVT is read first, so times are in ps and capacitances in fF. The macros' views, in ns and pF, come last.
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}

# Cells
# The platform's list, then DFFHQx4, which has no scan twin, so that every flop becomes a DFFHQN.
# Sequential cells stay LVT, and scan flops and clock gates come only from the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_SL DHL*_SL DLL*_SL}
set_thread_count $::env(NUM_CORES)

# Design rules
# Registers keep their names and stay even when constant or equal to another, so that the
# register-by-register checks find every one of the RTL's flops in the netlist.
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top dpt -parameter CLIP_LANES=$::env(CLIP_LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Port budgets count from the registers' mean clock arrival, so the tree's depth is charged to no port.
set_clock_latency 0 [all_clocks]

# Synthesis derates 5% above the layout's, which leaves room for the wires and repairs that placement adds.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# SYNTH_OPTIONS adds options of gatesyn's synthesize command, for a configuration that needs them.
set options {}
if {[info exists ::env(SYNTH_OPTIONS)]} { set options $::env(SYNTH_OPTIONS) }
synthesize -stages $out_dir/stages {*}$options

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -group_path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
write_netlist $out_dir/dpt.v
