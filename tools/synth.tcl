# Synthesis script

# Read the arguments: sources file list, parameter, SDC, output folder
lassign $argv source_list lanes sdc out_dir
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Read the slow-corner libraries, row buffers last
foreach vt {L R SL} {
  read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}VT_SS_nldm_*.lib*]
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Read the layout views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef

# Bar the cells that the layout bars
set_dont_use $::env(DONT_USE_CELLS)

# Keep the synchronizers whole, so that they can be found by module
set_keep_hierarchy vse_sync vse_reset_sync

# Keep every register under its source name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set files {}
foreach line [split [string trim [read [set channel [open $source_list]]]] \n] {
  lappend files $line
}
close $channel
set parameters [list -parameter LANES=$lanes]
if {[info exists ::env(VSE_CLOCK_GATING)] && $::env(VSE_CLOCK_GATING)} {
  lappend parameters -parameter CLOCK_GATING=1
}
read_rtl -top vse {*}$parameters {*}$files

read_sdc -read_dir /opt/signoff $sdc

# Budget the temporal blend (stage 8) tighter than the period
# Release 1.2 places this cone into a finished layout, whose repair can size
# and buffer it but not rebuild its adders. With the period alone the blend
# maps to ripple-carry chains that missed by 153 ps in the ECO's trial at
# 943 ps. The period less 293 ps (650 ps at 943 ps) gave it +107 ps there,
# inside the stage balance band; 550 ps gave +208 ps, over the band.
set blend_start [get_cells -hierarchical {*stage7_now* *stage7_past* *weight_select*}]
set blend_end [get_cells -hierarchical {u_history.u_output.stage8_data* u_history.u_output.g_one.even_pixel*}]
set_max_delay [expr {$::env(VSE_CLK_PERIOD) - 293}] -from $blend_start -to $blend_end

# Budget the two-lane derivative's long stages tighter than the period
# Placed at the period alone, the lanes' pixel select and first Lanczos
# levels (stage 3) missed by 100 ps and the merge's blend products (stage 5)
# by 70 ps, both on ripple chains of full adders stretched by wires. The
# one-lane netlist is left as it was.
if {$lanes == 2} {
  set margin $::env(VSE_LANE_MARGIN)
  set lane_start [get_cells -hierarchical {u_cam_*.u_gather.lane*.u_lane.stage2_*}]
  set lane_end [get_cells -hierarchical {u_cam_*.u_gather.lane*.u_lane.stage3_*}]
  set_max_delay [expr {$::env(VSE_CLK_PERIOD) - $margin}] -from $lane_start -to $lane_end
  set merge_start [get_cells -hierarchical {u_cam_*.u_gather.lane*.u_lane.stage4_* u_merge.stage4_*}]
  set merge_end [get_cells -hierarchical {u_merge.stage5_*}]
  set_max_delay [expr {$::env(VSE_CLK_PERIOD) - $margin}] -from $merge_start -to $merge_end
  puts "Two lanes: stages 3 and 5 bounded to [expr {$::env(VSE_CLK_PERIOD) - $margin}] ps from\
    [llength $lane_start] + [llength $merge_start] registers to [llength $lane_end] + [llength $merge_end]"
}

# List the synchronizer instances, which the scan scripts leave out
set list [open $out_dir/synchronizers.txt w]
foreach cell [get_cells -hierarchical -filter "ref_name == vse_sync || ref_name == vse_reset_sync"] {
  puts $list [get_full_name $cell]
}
close $list

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/vse.v
