set root [file normalize [file join [file dirname [info script]] ..]]

# ABSTRACT_LEF points the check at a bad input of tests/cases
set abstract $root/build/views/ifu.lef
if {[info exists ::env(ABSTRACT_LEF)]} {
    set abstract [file normalize $::env(ABSTRACT_LEF)]
}
set netlist $root/build/views/ifu.v
set metals {M1 M2 M3 M4 M5 M6 M7}
set above {V7 M8 V8 M9 V9 Pad}

# the released database, as make names it in FINAL_DB
set database build/flow/6_final.odb
if {[info exists ::env(FINAL_DB)]} {
    set database $::env(FINAL_DB)
}
read_db [file join $root $database]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set failures {}
proc fail {message} {
    lappend ::failures $message
}

# the edge a shape touches, in the macro's own coordinates
proc edge_of {xmin ymin xmax ymax} {
    set edges {}
    if {$ymax == $::height} {
        lappend edges north
    }
    if {$ymin == 0} {
        lappend edges south
    }
    if {$xmin == 0} {
        lappend edges west
    }
    if {$xmax == $::width} {
        lappend edges east
    }
    if {![llength $edges]} {
        return inside
    }
    return [join $edges +]
}

# the abstract
# It is read as text, because read_lef would drop a shape on a layer that the
# seven-layer stack lacks. Every line must be understood.
set known {VERSION BUSBITCHARS DIVIDERCHAR UNITS DATABASE END MACRO FOREIGN CLASS ORIGIN SIZE SYMMETRY SITE
    PIN DIRECTION USE SHAPE PORT LAYER RECT POLYGON OBS}
set channel [open $abstract r]
set lines [split [read $channel] "\n"]
close $channel
set macros {}
set pins {}
set pin_shapes {}
set obstructions {}
set section ""
set pin ""
set layer ""
set size {}
set class ""
set number 0
foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$key eq "" || [string match "#*" $key]} {
        continue
    }
    if {$key ni $known} {
        fail "line $number not understood: $line"
        continue
    }
    if {$section eq "pin"} {
        switch -- $key {
            DIRECTION {
                dict set pins $pin direction [string tolower [lindex $words 1]]
            }
            USE {
                dict set pins $pin use [string tolower [lindex $words 1]]
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT - POLYGON {
                set numbers [lsearch -all -inline -regexp [lrange $words 1 end] {^-?[0-9.]+$}]
                set coordinates [lmap value $numbers {expr {round($value * $dbu)}}]
                if {$key eq "POLYGON"} {
                    set xs [lmap {x y} $coordinates {set x}]
                    set ys [lmap {x y} $coordinates {set y}]
                    set coordinates [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
                }
                dict lappend pin_shapes $pin [list $layer {*}$coordinates]
            }
            END {
                if {[lindex $words 1] eq $pin} {
                    set section macro
                }
            }
        }
        continue
    }
    if {$section eq "obs"} {
        switch -- $key {
            LAYER {
                set layer [lindex $words 1]
            }
            RECT - POLYGON {
                lappend obstructions [list $layer {*}[lmap value [lsearch -all -inline -regexp [lrange $words 1 end] {^-?[0-9.]+$}] {expr {round($value * $dbu)}}]]
            }
            END {
                set section macro
            }
        }
        continue
    }
    switch -- $key {
        MACRO {
            lappend macros [lindex $words 1]
            set section macro
        }
        CLASS {
            set class [lindex $words 1]
        }
        SIZE {
            set size [list [expr {round([lindex $words 1] * $dbu)}] [expr {round([lindex $words 3] * $dbu)}]]
        }
        ORIGIN {
            if {[lindex $words 1] != 0 || [lindex $words 2] != 0} {
                fail "origin [lrange $words 1 2], not 0 0"
            }
        }
        PIN {
            set pin [lindex $words 1]
            set section pin
            dict set pins $pin {direction "" use signal}
            dict set pin_shapes $pin {}
        }
        OBS {
            set section obs
        }
    }
}

# outline
if {![llength $pins]} {
    fail "no pin read from [file tail $abstract]"
}
if {$class ne "BLOCK"} {
    fail "class '$class', not BLOCK"
}
if {$macros ne [list [$block getName]]} {
    fail "macros [join $macros {, }], not one named [$block getName]"
}
if {$size ne [list $width $height]} {
    fail [format "size %s by %s um, the database's is %s by %s um" {*}[lmap v [concat $size [list $width $height]] {expr {$v / double($dbu)}}]]
}

# layers, of pins and obstructions alike
foreach {what shapes} [list obstruction $obstructions {*}[concat {*}[lmap {name shapes} $pin_shapes {list "pin $name" $shapes}]]] {
    foreach shape $shapes {
        set shape_layer [lindex $shape 0]
        if {$shape_layer in $above} {
            fail "$what: a shape on $shape_layer, above M7"
        } elseif {$shape_layer ni $metals} {
            fail "$what: a shape on $shape_layer, not one of M1 to M7"
        }
        lassign [lrange $shape 1 4] xmin ymin xmax ymax
        if {$xmin < 0 || $ymin < 0 || $xmax > $width || $ymax > $height} {
            fail "$what: a shape on $shape_layer outside the outline"
        }
    }
}

# pins against the database
set directions {INPUT input OUTPUT output INOUT inout}
set uses {SIGNAL signal POWER power GROUND ground CLOCK clock}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
        fail "pin $name of the database is not in the abstract"
        continue
    }
    incr checked
    set entry [dict get $pins $name]
    set direction [dict get $directions [$bterm getIoType]]
    if {[dict get $entry direction] ne $direction} {
        fail "pin $name: direction [dict get $entry direction] in the abstract, $direction in the database"
    }
    # write_abstract_lef gives the clock pins as signals
    set use [dict get $uses [[$bterm getNet] getSigType]]
    if {[dict get $entry use] ne $use && !($use eq "clock" && [dict get $entry use] eq "signal")} {
        fail "pin $name: use [dict get $entry use] in the abstract, $use in the database"
    }
    set expected {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set found [dict get $pin_shapes $name]
    if {[lsort $found] ne [lsort $expected]} {
        set expected_places [lsort -unique [lmap s $expected {list [lindex $s 0] [edge_of {*}[lrange $s 1 4]]}]]
        set found_places [lsort -unique [lmap s $found {list [lindex $s 0] [edge_of {*}[lrange $s 1 4]]}]]
        if {$found_places ne $expected_places} {
            fail "pin $name: [join [lmap p $found_places {join $p { on the }}] {, }] in the abstract, [join [lmap p $expected_places {join $p { on the }}] {, }] in the database"
        } else {
            fail "pin $name: [llength $found] shapes in the abstract differ from the database's [llength $expected]"
        }
    }
}
foreach name [dict keys $pins] {
    if {[$block findBTerm $name] eq "NULL"} {
        fail "pin $name of the abstract is not in the database"
    }
}

# signal pins against the netlist
# The netlist has no supply ports.
set channel [open $netlist r]
set text [read $channel]
close $channel
set ports {}
foreach {- direction range names} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);} $text] {
    foreach port [split $names ,] {
        set port [string trim $port]
        if {[regexp {\[(\d+):(\d+)\]} $range -> from to]} {
            for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
                dict set ports "$port\[$bit\]" $direction
            }
        } else {
            dict set ports $port $direction
        }
    }
}
if {![dict size $ports]} {
    fail "no port read from [file tail $netlist]"
}
dict for {name entry} $pins {
    if {[dict get $entry use] in {power ground}} {
        continue
    }
    if {![dict exists $ports $name]} {
        fail "pin $name of the abstract is not a port of the netlist"
    } elseif {[dict get $ports $name] ne [dict get $entry direction]} {
        fail "pin $name: [dict get $entry direction] in the abstract, [dict get $ports $name] in the netlist"
    }
}
dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
        fail "port $name of the netlist is not a pin of the abstract"
    }
}

set layers [lsort -unique [concat [lmap s $obstructions {lindex $s 0}] {*}[lmap {n shapes} $pin_shapes {lmap s $shapes {lindex $s 0}}]]]
puts [format "abstract %s: %s, %.3f by %.3f um, %d pins (%d checked against the database, %d netlist ports), layers %s" \
    [file tail $abstract] [join $macros] [expr {[lindex $size 0] / double($dbu)}] [expr {[lindex $size 1] / double($dbu)}] \
    [dict size $pins] $checked [dict size $ports] [join $layers {, }]]
foreach message $failures {
    puts "  $message"
}
if {[llength $failures]} {
    puts "FAIL abstract [file tail $abstract]: [llength $failures] findings"
    exit 1
}
puts "PASS abstract [file tail $abstract]"
