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
read_rtl -top vse -parameter LANES=$lanes {*}$files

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
