# libraries, the stage's start database and the functional constraints
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
# placement times the slow corner alone; the clock tree and routing add the fast one for hold
if {[info exists corners] && "fast" in $corners} {
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

if {$start eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $design_top
} else {
    read_db $build_dir/$start.odb
}

set_dont_use $dont_use
source $platform_dir/setRC.tcl
source flow/constraints.tcl

# options of the layout tool's own, which stay with the tools
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Extraction of the routed layout into the timer, for each loaded corner. The technology LEF gives the cut
# layers no resistance, so they take the kit's RC values (ohms) first, or every via would extract as a short.
proc extract_routed {spef} {
    global platform_dir corners
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [$tech findLayer $layer] setResistance $ohms
    }
    set extract_options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : {}}]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Port budgets count from the registers' mean clock arrival, which the constraints find as they are read.
# Read before any parasitics, they took a reference register by arrivals without wires: on run 34's routed
# layout that put the inputs 17 ps late for hold against sign-off, which missed hold at every corner while the
# flow read +1.2 ps. Each stage reads them again once its estimate or extraction is in.
proc read_constraints_again {} {
    uplevel #0 {
        source flow/constraints.tcl
        set_propagated_clock [all_clocks]
    }
}

# The input ports keep their buffers: the repairs otherwise move loads onto a port's own net (run 21 left
# in_tag[2], in_valid and sts_ready driving logic directly, which sign-off's electrical check fails).
proc keep_port_buffers {} {
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] ni {clk reg_clk}} {
            set_dont_touch [get_nets -of_objects $port]
        }
    }
}
