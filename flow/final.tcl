set start eco
set corners {slow fast}
set ::clock_tree_built 1

# every object query of the constraints is counted, and one that matches nothing is a fault;
# queries with -quiet are meant to come back empty and are left out
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set objects [uplevel 1 [list ::unchecked_QUERY {*}$args]]
        if {![llength $objects] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $objects
    }]
}
source flow/load.tcl
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::unchecked_$query $query
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build_dir/reports
set summary [open $reports/final.summary w]

# netlist for the equivalence check, without the cells that have no function
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $build_dir/routed.v

# constraints
puts $summary "sdc_unmatched [llength $unmatched]"
foreach query $unmatched {
    puts "unmatched constraint query: $query"
}
check_setup -verbose -unconstrained_endpoints > $reports/final_unconstrained.rpt
# inputs that drive nothing and data pins held by tie cells carry no path, and check_setup also
# lists endpoints that only a set_max_delay bounds, such as the reset synchronizers' first
# stages; none of these is counted
set unconstrained 0
set listing [open $reports/final_unconstrained.rpt]
while {[gets $listing line] >= 0} {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set name [string map {\\ {}} $name]
    set pathless 0
    if {[string first / $name] < 0} {
        set port [$block findBTerm $name]
        set pathless [expr {$port ne "NULL" && [$port getIoType] eq "INPUT"
            && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])}]
    } else {
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        set pin [string range $name [expr {[string last / $name] + 1}] end]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
            foreach driver [[[$inst findITerm $pin] getNet] getITerms] {
                if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                    set pathless 1
                }
            }
        }
    }
    if {!$pathless} {
        set object [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
        if {[llength $object] && [llength [find_timing_paths -to $object -path_delay max]]} {
            continue
        }
        puts "unconstrained endpoint: $name"
        incr unconstrained
    }
}
close $listing
puts $summary "unconstrained_endpoints $unconstrained"

# macros: placed and fixed, inside the core, apart from each other
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set macro_faults 0
foreach inst $macros {
    set box [$inst getBBox]
    set fault ""
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set fault "is [$inst getPlacementStatus]"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
              || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        set fault "leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            set fault "overlaps [$other getName]"
        }
    }
    if {$fault ne ""} {
        puts "macro [$inst getName] $fault"
        incr macro_faults
    }
}
puts $summary "macros [llength $macros]"
puts $summary "macro_faults $macro_faults"
set placement_legal [expr {![catch {check_placement -verbose} message]}]
if {!$placement_legal} {
    puts "check_placement: $message"
}
puts $summary "placement_illegal [expr {!$placement_legal}]"

# supplies: every supply pin on a special net that carries wires
set unconnected_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || ![llength [$net getSWires]]} {
            if {$unconnected_supply < 10} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
            incr unconnected_supply
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "check_power_grid $net: $message"
        incr unconnected_supply
    }
}
puts $summary "unconnected_supply $unconnected_supply"

# signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 10} {
            puts "net [$net getName] has no wire"
        }
        incr unrouted
    }
}
puts $summary "unrouted_nets $unrouted"

# cells and threshold flavours; taps, fillers and decaps are not counted
set cells 0
set slvt 0
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts $summary "cells $cells"
puts $summary "slvt_percent [format %.2f [expr {100.0 * $slvt / $cells}]]"

# timing on extracted parasitics: setup at the slow corner, hold at the fast one. The layout
# tool's own extraction options come from the make include, and the extraction reaches the
# timer only through a SPEF file.
extract_routed $build_dir/routed.spef
read_constraints_again
report_checks -path_delay max -group_path_count 20 -corner slow > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner fast > $reports/route_hold.rpt
report_worst_slack -max > $reports/route_summary.rpt
report_worst_slack -min >> $reports/route_summary.rpt
report_tns >> $reports/route_summary.rpt
report_design_area >> $reports/route_summary.rpt
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
close $summary
puts [exec cat $reports/final.summary]
