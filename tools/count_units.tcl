# Cell count by unit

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

# Group the cells by the module that holds them
# Logic is optimised across the module borders as in the flat run, and each
# cell is then put back into a module, so the totals follow the flat netlist.
set_keep_hierarchy -all -across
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

# Budget the temporal blend as the flat run does
set blend_start [get_cells -hierarchical {*stage7_now* *stage7_past* *weight_select*}]
set blend_end [get_cells -hierarchical {*stage8_data* *even_pixel*}]
set_max_delay [expr {$::env(VSE_CLK_PERIOD) - 293}] -from $blend_start -to $blend_end

synthesize
report_cell_usage > $out_dir/units.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist $out_dir/vse_units.v
