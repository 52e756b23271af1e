# Scan chain stitching

set block [ord::get_db_block]

# Trace each scan flip-flop's clock back through clock gates and buffers
# to its port
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set clock ""
  while {$net ne "NULL" && $clock eq ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set clock [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$clock ni {clk ring_clk}} {
    error "scan stitch: no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# Order a strip of flip-flops north along its west half and back south
# along its east half, so that a chain starts and ends at the south edge
set strips {}
set chains {}
set clk_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend strips [list clk [lrange $clk_flops [expr {$chain * $count / 15}] [expr {($chain + 1) * $count / 15 - 1}]]]
}
lappend strips [list ring_clk [lsort -integer -index 1 [dict get $flops ring_clk]]]
foreach {clock strip} [concat {*}$strips] {
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend chains $clock [lmap entry [concat $up $down] {lindex $entry 0}]
}

# Connect each chain from its scan input to its scan output
set tie_nets {}
set scan_out_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain 0
foreach {clock members} $chains {
  set in [$block findBTerm "scan_in\[$chain\]"]
  set net [$in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # Take the scan output off its tie cell
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    lappend tie_nets $old
  }

  # Drive the scan output through a buffer of its own
  # The last flip-flop also drives its functional loads. Where one of them
  # is an output port (the two-lane derivative's eye_data[59]), a shared
  # net gave that port's arc in the timing model the scan output's largest
  # load, 255 ps more than the block's own path.
  set last [lindex $members end]
  set buffer [odb::dbInst_create $block $scan_out_master "scan_out_buf_$chain"]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm Y] connect $port_net
  $out connect $port_net
  puts "Chain $chain: [llength $members] flip-flops on $clock"
  incr chain
}

# Remove the tie cells that only drove the scan outputs
foreach net $tie_nets {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
