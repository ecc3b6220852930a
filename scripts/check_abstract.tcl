# Abstract against a reference

# Read one abstract into a dictionary
# Every statement must be known, so that content that this reader skips cannot hide a difference.
proc read_abstract {path} {
    if {![file isfile $path]} {
        error "no file $path"
    }
    set stream [open $path r]
    set text [read $stream]
    close $stream

    set abstract [dict create pins {} obstructions {} size {}]
    set section top
    set pin ""
    set layer ""
    set number 0
    foreach line [split $text \n] {
        incr number
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} {
            continue
        }
        set words [regexp -all -inline {\S+} [string trimright $line " ;"]]
        set keyword [lindex $words 0]
        switch -- $section/$keyword {
            top/VERSION - top/BUSBITCHARS - top/DIVIDERCHAR - units/DATABASE - macro/FOREIGN - macro/CLASS -
            macro/ORIGIN - macro/SYMMETRY - macro/SITE {
            }
            top/UNITS {
                set section units
            }
            units/END {
                set section top
            }
            top/MACRO {
                if {[dict exists $abstract macro]} {
                    error "$path line $number: a second macro: $line"
                }
                dict set abstract macro [lindex $words 1]
                set section macro
            }
            macro/SIZE {
                if {[llength $words] != 4 || [lindex $words 2] ne "BY"} {
                    error "$path line $number: cannot read: $line"
                }
                dict set abstract size [list [microns $path $number [lindex $words 1]] [microns $path $number [lindex $words 3]]]
            }
            macro/PIN {
                set pin [lindex $words 1]
                if {[dict exists $abstract pins $pin]} {
                    error "$path line $number: pin $pin is given twice"
                }
                dict set abstract pins $pin [dict create direction {} use {} shape {} shapes {}]
                set section pin
            }
            pin/DIRECTION - pin/USE - pin/SHAPE {
                dict set abstract pins $pin [string tolower $keyword] [lrange $words 1 end]
            }
            pin/PORT {
                set section port
                set layer ""
            }
            port/LAYER - obstruction/LAYER {
                set layer [lindex $words 1]
            }
            port/RECT - obstruction/RECT {
                if {$layer eq "" || [llength $words] != 5} {
                    error "$path line $number: cannot read: $line"
                }
                set rectangle [list $layer {*}[lmap value [lrange $words 1 end] { microns $path $number $value }]]
                if {$section eq "port"} {
                    set shapes [dict get $abstract pins $pin shapes]
                    lappend shapes $rectangle
                    dict set abstract pins $pin shapes $shapes
                } else {
                    dict lappend abstract obstructions $rectangle
                }
            }
            port/END {
                set section pin
            }
            pin/END {
                if {[lindex $words 1] ne $pin} {
                    error "$path line $number: pin $pin ends as [lindex $words 1]"
                }
                set section macro
            }
            macro/OBS {
                set section obstruction
                set layer ""
            }
            obstruction/END {
                set section macro
            }
            macro/END {
                if {[lindex $words 1] ne [dict get $abstract macro]} {
                    error "$path line $number: macro [dict get $abstract macro] ends as [lindex $words 1]"
                }
                set section top
            }
            top/END {
                if {[lindex $words 1] ne "LIBRARY"} {
                    error "$path line $number: cannot read: $line"
                }
                set section end
            }
            default {
                error "$path line $number: cannot read: $line"
            }
        }
    }
    if {$section ne "end"} {
        error "$path: the file ends inside the $section section"
    }
    if {![dict exists $abstract macro] || ![dict size [dict get $abstract pins]] || ![llength [dict get $abstract obstructions]]} {
        error "$path: no macro with pins and obstructions"
    }
    return $abstract
}

proc microns {path number value} {
    if {![string is double -strict $value]} {
        error "$path line $number: not a number: $value"
    }
    return [format %.3f $value]
}

# Group rectangles by layer, in a fixed order
proc by_layer {rectangles} {
    set layers [dict create]
    foreach rectangle [lsort -unique $rectangles] {
        dict lappend layers [lindex $rectangle 0] [lrange $rectangle 1 end]
    }
    return $layers
}

# Compare two sets of rectangles layer by layer
proc compare_shapes {what reference built} {
    set differences {}
    set reference [by_layer $reference]
    set built [by_layer $built]
    foreach layer [lsort -unique [concat [dict keys $reference] [dict keys $built]]] {
        set old [expr {[dict exists $reference $layer] ? [dict get $reference $layer] : {}}]
        set new [expr {[dict exists $built $layer] ? [dict get $built $layer] : {}}]
        foreach rectangle $old {
            if {$rectangle ni $new} {
                lappend differences "$what on $layer: $rectangle is missing"
            }
        }
        foreach rectangle $new {
            if {$rectangle ni $old} {
                lappend differences "$what on $layer: $rectangle is new"
            }
        }
    }
    return $differences
}

if {$argc != 2} {
    puts "usage: tclsh scripts/check_abstract.tcl REFERENCE.lef BUILT.lef"
    exit 2
}
lassign $argv reference_path built_path

# Read both abstracts
foreach side {reference built} path [list $reference_path $built_path] {
    if {[catch {read_abstract $path} result]} {
        puts "check abstract: FAIL $result"
        exit 1
    }
    set $side $result
    puts [format "check abstract: %s %s, macro %s, %d pins, %d obstruction boxes" $side $path [dict get $result macro] \
        [dict size [dict get $result pins]] [llength [dict get $result obstructions]]]
}

# Compare the outline
set differences {}
foreach key {macro size} {
    if {[dict get $reference $key] ne [dict get $built $key]} {
        lappend differences "$key: [dict get $reference $key] in the reference, [dict get $built $key] built"
    }
}

# Compare the pins
set reference_pins [dict get $reference pins]
set built_pins [dict get $built pins]
foreach pin [lsort -dictionary [dict keys $reference_pins]] {
    if {![dict exists $built_pins $pin]} {
        lappend differences "pin $pin is missing"
        continue
    }
    foreach key {direction use shape} {
        set old [dict get $reference_pins $pin $key]
        set new [dict get $built_pins $pin $key]
        if {$old ne $new} {
            lappend differences "pin $pin: $key $old in the reference, $new built"
        }
    }
    lappend differences {*}[compare_shapes "pin $pin" [dict get $reference_pins $pin shapes] [dict get $built_pins $pin shapes]]
}
foreach pin [lsort -dictionary [dict keys $built_pins]] {
    if {![dict exists $reference_pins $pin]} {
        lappend differences "pin $pin is new"
    }
}
puts "check abstract: compared [dict size $reference_pins] pins"

# Compare the obstructions
lappend differences {*}[compare_shapes obstruction [dict get $reference obstructions] [dict get $built obstructions]]
puts "check abstract: compared the obstructions on [dict size [by_layer [dict get $reference obstructions]]] layers"

# Report
foreach difference $differences {
    puts "check abstract: differs: $difference"
}
if {[llength $differences]} {
    puts "check abstract: FAIL [llength $differences] differences between $built_path and $reference_path"
    exit 1
}
puts "check abstract: PASS pins and obstructions of $built_path equal those of $reference_path"
