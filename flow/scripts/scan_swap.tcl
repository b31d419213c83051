# Scan flops in place of plain flops, shift enable on scan_en

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# The twin has two more pins, so each flop is rebuilt under its own name
# with the same connections.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue
    set flop_name [$inst getName]
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $name]] scan_swap_$swapped]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $flop_name
    incr swapped
}
puts "scan: $swapped flops swapped"
