# a timing model of the kind that release 1.0 delivered, write_timing_model's
# late arcs alone at FF, which flow/views.tcl keeps in build/flow, for
# check_timing_model.tcl at fast, read alone for both sides
set raw build/flow/ifu_fast_late_only.lib
set channel [open $raw r]
set text [read $channel]
close $channel
if {![regexp {library \(ifu_fast\)} $text]} {
    error "$raw names no library ifu_fast"
}
file mkdir build/checks/timing_model/late_only
file delete build/checks/timing_model/late_only/ifu_fast_early.lib
set channel [open build/checks/timing_model/late_only/ifu_fast.lib w]
puts -nonewline $channel $text
close $channel
puts "build/checks/timing_model/late_only/ifu_fast.lib: write_timing_model's late-only model at FF, with no early library beside it"
