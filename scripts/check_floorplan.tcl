source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {passed rule detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $rule: $detail"
    if {!$passed} {
        incr ::failures
    }
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc overlaps {box rect} {
    lassign $rect x1 y1 x2 y2
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# outline from the flow's settings
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
# an outline sized from the netlist has its base width from the DEF, or in the revised outline
# from the revised width and the cut
if {$base_core_width eq "auto"} {
    set base_die_width [expr {$outline eq "revised" ? $die_width / (1 - $revised_cut) : $die_width}]
    set base_die_width [expr {round($base_die_width / 0.054) * 0.054}]
    set revised_die_width [expr {floor($base_die_width * (1 - $revised_cut) / 0.054) * 0.054}]
    puts "NOTE outline: die [format %.3f $die_width] x [format %.3f $die_height] um, sized from the netlist before freeze"
} else {
    set base_die_width [expr {round($base_core_width / 0.054) * 0.054 + 2 * $core_margin}]
    set revised_die_width [expr {floor($base_die_width * (1 - $revised_cut) / 0.054) * 0.054}]
    set expected_width [expr {$outline eq "revised" ? $revised_die_width : $base_die_width}]
    result [expr {abs($die_width - $expected_width) < 0.01}] outline \
        "die [format %.3f $die_width] x [format %.3f $die_height] um, $outline outline of the settings [format %.3f $expected_width] um wide"
}
# the eastern share is that of the base die, which the revised outline gives away
set east_share_edge [expr {$base_die_width * (1 - $revised_cut)}]
set macro_east_limit [expr {$revised_die_width - $macro_east_clearance}]

# the plan counts utilization on the netlist with its scan flops, before the clock tree and repair;
# timing-driven global placement already sizes and buffers, so utilization is judged alone on the
# database after the scan swap, and the other rules on the legal placement
set utilization_only [expr {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION)}]

# keep-out, at absolute coordinates of the base outline
set keepout [lmap value [list \
    [expr {$base_die_width / 3.0 - $keepout_size / 2}] [expr {$die_height / 2.0 - $keepout_size / 2}] \
    [expr {$base_die_width / 3.0 + $keepout_size / 2}] [expr {$die_height / 2.0 + $keepout_size / 2}]] {
    expr {round($value * $dbu)}
}]
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
# a revised outline sized from the netlist gives the base width back to one site, a third of it here
set slack [expr {round(0.02 * $dbu)}]

if {!$utilization_only} {
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $keepout_left + $slack && [$box yMin] <= $keepout_bottom
            && [$box xMax] >= $keepout_right - $slack && [$box yMax] >= $keepout_top} {
            set covered 1
        }
    }
    result $covered keepout_blockage "hard placement blockage over [lmap v $keepout { um $v }]"

    set blocked_layers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $keepout_left + $slack && [$box yMin] <= $keepout_bottom
            && [$box xMax] >= $keepout_right - $slack && [$box yMax] >= $keepout_top} {
            lappend blocked_layers [[$box getTechLayer] getName]
        }
    }
    set missing [lmap layer {M1 M2 M3 M4} { expr {$layer in $blocked_layers ? [continue] : $layer} }]
    result [expr {![llength $missing]}] keepout_routing "routing blockages on M1 to M4, missing: [expr {[llength $missing] ? $missing : "none"}]"

    set intruders {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $keepout]} {
            lappend intruders [$inst getName]
        }
    }
    result [expr {![llength $intruders]}] keepout_cells "[llength $intruders] instances inside: [lrange $intruders 0 4]"

    set rows_inside 0
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keepout]} {
            incr rows_inside
        }
    }
    result [expr {$rows_inside == 0}] keepout_rows "$rows_inside rows enter it"

    # no supply shape below M5, vias up to V4 included
    set power_shapes 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    set level [[$via getBottomLayer] getRoutingLevel]
                } else {
                    set level [[$shape getTechLayer] getRoutingLevel]
                }
                if {$level >= 1 && $level <= 4 && [overlaps $shape $keepout]} {
                    incr power_shapes
                }
            }
        }
    }
    result [expr {$power_shapes == 0}] keepout_power "$power_shapes supply shapes below M5 inside it"
}

# macros
set macro_area 0
set macro_faults {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        lappend macro_faults "$name is $orient"
    }
    if {[um [$box xMax]] > $east_share_edge + 1e-6} {
        lappend macro_faults "$name reaches into the eastern share, to [format %.2f [um [$box xMax]]] um"
    } elseif {[um [$box xMax]] > $macro_east_limit + 1e-6} {
        lappend macro_faults "$name ends within $macro_east_clearance um of the revised east edge"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus]"
    }
}
if {!$utilization_only} {
    result [expr {$macro_count == 30}] macro_count "$macro_count macros"
    result [expr {![llength $macro_faults]}] macro_placement "R0 or MY, west of [format %.2f $macro_east_limit] um: [expr {[llength $macro_faults] ? [lrange $macro_faults 0 5] : "all"}]"
}

# utilization: standard cells and taps over the core less macros and the keep-out
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area - $keepout_size * $keepout_size}]
set utilization [expr {$cell_area / $free_area}]
set bounds [dict get $utilization_range $outline]
set message "[format %.1f [expr {100 * $utilization}]]% ([format %.0f $cell_area] of [format %.0f $free_area] um2), bounds [lmap b $bounds { format %.0f [expr {100 * $b}] }]%"
if {$utilization_only} {
    # a miss listed in the pending list is reported there and not counted, as in the flow gate, and
    # a listed row that the layout meets fails, so that it goes
    set pending_path [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
    set pending_reason ""
    set handle [open $pending_path]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^floorplan_utilization\s+(.+)$} $line -> reason]} {
            set pending_reason $reason
        }
    }
    close $handle
    set within [expr {$utilization >= [lindex $bounds 0] && $utilization <= [lindex $bounds 1]}]
    if {!$within && $pending_reason ne ""} {
        puts "PENDING utilization: $message ($pending_reason)"
    } elseif {$within && $pending_reason ne ""} {
        result 0 utilization "$message, within the bounds, so its pending row must go"
    } else {
        result $within utilization $message
    }
} else {
    puts "NOTE utilization: $message, after repair, so not held to the bounds"
}

if {$utilization_only} {
    exit [expr {$failures ? 1 : 0}]
}

# pins by edge and layer
proc edge_of {name} {
    switch -glob -- $name {
        in_* { return west }
        out_* { return east }
        cmd_* - sts_* - mdi_* - mdo_* { return north }
        default { return south }
    }
}
set pin_faults {}
set layer_count {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge [edge_of $name]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend pin_faults "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [expr {$x < 1 ? "west" : $x > $die_width - 1 ? "east" : $y < 1 ? "south" : $y > $die_height - 1 ? "north" : "inside"}]
    if {$side ne $edge} {
        lappend pin_faults "$name on the $side edge"
    }
    if {$layer ni [set ${edge}_pin_layers]} {
        lappend pin_faults "$name on $layer"
    }
    if {$edge in {north south} && $x > $east_share_edge} {
        lappend pin_faults "$name at [format %.2f $x] um, in the eastern share"
    }
    dict incr layer_count "$edge $layer"
}
result [expr {![llength $pin_faults]}] pins "edges, layers and the eastern share: [expr {[llength $pin_faults] ? [lrange $pin_faults 0 5] : "all ports"}]"
set balance {}
foreach edge {west east north south} {
    lassign [set ${edge}_pin_layers] lower upper
    set low [expr {[dict exists $layer_count "$edge $lower"] ? [dict get $layer_count "$edge $lower"] : 0}]
    set high [expr {[dict exists $layer_count "$edge $upper"] ? [dict get $layer_count "$edge $upper"] : 0}]
    if {abs($low - $high) > 4} {
        lappend balance "$edge $lower $low, $upper $high"
    }
}
result [expr {![llength $balance]}] pin_layers "alternating layers: [expr {[llength $balance] ? $balance : "balanced on every edge"}]"

# scan chains, traced through the netlist from scan_in to scan_out
proc clock_port {net} {
    if {[info exists ::clock_of($net)]} {
        return $::clock_of($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set port [clock_port [$input getNet]]
                    break
                }
            }
        }
    }
    set ::clock_of($net) $port
}

# the data pins that a flop's output reaches within two gates, or "other" where it reaches
# anything but flops and the scan chain; a synchronizer's first stage reaches the second stage's
# data pin alone
proc forward_sinks {net depth} {
    set sinks {}
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            return other
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isSequential]} {
            if {$pin eq "D"} {
                lappend sinks [$inst getName]
            } elseif {$pin ni {SI SE}} {
                lappend sinks other
            }
        } elseif {$depth >= 2 || [[$inst getMaster] isBlock]} {
            lappend sinks other
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend sinks {*}[forward_sinks [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    lsort -unique $sinks
}

proc first_stage {inst clock} {
    set sinks [forward_sinks [[$inst findITerm QN] getNet] 0]
    expr {[llength $sinks] == 1 && $sinks ne "other"
        && [samples_foreign [[$inst findITerm D] getNet] $clock 0]}
}

# whether the logic a few gates ahead of this net holds a flop of another clock or an
# asynchronous port, as at a synchronizer's first stage
proc samples_foreign {net clock depth} {
    if {$net eq "NULL" || $depth > 3} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::asynchronous_ports} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set clock_pin [$driver findITerm CLK]
        if {[[$driver getMaster] isSequential] && $clock_pin ne "NULL"} {
            return [expr {[clock_port [$clock_pin getNet]] ne $clock}]
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [samples_foreign [$input getNet] $clock [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# the driver behind a net, back through the buffers and inverters that repair puts in (clock
# inverters among them): a flop, a port or another cell, with the count of inverters on the way
proc driver_of {net {inverted 0}} {
    if {$net eq "NULL"} {
        return [list "" $inverted]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port:[$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
            return [driver_of [[$inst findITerm A] getNet] [expr {$inverted + ($kind in {INV CKINV})}]]
        }
        return [list [$inst getName] $inverted]
    }
    return [list "" $inverted]
}

# each scan flop's predecessor on its chain
set successors {}
set chain_faults {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [driver_of [[$inst findITerm SI] getNet]] source inverted
    if {$inverted % 2} {
        lappend chain_faults "[$inst getName] takes its scan input inverted"
    }
    dict lappend successors $source $inst
}

set on_chain {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set clocks {}
    set length 0
    set last ""
    set source "port:scan_in\[$chain\]"
    while {[dict exists $successors $source]} {
        set next [dict get $successors $source]
        if {[llength $next] > 1} {
            lappend chain_faults "chain $chain forks after $source"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $on_chain [$flop getName]]} {
            lappend chain_faults "chain $chain loops at [$flop getName]"
            break
        }
        dict set on_chain [$flop getName] $chain
        dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
        set last $flop
        set source [$flop getName]
        incr length
    }
    # the chain ends at scan_out, straight or through buffers
    lassign [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] end inverted
    if {$last eq "" || $end ne [$last getName] || $inverted % 2} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    set clocks [dict keys $clocks]
    if {[llength $clocks] != 1} {
        lappend chain_faults "chain $chain mixes clocks: $clocks"
    } elseif {($chain == $register_chain) != ([lindex $clocks 0] eq "reg_clk")} {
        lappend chain_faults "chain $chain is clocked by $clocks"
    }
    # its last flop is no synchronizer's first stage
    if {$last ne "" && [first_stage $last [lindex $clocks 0]]} {
        lappend chain_faults "chain $chain ends on [$last getName], a synchronizer's first stage"
    }
    puts "NOTE chain $chain: $length flops on $clocks"
}
set unchained {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        lappend unchained [$inst getName]
    }
}
if {[llength $unchained]} {
    lappend chain_faults "[llength $unchained] scan flops on no chain: [lrange $unchained 0 3]"
}
result [expr {![llength $chain_faults]}] scan_chains "$scan_chains chains, reg_clk alone on chain $register_chain: [expr {[llength $chain_faults] ? [lrange $chain_faults 0 5] : "all flops stitched"}]"

# routing layers: the settings and any wire in the layout stay on M1 to M7
set allowed {M1 M2 M3 M4 M5 M6 M7}
set layer_faults {}
foreach range [list $signal_layers $clock_layers] {
    foreach layer [split $range -] {
        if {$layer ni $allowed} {
            lappend layer_faults "setting $range"
        }
    }
}
# wires of signal nets in the DEF, which the router writes as ROUTED and NEW segments, vias and
# patches. On the routed design every wire and via on M1 to M4 is also held out of the keep-out,
# widened by the widest of those wires, since the DEF gives centre lines.
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
set margin [tcl::mathfunc::max {*}[lmap layer {M1 M2 M3 M4} { [$tech findLayer $layer] getWidth }]]
set shapes 0
set high_wires 0
set via_names {}
set keepout_wires 0
set keepout_nets {}
set net ""
set def [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} { set in_nets 0 }
    if {!$in_nets} continue
    regexp {^\s*- (\S+)} $line -> net
    if {![regexp {(?:ROUTED|NEW) (\S+) (.*)$} $line -> layer rest]} continue
    incr shapes
    if {$layer in {M8 M9 Pad}} {
        incr high_wires
    }
    if {[regexp {\)\s+(\w+)\s*;?\s*$} $rest -> via]} {
        dict set via_names $via 1
    }
    if {!$routed || $layer ni {M1 M2 M3 M4}} continue
    if {[regexp {\( (\S+) (\S+)[^)]*\) RECT \( (\S+) (\S+) (\S+) (\S+) \)} $rest -> x y left bottom right top]} {
        set box [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
    } else {
        set xs {}
        set ys {}
        foreach {- point_x point_y} [regexp -all -inline {\( (\S+) (\S+)} $rest] {
            if {$point_x ne "*"} { set x $point_x }
            if {$point_y ne "*"} { set y $point_y }
            lappend xs $x
            lappend ys $y
        }
        set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
            [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    }
    lassign $box x1 y1 x2 y2
    if {$x1 < $keepout_right && $x2 > $keepout_left && $y1 < $keepout_top && $y2 > $keepout_bottom} {
        incr keepout_wires
        dict set keepout_nets $net 1
    }
}
close $def
if {$high_wires} {
    lappend layer_faults "$high_wires signal shapes above M7"
}
# the layers of each via that the nets use, which the DEF line does not give
foreach name [dict keys $via_names] {
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
        set via [$block findVia $name]
    }
    if {$via eq "NULL"} {
        lappend layer_faults "via $name is in neither the technology nor the design"
    } elseif {[[$via getTopLayer] getName] ni $allowed || [[$via getBottomLayer] getName] ni $allowed} {
        lappend layer_faults "via $name reaches [[$via getTopLayer] getName]"
    }
}
result [expr {![llength $layer_faults]}] routing_layers "signals on $signal_layers, clocks on $clock_layers: [expr {[llength $layer_faults] ? $layer_faults : "within M1 to M7"}]"

if {$routed} {
    result [expr {$shapes > 0 && $keepout_wires == 0}] keepout_wires \
        "$keepout_wires of $shapes signal wires and vias on M1 to M4 inside it[expr {$keepout_wires ? ", nets: [lrange [dict keys $keepout_nets] 0 4]" : ""}]"

    # threshold flavours of the standard cells; taps, fillers and decaps are not counted
    set slvt_share_limit 0.35
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr cells
        if {[string match *_SL $master]} {
            incr slvt
        }
    }
    set share [expr {$cells ? double($slvt) / $cells : 1.0}]
    result [expr {$cells > 0 && $share <= $slvt_share_limit}] slvt_share \
        "[format %.1f [expr {100 * $share}]]% of $cells cells are SLVT, at most [format %.0f [expr {100 * $slvt_share_limit}]]%"
}

if {$failures} {
    puts "floorplan check: $failures rules failed"
    exit 1
}
puts "floorplan check: all rules passed"
