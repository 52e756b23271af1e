# Hold cells by endpoint kind

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Follow a hold cell's output through further hold cells to its loads
proc reaches_macro {inst seen} {
  upvar $seen visited
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    set next [$load getInst]
    if {[$next getName] eq [$inst getName]} {
      continue
    }
    if {[string match fakeram* [[$next getMaster] getName]]} {
      return 1
    }
    if {[string match hold* [$next getName]] && ![info exists visited([$next getName])]} {
      set visited([$next getName]) 1
      if {[reaches_macro $next visited]} {
        return 1
      }
    }
  }
  return 0
}

# Count the hold cells and those in front of a macro input
set total 0
set at_macros 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  array unset visited
  if {[reaches_macro $inst visited]} {
    incr at_macros
  }
}
puts "FIGURE hold_cells $total"
puts "FIGURE hold_cells_at_macro_inputs $at_macros"
