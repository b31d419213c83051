# A copy of a placed DEF whose first spare scan flop has lost its prefix
# usage: tclsh unprefixed_spare.tcl PREFIX DEF COPY

lassign $argv prefix source copy
set channel [open $source]
set text [read $channel]
close $channel

if {![regexp -line "^\\s*- ($prefix\\S*) sg13g2_sdf\\S* " $text -> spare]} {
    puts stderr "unprefixed spare: no spare scan flop under $prefix in $source"
    exit 1
}
set renamed [string range $spare [string length $prefix] end]
set count [regsub -all "(\[-(\] )[string map {. \\.} $spare](\\s)" $text "\\1$renamed\\2" text]

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "unprefixed spare: $spare is $renamed in $copy, $count references"
