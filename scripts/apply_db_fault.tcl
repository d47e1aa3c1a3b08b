# Faulty copy of a layout database

read_db $::env(FAULT_INPUT)

set fault [open $::env(FAULT_SCRIPT)]
gets $fault note
close $fault
puts "fault: [string trimleft $note {# }]"
source $::env(FAULT_SCRIPT)

write_db $::env(FAULT_OUTPUT)
puts "fault: written to $::env(FAULT_OUTPUT)"
if {[info exists ::env(FAULT_DEF)]} {
    write_def $::env(FAULT_DEF)
    puts "fault: written to $::env(FAULT_DEF)"
}
