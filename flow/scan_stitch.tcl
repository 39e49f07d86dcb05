set start global_place
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a clock pin, through gates, buffers and inverters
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
            set clock_pin [$driver findITerm CLK]
            if {$clock_pin eq "NULL"} {
                set clock_pin [$driver findITerm A]
            }
            if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
                set port [clock_port [$clock_pin getNet]]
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
# asynchronous port: then the flop that samples the net is a synchronizer's first stage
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

# flops by clock, and the synchronizers' first stages among them
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk reg_clk}} {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    dict lappend flops $clock $inst
    if {[first_stage $inst $clock]} {
        dict set first_stages [$inst getName] 1
    }
}

puts "synchronizer first stages, kept off the chain ends: [lsort [dict keys $first_stages]]"

proc centre {inst axis} {
    set box [$inst getBBox]
    expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}

# each chain runs north along the west half of its stripe and back south along the east half,
# so that both of its ends lie near the south pins
proc chain_order {insts} {
    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst [centre $inst x] [centre $inst y] }]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
}

set chains {}
set core_flops [lsort -integer -index 1 [lmap inst [dict get $flops clk] { list $inst [centre $inst x] }]]
set core_chains [expr {$scan_chains - 1}]
set count [llength $core_flops]
set chain 0
for {set stripe 0} {$stripe < $scan_chains} {incr stripe} {
    if {$stripe == $register_chain} continue
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $stripe [chain_order [lmap entry [lrange $core_flops $first $last] { lindex $entry 0 }]]
    incr chain
}
dict set chains $register_chain [chain_order [dict get $flops reg_clk]]

# a chain must not end on a synchronizer's first stage, whose output may feed nothing but the
# second stage and the chain
dict for {chain insts} $chains {
    set last [expr {[llength $insts] - 1}]
    set index $last
    while {$index > 0 && [dict exists $first_stages [[lindex $insts $index] getName]]} {
        incr index -1
    }
    if {$index != $last} {
        set insts [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]
    }
    dict set chains $chain $insts
}

# stitch: scan_in, then each flop's QN into the next SI, the last QN to scan_out
proc output_net {inst} {
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    $output getNet
}

set report [open $build_dir/scan_chains.txt w]
dict for {chain insts} $chains {
    set previous [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set buffer_input [expr {$driver eq "" ? "NULL" : [[$driver getInst] findITerm A]}]
    if {$buffer_input ne "NULL"} {
        $buffer_input connect $previous
    } else {
        $port disconnect
        $port connect $previous
    }
    set clock [clock_port [[[lindex $insts 0] findITerm CLK] getNet]]
    foreach inst $insts {
        puts $report "$chain $clock [$inst getName]"
    }
    puts "scan chain $chain: [llength $insts] flops on $clock"
}
close $report

# tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
