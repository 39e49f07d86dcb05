source flow/settings.tcl
set view $::env(VIEW)
set views_dir $build_dir/views

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# each corner's timing model is written in a session that loads that corner alone, so that no
# delay of the other corner leaks into it
if {$view eq "abstract"} {
    foreach lib $slow_libs {
        read_liberty $lib
    }
} else {
    foreach lib [expr {$view eq "slow" ? $slow_libs : $fast_libs}] {
        read_liberty $lib
    }
}
read_db $build_dir/eco.odb
set block [ord::get_db_block]

# abstract and pin order
if {$view eq "abstract"} {
    set units [$block getDbUnitsPerMicron]
    write_abstract_lef $views_dir/$design_top.lef.full

    # the abstract's merged obstructions close the keep-out on M1 to M4, which the block leaves
    # open to the chip, so each obstruction there is cut around the routing blockages
    set keepouts {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend keepouts [list [[$box getTechLayer] getName] \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }]]
    }
    set full [open $views_dir/$design_top.lef.full]
    set abstract [open $views_dir/$design_top.lef w]
    set layer ""
    while {[gets $full line] >= 0} {
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer] || ![regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} {
            puts $abstract $line
            continue
        }
        set pieces [list [list $x1 $y1 $x2 $y2]]
        foreach keepout $keepouts {
            lassign $keepout keepout_layer kx1 ky1 kx2 ky2
            if {$keepout_layer ne $layer} continue
            set cut {}
            foreach piece $pieces {
                lassign $piece px1 py1 px2 py2
                if {$px2 <= $kx1 || $px1 >= $kx2 || $py2 <= $ky1 || $py1 >= $ky2} {
                    lappend cut $piece
                    continue
                }
                if {$px1 < $kx1} { lappend cut [list $px1 $py1 $kx1 $py2] }
                if {$px2 > $kx2} { lappend cut [list $kx2 $py1 $px2 $py2] }
                set cx1 [expr {max($px1, $kx1)}]
                set cx2 [expr {min($px2, $kx2)}]
                if {$py1 < $ky1} { lappend cut [list $cx1 $py1 $cx2 $ky1] }
                if {$py2 > $ky2} { lappend cut [list $cx1 $ky2 $cx2 $py2] }
            }
            set pieces $cut
        }
        foreach piece $pieces {
            puts $abstract [format "%sRECT  %s %s %s %s ;" $indent {*}[lmap value $piece { format %.3f $value }]]
        }
    }
    close $full
    close $abstract
    file delete $views_dir/$design_top.lef.full

    set die [$block getDieArea]
    set pins {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set edge [expr {$x <= [$die xMin] + $units ? "west"
                    : $x >= [$die xMax] - $units ? "east"
                    : $y <= [$die yMin] + $units ? "south" : "north"}]
                set position [expr {$edge in {west east} ? $y : $x}]
                lappend pins [list $edge $position [$port getName] [[$box getTechLayer] getName] $x $y]
            }
        }
    }
    set listing [open $views_dir/$design_top.pins.tsv w]
    puts $listing "edge\torder\tpin\tdirection\tlayer\tx_um\ty_um"
    foreach edge {west north east south} {
        # west and east count upward, north and south from the west
        set order 0
        foreach pin [lsort -index 1 -integer [lsearch -all -inline -index 0 $pins $edge]] {
            lassign $pin edge position name layer x y
            set direction [string tolower [[$block findBTerm $name] getIoType]]
            puts $listing [format "%s\t%d\t%s\t%s\t%s\t%.3f\t%.3f" $edge $order $name $direction $layer \
                [expr {double($x) / $units}] [expr {double($y) / $units}]]
            incr order
        }
    }
    close $listing
    exit
}

# timing model of one corner, from the functional constraints without the board-side driving
# cell, which the model would otherwise count into every arc of the ports
set constraints [open $func_sdc]
set text [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_sdc $views_dir/model_constraints.$view.sdc
set constraints [open $model_sdc w]
puts $constraints $text
close $constraints

read_spef $build_dir/routed.spef
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_top}_$view $views_dir/${design_top}_$view.lib
