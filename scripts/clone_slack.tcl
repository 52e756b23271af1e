# Slack of the cloned registers

# Read the clone record of the placement step and give the worst setup
# slack through each register's output, original and copies, in the
# timing session that sources this script. With CLONE_ORIGINALS_ONLY set,
# only the originals are looked up, on a design without copies.
set record [open $::env(CLONE_RECORD)]
set output [open $::env(CLONE_SLACK) w]
puts $output "# register copy slack_ps"
set count 0
foreach line [split [read $record] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set register [lindex $line 0]
  foreach {copy loads fanout} [lrange $line 5 end] {
    if {[info exists ::env(CLONE_ORIGINALS_ONLY)] && $copy ne $register} {
      continue
    }
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $copy]/QN]
    if {[llength $pins] != 1} {
      error "clone slack: no output pin for $copy"
    }
    puts $output [format "%s %s %.1f" $register $copy [get_property $pins slack_max]]
    incr count
  }
}
close $record
close $output
puts "Clone slack: $count registers written to $::env(CLONE_SLACK)"
