# the fast timing model with write_timing_model's own setup arcs on rst_n and
# axi_rst_n, which credit the synchroniser's clock insertion delay to the
# latency-free bound, for check_timing_model.tcl at fast
proc setup_value {text pin} {
    set start [string first "    pin(\"$pin\") \{" $text]
    set end [string first "\n    \}" $text $start]
    if {$start < 0 || $end < 0} {
        error "no pin $pin"
    }
    set group [string range $text $start $end]
    if {![regexp -indices {timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $group -> value]} {
        error "pin $pin has no setup arc"
    }
    return [lmap index $value {expr {$index + $start}}]
}

set channel [open build/flow/ifu_fast_late_only.lib r]
set credited [read $channel]
close $channel
file mkdir build/checks/timing_model/reset_credit

foreach name {ifu_fast ifu_fast_early} {
    set channel [open build/views/$name.lib r]
    set text [read $channel]
    close $channel
    foreach pin {rst_n axi_rst_n} {
        set from [string range $credited {*}[setup_value $credited $pin]]
        set range [setup_value $text $pin]
        puts "build/checks/timing_model/reset_credit/$name.lib: $pin setup arc [string range $text {*}$range] ps replaced by $from ps"
        set text [string replace $text {*}$range $from]
    }
    set channel [open build/checks/timing_model/reset_credit/$name.lib w]
    puts -nonewline $channel $text
    close $channel
}
