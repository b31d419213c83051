# Pixel latency of the workload run against the formatter's limit
# usage: tclsh latency_check.tcl LOG
# The workload's stripes are continuous, so every beat's latency must lie
# within two rows of 256 beats plus 12 cycles.

set limit [expr {2 * 256 + 12}]
set log [lindex $argv 0]
if {![file readable $log]} {
    puts "latency: FAIL, no workload log at $log"
    exit 1
}

set stripes 0
set worst 0
set handle [open $log]
while {[gets $handle line] >= 0} {
    if {[regexp {^stripe \d+: .*latency up to (\d+)$} $line -> cycles]} {
        incr stripes
        set worst [expr {max($worst, $cycles)}]
    } elseif {[regexp {latency} $line]} {
        puts "latency: FAIL, unread line: $line"
        exit 1
    }
}
close $handle

if {$stripes < 2} {
    puts "latency: FAIL, $stripes stripes reported in $log"
    exit 1
}
if {$worst > $limit} {
    puts "latency: FAIL, $worst cycles over $stripes stripes (limit $limit)"
    exit 1
}
puts "latency: PASS, $worst cycles over $stripes stripes (limit $limit)"
