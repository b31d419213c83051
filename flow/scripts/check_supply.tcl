# Every supply pin of every cell and macro is on its net

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    puts "supply: [llength $unconnected] unconnected pins, such as [lrange $unconnected 0 4]"
    error "supply: unconnected supply pins"
}
