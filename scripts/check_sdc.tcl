set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/view_libs.tcl

# delivered SDC of one mode
# SDC_FILE points the check at a bad input.
set mode $::env(SDC_MODE)
set sdc $root/build/views/ifu_$mode.sdc
if {[info exists ::env(SDC_FILE)]} {
    set sdc [file normalize $::env(SDC_FILE)]
}

# no file sourced, no path of this machine
set failures {}
set channel [open $sdc r]
set number 0
foreach line [split [read $channel] "\n"] {
    incr number
    if {[regexp {^\s*source\M} $line] || [regexp {(^|[\s\{"])/(opt|usr|var|home|root|tmp|work)/} $line]} {
        lappend failures "line $number: $line"
    }
}
close $channel

# read alone on the routed database
# A file that sources another is not read, so that nothing of this machine
# runs. The timer only warns of an object it cannot find, so every warning
# in its messages counts as a failure.
read_view_libraries $root/build/platform/asap7 typical
set database build/flow/6_final.odb
if {[info exists ::env(FINAL_DB)]} {
    set database $::env(FINAL_DB)
}
read_db [file join $root $database]
if {![llength $failures]} {
    utl::redirectStringBegin
    set status [catch {read_sdc $sdc} message]
    set said [utl::redirectStringEnd]
    if {$status} {
        lappend failures "read_sdc: $message"
    }
    foreach line [split $said "\n"] {
        if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
            lappend failures $line
        }
    }
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "[file tail $sdc]: $number lines, clocks [join $clocks {, }]"
foreach message $failures {
    puts "  $message"
}
if {[llength $failures] || ![llength $clocks]} {
    puts "FAIL [file tail $sdc] does not stand alone"
    exit 1
}
puts "PASS [file tail $sdc] stands alone"
