#!/usr/bin/env tclsh

# router markers after the last routing round
# Sign-off's routing check stops on the seven-layer technology LEF (DRT-0233,
# no via on V9), so the detailed router's own report of the ECO round stands
# in for its rule check until it can run.
lassign $argv report
if {$report eq ""} {
    puts stderr "usage: check_route.tcl ROUTER_REPORT"
    exit 2
}
if {![file exists $report]} {
    puts "FAIL no router report $report"
    exit 1
}

set channel [open $report r]
set text [read $channel]
close $channel

set markers 0
set kinds {}
set unparsed {}
foreach line [split $text "\n"] {
    if {[regexp {^violation type: (.+)$} $line -> kind]} {
        incr markers
        dict incr kinds $kind
    } elseif {[regexp {^\s+(srcs:|bbox = )} $line] || [string trim $line] eq ""} {
        continue
    } else {
        lappend unparsed $line
    }
}

dict for {kind count} $kinds {
    puts "$count $kind"
}
foreach line $unparsed {
    puts "unparsed: $line"
}
if {[llength $unparsed]} {
    puts "FAIL [llength $unparsed] lines of $report not understood"
    exit 1
}
if {$markers} {
    puts "FAIL $markers router markers in $report"
    exit 1
}
puts "PASS 0 router markers in $report"
