# Output port removal

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# Take each port out of the module header and declare it as a wire
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> header]} {
  error "no module header in $source"
}
set port_list [string range $text {*}$header]
foreach port $ports {
  set count [regsub -all [format {(^|,)\s*%s\s*(?=,|$)} $port] $port_list {} port_list]
  set count [expr {$count + [regsub [format {\moutput(\s*\[[0-9]+:[0-9]+\])?\s+%s\s*;} $port] $text "wire\\1 $port;" text]}]
  if {$count != 2} {
    error "output $port not found in $source"
  }
  puts "equivalence: $port left out of $target"
}
regsub {^\s*,} $port_list {} port_list

# Write the header with the remaining ports
set text [string replace $text [lindex $header 0] [lindex $header 1] $port_list]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
