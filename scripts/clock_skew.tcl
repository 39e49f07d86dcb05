# the database that the final stage times and extracts
set start [expr {[info exists ::env(CHECK_START)] ? $::env(CHECK_START) : "eco"}]
set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl

set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/routed.spef"}]
read_spef $spef
set_propagated_clock [all_clocks]
# insertion delay is reported without the variation derates of the constraints
unset_timing_derate

set failures 0
proc result {passed rule detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $rule: $detail"
    if {!$passed} {
        incr ::failures
    }
}

# rising arrival of each clock at each register and macro clock pin, one corner at a time
set sinks [all_registers -edge_triggered -clock_pins]
set macros 0
set unclocked {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set macro [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    set macro [$macro isBlock]
    incr macros $macro
    set reached 0
    foreach corner $corners {
        sta::redirect_string_begin
        report_arrival -scene $corner $pin
        set report [sta::redirect_string_end]
        foreach line [split $report \n] {
            if {![regexp {^\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $line -> clock early late]} continue
            dict lappend arrivals "$clock $corner" [list $late $name $macro]
            set reached 1
        }
    }
    if {!$reached} {
        lappend unclocked $name
    }
}
result [expr {[llength $sinks] > 0 && ![llength $unclocked]}] clock_sinks \
    "[llength $sinks] register and macro clock pins ($macros macros), [expr {[llength $unclocked]
        ? "[llength $unclocked] reached by no clock: [lrange $unclocked 0 4]" : "each reached by a clock"}]"

# the specification's clocking section sets no limit on skew or insertion delay, so the figures
# are reported beside the sinks that set them
foreach clock {clk reg_clk} {
    foreach corner $corners {
        if {![dict exists $arrivals "$clock $corner"]} {
            result 0 "clock_${clock}_$corner" "no register or macro takes $clock"
            continue
        }
        set sorted [lsort -real -index 0 [dict get $arrivals "$clock $corner"]]
        lassign [lindex $sorted 0] earliest earliest_pin
        lassign [lindex $sorted end] latest latest_pin
        set total 0.0
        set ranges {}
        foreach entry $sorted {
            lassign $entry arrival name macro
            set total [expr {$total + $arrival}]
            set kind [expr {$macro ? "macros" : "flops"}]
            if {![dict exists $ranges $kind]} {
                dict set ranges $kind [list $arrival $arrival]
            }
            dict set ranges $kind [list [lindex [dict get $ranges $kind] 0] $arrival]
        }
        set mean [expr {$total / [llength $sorted]}]
        set spread [join [lmap {kind range} $ranges { format "%s %.1f to %.1f" $kind {*}$range }] ", "]
        puts [format "NOTE clock_%s_%s: %d sinks, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps; %s; earliest %s, latest %s" \
            $clock $corner [llength $sorted] $earliest $latest $mean [expr {$latest - $earliest}] $spread \
            $earliest_pin $latest_pin]
    }
}

if {$failures} {
    puts "clock skew check: $failures rules failed"
    exit 1
}
puts "clock skew check: every sink clocked, no limit in the specification"
