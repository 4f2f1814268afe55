# Spare flop names for the proof

lassign $argv netlist spares synthesized

set channel [open $netlist]
set text [read $channel]
close $channel
set channel [open $synthesized]
set synthesis [read $channel]
close $channel

# Give each spare flop that holds a new register the name of that register in the resynthesized netlist
# The layout keeps the spare's name, so without its register's name the checker finds no partner for the flop.
set renamed 0
set channel [open $spares]
foreach line [split [read $channel] \n] {
  lassign [split $line \t] node function spare
  if {![regexp {^flop:(.+)$} $node -> register]} {
    continue
  }
  if {![regexp "\\\\([string map {. \\. [ \\[ ] \\]} $register]\\\$\\S+) " $synthesis -> name]} {
    error "equivalence: no register $register in $synthesized"
  }
  if {[regsub -all "(\\s)[string map {. \\.} $spare] \\(" $text "\\1\\\\$name  (" text] != 1} {
    error "equivalence: spare flop $spare is not in $netlist exactly once"
  }
  puts "equivalence: $spare takes the name $name"
  incr renamed
}
close $channel
if {$renamed == 0} {
  error "equivalence: no spare flop holds a new register in $spares"
}

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
