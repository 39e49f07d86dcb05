set start netlist
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set macro_row_grid 2.16

# outline
# sized from the netlist before freeze: cells with their scan twins' area, taps, SRAMs and the
# keep-out, at the revised outline's utilization
if {$base_core_width eq "auto"} {
    set cell_area 0
    set macro_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $scan_flop_map [$master getName]]} {
            set master [[ord::get_db] findMaster [dict get $scan_flop_map [$master getName]]]
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set tap [[ord::get_db] findMaster $tap_cell]
    set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
    set revised_core [expr {$cell_area / $revised_utilization + $macro_area + $keepout_size ** 2}]
    set core_height [expr {sqrt($revised_core / ((1 - $revised_cut) * $aspect_ratio))}]
    set taps [expr {$core_height / $row_height * ($aspect_ratio * $core_height / $tap_distance + 12)}]
    set revised_core [expr {$revised_core + $taps * $tap_area / $revised_utilization}]
    set core_height [expr {sqrt($revised_core / ((1 - $revised_cut) * $aspect_ratio))}]
    set base_core_width [expr {$aspect_ratio * $core_height}]
    puts "core sized from the netlist: [format %.0f $cell_area] um2 of cells with scan flops,\
        base core [format %.1f $base_core_width] x [format %.1f $core_height] um"
}
set core_width [expr {round($base_core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set base_die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set revised_die_width [expr {floor($base_die_width * (1 - $revised_cut) / $site_width) * $site_width}]
set die_width [expr {$outline eq "revised" ? $revised_die_width : $base_die_width}]
set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]
puts "outline $outline: die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# keep-out of the process and thermal monitor, fixed from the base outline
set keepout_x [expr {$base_die_width / 3.0}]
set keepout_y [expr {$die_height / 2.0}]
set keepout [lmap value [list \
    [expr {$keepout_x - $keepout_size / 2}] [expr {$keepout_y - $keepout_size / 2}] \
    [expr {$keepout_x + $keepout_size / 2}] [expr {$keepout_y + $keepout_size / 2}]] {
    expr {round($value * $dbu)}
}]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# rows stop at the keep-out, so that neither cells nor the M1 and M2 rails enter it
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_bottom || [$box yMin] >= $keepout_top} continue
    set name [$row getName]
    set row_site [$row getSite]
    set step [$row getSpacing]
    set orient [$row getOrient]
    set x [$box xMin]
    set y [$box yMin]
    set west_sites [expr {($keepout_left - $x) / $step}]
    set east_start [expr {$x + int(ceil(($keepout_right - $x) / double($step))) * $step}]
    set east_sites [expr {([$box xMax] - $east_start) / $step}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $row_site $x $y $orient HORIZONTAL $west_sites $step
    odb::dbRow_create $block ${name}_east $row_site $east_start $y $orient HORIZONTAL $east_sites $step
}

# macros by master and hierarchy
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master ni $macro_masters} continue
    regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank
    if {$master eq "fakeram_256x128" && [regexp {u_context} $name]} {
        dict set banks context$bank $inst
    } elseif {$master eq "fakeram_256x64" && [regexp {u_resume} $name]} {
        dict set banks resume_wide$bank $inst
    } elseif {$master eq "fakeram7_256x32" && [regexp {u_resume} $name]} {
        dict set banks resume_narrow$bank $inst
    } elseif {$master eq "fakeram_256x64" && [regexp {u_mdi_buffer} $name]} {
        dict set banks metadata_in $inst
    } elseif {$master eq "fakeram_256x64" && [regexp {u_mdo_buffer} $name]} {
        dict set banks metadata_out $inst
    } elseif {$master eq "fakeram7_64x256" && [regexp {u_expansion} $name]} {
        dict set banks expansion$bank $inst
    } else {
        error "macro $name ($master) belongs to no group of the floorplan"
    }
}
if {[dict size $banks] != 30} {
    error "found [dict size $banks] of the 30 macros: [lsort [dict keys $banks]]"
}

proc macro_width {role} {
    set master [[dict get $::banks $role] getMaster]
    expr {[$master getWidth] / double($::dbu)}
}

proc macro_height {role} {
    set master [[dict get $::banks $role] getMaster]
    expr {[$master getHeight] / double($::dbu)}
}

# a back-to-back pair: the west macro keeps its pins on the west edge, the east one is mirrored
proc place_pair {west east x y} {
    set x [expr {round($x / $::site_width) * $::site_width}]
    place_macro -macro_name [[dict get $::banks $west] getName] -location [list $x $y] -orientation R0
    set x_east [expr {$x + [macro_width $west]}]
    place_macro -macro_name [[dict get $::banks $east] getName] -location [list $x_east $y] -orientation MY
    expr {$x_east + [macro_width $east]}
}

# no macro east of this line, in either outline
set macro_east_limit [expr {$revised_die_width - $macro_east_clearance}]

# expansion buffer: two banks of two in the south-east, pins towards egress on both sides
set expansion_width [expr {[macro_width expansion0] + [macro_width expansion1]}]
set expansion_height [macro_height expansion0]
set expansion_left [expr {floor(($macro_east_limit - $expansion_width) / $site_width) * $site_width}]
set expansion_bottom [expr {ceil($core_bottom / $macro_row_grid) * $macro_row_grid}]
set expansion_upper [expr {ceil(($expansion_bottom + $expansion_height) / $macro_row_grid) * $macro_row_grid}]
place_pair expansion0 expansion1 $expansion_left $expansion_bottom
place_pair expansion2 expansion3 $expansion_left $expansion_upper

# metadata buffers under their north pins, east of the finishing logic
set metadata_width [expr {[macro_width metadata_in] + [macro_width metadata_out]}]
set metadata_left [expr {floor(($macro_east_limit - $metadata_width) / $site_width) * $site_width}]
set metadata_bottom [expr {floor(($core_top - [macro_height metadata_in]) / $macro_row_grid) * $macro_row_grid}]
place_pair metadata_in metadata_out $metadata_left $metadata_bottom

# contexts: two columns of back-to-back pairs, two high, west of the expansion buffer and clear
# of the keep-out; the strip under them is the south pin window
set context_width [expr {[macro_width context0] + [macro_width context1]}]
set context_height [macro_height context0]
set context_right [expr {$expansion_left - $expansion_channel}]
set context_left [expr {$context_right - 2 * $context_width - $context_channel}]
set context_top_row [expr {floor(($core_top - $context_height) / $macro_row_grid) * $macro_row_grid}]
set context_bottom_row [expr {floor(($context_top_row - $context_height) / $macro_row_grid) * $macro_row_grid}]
set x $context_left
foreach {north_west north_east south_west south_east} {
    context0 context1 context4 context5
    context2 context3 context6 context7
} {
    place_pair $north_west $north_east $x $context_top_row
    set x [expr {[place_pair $south_west $south_east $x $context_bottom_row] + $context_channel}]
}

# resume state in the west corners, banks 0 to 3 north and 4 to 7 south, above and below the
# band that holds the input registers, the guard generator and the keep-out
set resume_height [macro_height resume_wide0]
set resume_north [expr {floor(($core_top - $resume_height) / $macro_row_grid) * $macro_row_grid}]
set resume_south [expr {ceil($core_bottom / $macro_row_grid) * $macro_row_grid}]
foreach {row first} [list $resume_north 0 $resume_south 4] {
    set x [expr {$core_left + $macro_channel}]
    foreach {west east} {0 1 2 3} {
        set west [expr {$first + $west}]
        set east [expr {$first + $east}]
        set x [expr {[place_pair resume_wide$west resume_wide$east $x $row] + $macro_channel}]
        set x [expr {[place_pair resume_narrow$west resume_narrow$east $x $row] + $macro_channel}]
    }
    if {$x > $context_left} {
        error "the resume row ends at $x um, past the contexts at $context_left um"
    }
}
set resume_band_bottom [expr {$resume_south + $resume_height}]
set resume_band_top $resume_north

foreach role [dict keys $banks] {
    [dict get $banks $role] setPlacementStatus FIRM
}

# rows, taps and endcaps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# each edge's ports in the order of the data path, spread evenly over the edge's window and
# alternating between its two layers
proc track {layer coordinate direction} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set target [expr {round($coordinate * $::dbu)}]
    set index [expr {max(0, [lsearch -integer -sorted -bisect $tracks $target])}]
    set best [lindex $tracks $index]
    set next [lindex $tracks [expr {$index + 1}]]
    if {$next ne "" && abs($next - $target) < abs($best - $target)} {
        set best $next
    }
    expr {$best / double($::dbu)}
}

proc place_edge {names edge layers from to fixed} {
    set count [llength $names]
    set pitch [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$from + ($index + 0.5) * $pitch}]
        if {$edge in {west east}} {
            set location [list $fixed [track $layer $along y]]
        } else {
            set location [list [track $layer $along x] $fixed]
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bits {name width} {
    set names {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

set west_pins [concat in_valid in_ready in_first in_last [bits in_end 6] [bits in_tag 11] [bits in_data 512]]
set east_pins [concat out_valid out_ready out_first out_last out_error [bits out_end 6] [bits out_tag 11] [bits out_data 512]]
set command_pins [concat cmd_valid cmd_ready [bits cmd_data 128]]
set status_pins [concat sts_valid sts_ready [bits sts_data 48] \
    mdi_valid mdi_ready [bits mdi_tag 11] [bits mdi_data 64] \
    mdo_valid mdo_ready [bits mdo_tag 11] [bits mdo_data 64]]
set south_pins [concat [bits scan_in 8] scan_en test_mode rst_n clk reg_clk reg_rst_n [bits scan_out 8] \
    reg_req reg_ack reg_write [bits reg_addr 16] [bits reg_wdata 32] [bits reg_rdata 32] \
    [lrange [bits scan_in 16] 0 7] [lrange [bits scan_out 16] 0 7]]

# west: the band between the resume rows, where the input registers sit
place_edge $west_pins west $west_pin_layers \
    [expr {$resume_band_bottom + $macro_channel}] [expr {$resume_band_top - $macro_channel}] 0
# east: the whole edge, with the same spacing in both outlines
place_edge $east_pins east $east_pin_layers [expr {$core_bottom + 4}] [expr {$core_top - 4}] $die_width
# north: commands over the ingress, status and metadata over the channel beside their buffers
place_edge $command_pins north $north_pin_layers [expr {$core_left + 20}] [expr {$context_left - 10}] $die_height
place_edge $status_pins north $north_pin_layers [expr {$context_right + $expansion_channel}] \
    [expr {$metadata_left - 2}] $die_height
# south: the window under the contexts
place_edge $south_pins south $south_pin_layers [expr {$context_left + 2}] [expr {$context_right - 2}] 0

# anything left unplaced is an error
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the floorplan"
    }
}

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
