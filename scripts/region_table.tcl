source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(REGION_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double($::dbu)}
}

# macro groups by master and hierarchy, as the floorplan places them
proc group_of {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch -glob -- "$master $name" {
        "fakeram_256x128 *u_context*" { return context }
        "fakeram_256x64 *u_resume*" { return resume_wide }
        "fakeram7_256x32 *u_resume*" { return resume_narrow }
        "fakeram_256x64 *u_md?_buffer*" { return metadata }
        "fakeram7_64x256 *u_expansion*" { return expansion }
    }
    error "macro $name ($master) belongs to no group of the floorplan"
}

set macro_boxes {}
set extent {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set group [group_of $inst]
    set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
    if {$group eq "resume_narrow"} {
        append group [expr {[$box yMin] < $middle ? "_south" : "_north"}]
    }
    set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lappend macro_boxes $rect
    if {![dict exists $extent $group]} {
        dict set extent $group $rect
    }
    lassign [dict get $extent $group] x1 y1 x2 y2
    dict set extent $group [list [expr {min($x1, [lindex $rect 0])}] [expr {min($y1, [lindex $rect 1])}] \
        [expr {max($x2, [lindex $rect 2])}] [expr {max($y2, [lindex $rect 3])}]]
}
if {[llength $macro_boxes] != 30} {
    error "found [llength $macro_boxes] of the 30 macros"
}

set keepout {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set keepout [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {![llength $keepout]} {
    error "the keep-out has no placement blockage"
}

# region edges from the macro groups: the bank rows, the band between them, the narrow resume
# stacks west of them and the buffers east of them
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
lassign [dict get $extent context] bank_west band_top bank_east -
lassign [dict get $extent resume_wide] - - - band_bottom
lassign [dict get $extent resume_narrow_south] - - - south_stack_top
lassign [dict get $extent resume_narrow_north] - north_stack_bottom - -
lassign [dict get $extent metadata] - metadata_bottom - -
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
set keepout_margin 20.0
set metadata_margin 20.0

# the first region that holds a cell's centre takes it
set regions [list \
    "keep-out band" [list [expr {$keepout_left - $keepout_margin}] $band_bottom [expr {$keepout_right + $keepout_margin}] $band_top] \
    "south window" [list $core_left $core_bottom $bank_west $south_stack_top] \
    "command corner" [list $core_left $north_stack_bottom $bank_west $core_top] \
    "west datapath" [list $core_left $core_bottom $bank_west $core_top] \
    "north bank row" [list $bank_west $band_top $bank_east $core_top] \
    "south bank row" [list $bank_west $core_bottom $bank_east $band_bottom] \
    "centre band" [list $bank_west $band_bottom $bank_east $band_top] \
    "north metadata band" [list $bank_east [expr {$metadata_bottom - $metadata_margin}] $core_right $core_top] \
    "egress" [list $bank_east $core_bottom $core_right $core_top]]

proc inside {x y rect} {
    lassign $rect x1 y1 x2 y2
    expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}
}

proc region_of {x y} {
    foreach {name rect} $::regions {
        if {[inside $x $y $rect]} {
            return $name
        }
    }
    error "no region holds ($x, $y)"
}

# free area, core less macros and the keep-out, counted on a half-micron grid
set step 0.5
foreach {name rect} $regions {
    dict set free $name 0.0
    dict set cells $name 0.0
    dict set count $name 0
}
for {set x [expr {$core_left + $step / 2}]} {$x < $core_right} {set x [expr {$x + $step}]} {
    for {set y [expr {$core_bottom + $step / 2}]} {$y < $core_top} {set y [expr {$y + $step}]} {
        if {[inside $x $y $keepout]} continue
        set covered 0
        foreach macro $macro_boxes {
            if {[inside $x $y $macro]} {
                set covered 1
                break
            }
        }
        if {$covered} continue
        set name [region_of $x $y]
        dict set free $name [expr {[dict get $free $name] + $step * $step}]
    }
}

# standard cells and taps by the region of their centre
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [region_of $x $y]
    dict set cells $name [expr {[dict get $cells $name] + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr count $name
}
if {$unplaced} {
    error "$unplaced cells are not placed; the table needs a placed layout"
}

puts [format "%-20s %-29s %9s %9s %8s %6s" region "box (um)" "free um2" "cell um2" cells util]
set total_free 0.0
set total_cells 0.0
foreach {name rect} $regions {
    set utilization [expr {[dict get $cells $name] / [dict get $free $name]}]
    puts [format "%-20s %-29s %9.0f %9.0f %8d %5.1f%%" $name \
        [join [lmap value $rect { format %.0f $value }] " "] \
        [dict get $free $name] [dict get $cells $name] [dict get $count $name] [expr {100 * $utilization}]]
    set total_free [expr {$total_free + [dict get $free $name]}]
    set total_cells [expr {$total_cells + [dict get $cells $name]}]
}
puts [format "%-20s %-29s %9.0f %9.0f %8s %5.1f%%" total "" $total_free $total_cells "" [expr {100 * $total_cells / $total_free}]]
