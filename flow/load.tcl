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
