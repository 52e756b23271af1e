# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Read the synchronizer instances, whose flip-flops stay plain
set channel [open $::env(SYNCHRONIZER_LIST)]
set synchronizers [split [string trim [read $channel]] \n]
close $channel
if {[llength $synchronizers] == 0} {
  error "scan swap: $::env(SYNCHRONIZER_LIST) names no synchronizer"
}

set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ ""} $name]

  # Leave the synchronizers out of the chains
  set inside 0
  foreach prefix $synchronizers {
    if {[string first "$prefix." $plain] == 0 || [string first "$prefix/" $plain] == 0} {
      set inside 1
      break
    }
  }
  if {$inside} {
    incr kept
    continue
  }

  # Every other flip-flop needs a scan twin of the same size and Vt
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
    error "scan swap: $plain is a [$master getName], which has no scan twin"
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

  # Rebuild the flip-flop under its own name with the same connections
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}
puts "Scan swap: $swapped flip-flops swapped, $kept synchronizer flip-flops kept"
