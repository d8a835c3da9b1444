# The level's own constraints on its final layout, in the flow's mode
set check_part constraints
source [file join [file dirname [info script]] load.tcl]

# Every message between the two marks is a constraint that the layout does not match.
puts "check: constraints begin"
set failed [catch {read_sdc $::env(CHECK_SDC)} message]
puts "check: constraints end"
if {$failed} {
  puts $results "sdc error [string map {\n { }} $message]"
} else {
  puts $results "sdc read $::env(CHECK_SDC)"
}

check_setup -verbose > $::env(CHECK_OUT)/check_setup.txt
puts $results "check_setup check_setup.txt"

puts $results end
close $results
