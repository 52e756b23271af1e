# Functional ECO: changed cones

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_base.odb eco_0_base.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $::env(VSE_ECO_DIR)

# The database escapes the brackets of flattened names
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco cones: no instance $name"
  }
  return $inst
}

# Give an output pin a net, making one where it has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Read the patch
set registers {}
set sources [dict create]
set cells {}
set sinks {}
set channel [open $eco_dir/cones.txt]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    source { dict set sources [lindex $line 1] [lrange $line 2 end] }
    cell { lappend cells [lrange $line 1 end] }
    sink { lappend sinks [lrange $line 1 end] }
    default { error "eco cones: cannot read '$line'" }
  }
}
close $channel
puts "eco cones: [llength $registers] registers to add, [llength $cells] cells, [llength $sinks] registers to reconnect"

# Add the new registers as scan flip-flops of the same size and Vt
# Their clock, scan enable and scan input are connected after placement.
set added {}
foreach entry $registers {
  lassign $entry name master
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    error "eco cones: $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [db_name $name]]
  lappend added [$inst getName]
}

# Find the nets that feed the cones
set nets [dict create]
dict for {net source} $sources {
  switch -- [lindex $source 0] {
    register - cell {
      dict set nets $net [output_net [find_inst [lindex $source 1]] [lindex $source 2]]
    }
    port {
      set bterm [$block findBTerm [db_name [lindex $source 1]]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco cones: no port net [lindex $source 1]"
      }
      dict set nets $net [$bterm getNet]
    }
    default {
      error "eco cones: source $net of kind [lindex $source 0]"
    }
  }
}

# Build the cones
foreach entry $cells {
  set pins [lassign $entry name master original]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net_name} $pins {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
  lappend added $name
}

# Move each changed register and its placed copies onto its new cone
set clones [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_clone[0-9]+$} [$inst getName] -> original]} {
    dict lappend clones $original $inst
  }
}
set old_nets {}
set reconnected 0
foreach entry $sinks {
  lassign $entry name pin net_name
  set original [find_inst $name]
  set copies [list $original]
  if {[dict exists $clones [$original getName]]} {
    lappend copies {*}[dict get $clones [$original getName]]
  }
  foreach inst $copies {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend old_nets $old
      $iterm disconnect
    }
    $iterm connect [dict get $nets $net_name]
    incr reconnected
  }
}
puts "eco cones: $reconnected register inputs reconnected"

# Collect the old cones, back to registers, ports and macros
set old_cone [dict create]
set pending $old_nets
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $old_cone [$inst getName]]} {
      continue
    }
    dict set old_cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}

# Sweep the gates of the old cones that drive nothing now
set removed {}
set lost_loads [dict create]
set swept 1
while {$swept} {
  set swept 0
  dict for {name inst} $old_cone {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads == 0} {
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [$iterm getNet]
        }
      }
      lappend removed [list $name [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          dict set lost_loads [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
      dict unset old_cone $name
      foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      set swept 1
    }
  }
}

# Remove the nets that connect nothing now
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# List the nets whose pins changed, which are routed again
set touched [dict create]
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $lost_loads] {
  if {[$block findNet $name] ne "NULL"} {
    dict set touched $name 1
  }
}
set channel [open $eco_dir/touched_cones.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# Write the lists of added and removed cells
set channel [open $eco_dir/added_cells.txt w]
foreach name $added {
  puts $channel $name
}
close $channel
set channel [open $eco_dir/removed_cells.txt w]
foreach entry [lsort -index 0 $removed] {
  puts $channel [join $entry " "]
}
close $channel
puts "eco cones: [llength $added] cells added, [llength $removed] cells of the old cones removed, [dict size $old_cone] kept for other loads"

orfs_write_db $::env(RESULTS_DIR)/eco_3_cones.odb
