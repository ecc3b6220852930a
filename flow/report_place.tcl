# Placement reports and checks

set report $::env(REPORTS_DIR)/3_place_timing.rpt
puts "writing $report"
report_units > $report
report_design_area >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Count the scan enable tree
set block [ord::get_db_block]
set loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "scan_en port net: $loads pins"

# Stop on open constraints
# An asynchronous input has no input delay and is bounded by set_max_delay alone. Such an input, and an
# endpoint that it alone reaches, counts as constrained when report_checks finds the bound. The spare flops'
# clock pins are tied low, so the warning on unclocked register pins passes only when its pins are exactly
# those clock pins.
set setup_report $::env(REPORTS_DIR)/3_place_check_setup.rpt
check_setup -verbose > $setup_report
set handle [open $setup_report]
set kind ""
set open_items {}
set unclocked_warning ""
set unclocked_pins {}
while {[gets $handle line] >= 0} {
    if {[regexp {^Warning: .*(missing set_input_delay|unconstrained endpoint)} $line -> kind]} {
        continue
    } elseif {[regexp {^Warning: .*unclocked register} $line]} {
        set kind unclocked
        set unclocked_warning $line
        continue
    } elseif {[string match Warning:* $line]} {
        lappend open_items $line
        set kind ""
        continue
    }
    set item [string trim $line]
    if {$item eq "" || $kind eq ""} {
        continue
    }
    if {$kind eq "unclocked"} {
        lappend unclocked_pins $item
        continue
    }
    if {$kind eq "missing set_input_delay"} {
        with_output_to_variable text [list report_checks -from [get_ports $item] -format end]
    } else {
        with_output_to_variable text [list report_checks -to [get_pins $item] -format end]
    }
    if {![regexp {(MET|VIOLATED)} $text]} {
        lappend open_items "$kind: $item"
    }
}
close $handle

# Compare the unclocked pins with the spare flops' clock pins
set spare_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend spare_clock_pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
set unclocked_pins [lsort -unique $unclocked_pins]
set spare_clock_pins [lsort -unique $spare_clock_pins]
if {$unclocked_warning ne "" || $spare_clock_pins ne {}} {
    if {$unclocked_pins ne $spare_clock_pins} {
        set extra {}
        foreach pin $unclocked_pins {
            if {$pin ni $spare_clock_pins} {
                lappend extra $pin
            }
        }
        set missing {}
        foreach pin $spare_clock_pins {
            if {$pin ni $unclocked_pins} {
                lappend missing $pin
            }
        }
        lappend open_items "unclocked register pins other than the spare flops' clocks:\
            [llength $extra] extra ([join [lrange $extra 0 4] {, }]), [llength $missing] spare clock pins not listed"
    } else {
        puts "check setup: [llength $unclocked_pins] unclocked register pins, all spare flop clocks"
    }
}
if {$open_items ne {}} {
    utl::error FLW 941 "open constraints: [join [lrange $open_items 0 9] {; }]"
}

# Stop on illegal cells and macros
set violations [check_placement -verbose]
if {$violations > 0} {
    utl::error FLW 942 "$violations placement violations"
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 943 "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 944 "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Stop on an unconnected supply
check_power_grid -net VDD
check_power_grid -net VSS
