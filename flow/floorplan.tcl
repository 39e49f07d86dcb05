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

proc on_site {x} {
    expr {round($x / $::site_width) * $::site_width}
}

# a back-to-back pair around the line x: the west macro keeps its pins on the west edge and the
# east one is mirrored, so both pin edges face logic
proc place_pair {west east x y} {
    set x [on_site $x]
    place_macro -macro_name [[dict get $::banks $west] getName] \
        -location [list [expr {$x - [macro_width $west]}] $y] -orientation R0
    place_macro -macro_name [[dict get $::banks $east] getName] -location [list $x $y] -orientation MY
}

set macro_bottom [expr {ceil($core_bottom / $macro_row_grid) * $macro_row_grid}]
set context_height [macro_height context0]
set context_pair [expr {2 * [macro_width context0]}]

# no macro east of this line, in either outline. The expansion buffer stays a strip of rows short
# of the revised core edge, so that its east pins face egress logic in that outline too.
set macro_east_limit [expr {$revised_die_width - $macro_east_clearance}]
set expansion_width [expr {[macro_width expansion0] + [macro_width expansion1]}]
set expansion_east [expr {min($macro_east_limit, $revised_die_width - $core_margin - $egress_strip)}]
set expansion_line [expr {$expansion_east - $expansion_width / 2}]

# expansion buffer: two pairs in the south-east, by the east pins. Each pair has over a thousand
# pins on its two long edges, so open rows lie below and between the pairs, where horizontal
# wires reach the pin edges from the egress logic.
set expansion_height [macro_height expansion0]
set expansion_lower [expr {ceil(($macro_bottom + $expansion_lift) / $macro_row_grid) * $macro_row_grid}]
set expansion_upper [expr {ceil(($expansion_lower + $expansion_height + $expansion_gap) / $macro_row_grid) * $macro_row_grid}]
place_pair expansion0 expansion1 $expansion_line $expansion_lower
place_pair expansion2 expansion3 $expansion_line $expansion_upper
set expansion_west [expr {$expansion_line - $expansion_width / 2}]

# contexts and wide resume macros: one column for each pair of banks, contexts on the north edge
# and resume state on the south edge, with the tag lookup in the band between them. The band
# stays open from the west datapath to egress, because a column of macros across it starved
# the crossing wires of horizontal tracks.
set bank_rows_east [expr {$expansion_west - $expansion_channel}]
set bank_rows_west [expr {$bank_rows_east - 4 * $context_pair - 3 * $bank_channel}]
set context_row [expr {floor(($core_top - $context_height) / $macro_row_grid) * $macro_row_grid}]
for {set pair 0} {$pair < 4} {incr pair} {
    set west [expr {2 * $pair}]
    set east [expr {$west + 1}]
    set line [expr {$bank_rows_west + $context_pair / 2 + $pair * ($context_pair + $bank_channel)}]
    place_pair context$west context$east $line $context_row
    place_pair resume_wide$west resume_wide$east $line $macro_bottom
}

# narrow resume macros: two stacks west of the columns, banks 0 to 3 north and 4 to 7 south
set narrow_height [macro_height resume_narrow0]
set narrow_line [expr {$bank_rows_west - $narrow_channel - [macro_width resume_narrow0]}]
set narrow_top [expr {floor(($core_top - $narrow_height) / $macro_row_grid) * $macro_row_grid}]
set narrow_below_top [expr {floor(($narrow_top - $narrow_height) / $macro_row_grid) * $macro_row_grid}]
set narrow_upper [expr {ceil(($macro_bottom + $narrow_height) / $macro_row_grid) * $macro_row_grid}]
place_pair resume_narrow0 resume_narrow1 $narrow_line $narrow_top
place_pair resume_narrow2 resume_narrow3 $narrow_line $narrow_below_top
place_pair resume_narrow4 resume_narrow5 $narrow_line $macro_bottom
place_pair resume_narrow6 resume_narrow7 $narrow_line $narrow_upper

# the input registers and the north and south pin windows need the strip west of the stacks;
# a narrower outline needs another arrangement
set macros_west [expr {$narrow_line - [macro_width resume_narrow0]}]
if {$macros_west < $core_left + $west_strip} {
    error "the macros reach [format %.1f $macros_west] um, within $west_strip um of the west core edge"
}
set band_bottom [expr {$macro_bottom + [macro_height resume_wide0]}]
set band_top $context_row

# metadata buffers: north edge, under their pins and north of the finishing logic
set metadata_width [expr {[macro_width metadata_in] + [macro_width metadata_out]}]
set metadata_line [expr {$bank_rows_east + $metadata_channel + $metadata_width / 2}]
set metadata_bottom [expr {floor(($core_top - [macro_height metadata_in]) / $macro_row_grid) * $macro_row_grid}]
place_pair metadata_in metadata_out $metadata_line $metadata_bottom
set metadata_east [expr {$metadata_line + $metadata_width / 2}]

foreach role [dict keys $banks] {
    [dict get $banks $role] setPlacementStatus FIRM
}

puts [format "floorplan: bank rows %.1f to %.1f um, band %.1f to %.1f um, expansion %.1f to %.1f um" \
    $bank_rows_west $bank_rows_east $band_bottom $band_top $expansion_west $expansion_east]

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

# the handshakes, tags and ends fan out along the whole edge, so they sit at its middle between the two
# halves of the data
set west_data [bits in_data 512]
set west_pins [concat [lrange $west_data 0 255] in_valid in_ready in_first in_last [bits in_end 6] [bits in_tag 11] \
    [lrange $west_data 256 end]]
set east_data [bits out_data 512]
set east_pins [concat [lrange $east_data 0 255] out_valid out_ready out_first out_last out_error [bits out_end 6] \
    [bits out_tag 11] [lrange $east_data 256 end]]
set command_pins [concat cmd_valid cmd_ready [bits cmd_data 128]]
set status_pins [concat sts_valid sts_ready [bits sts_data 48] \
    mdi_valid mdi_ready [bits mdi_tag 11] [bits mdi_data 64] \
    mdo_valid mdo_ready [bits mdo_tag 11] [bits mdo_data 64]]
set south_pins [concat [bits scan_in 8] scan_en test_mode rst_n clk reg_clk reg_rst_n [bits scan_out 8] \
    reg_req reg_ack reg_write [bits reg_addr 16] [bits reg_wdata 32] [bits reg_rdata 32] \
    [lrange [bits scan_in 16] 0 7] [lrange [bits scan_out 16] 0 7]]

# west and east: the whole edge, the east with the same spacing in both outlines
place_edge $west_pins west $west_pin_layers [expr {$core_bottom + $pin_edge_margin}] [expr {$core_top - $pin_edge_margin}] 0
place_edge $east_pins east $east_pin_layers [expr {$core_bottom + $pin_edge_margin}] [expr {$core_top - $pin_edge_margin}] $die_width
# north: commands west of the macros, status and metadata over the metadata buffers and the
# channel west of them, clear of the eastern share
set east_share_edge [expr {$base_die_width * (1 - $revised_cut)}]
place_edge $command_pins north $north_pin_layers [expr {$core_left + $pin_edge_margin}] \
    [expr {$macros_west - $pin_edge_margin}] $die_height
place_edge $status_pins north $north_pin_layers [expr {$bank_rows_east + $pin_edge_margin}] \
    [expr {min($east_share_edge - $pin_edge_margin, $metadata_east + $metadata_channel)}] $die_height
# south: the window west of the macros, where the register port sits
place_edge $south_pins south $south_pin_layers [expr {$core_left + $pin_edge_margin}] \
    [expr {$macros_west - $pin_edge_margin}] 0

# anything left unplaced is an error
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the floorplan"
    }
}

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
