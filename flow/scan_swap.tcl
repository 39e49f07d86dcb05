set start pdn
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops become mux-scan flops of the same drive and threshold; flops with an asynchronous
# reset have no scan twin and stay out of the chains
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_flop_map $master]} {
        # the scan twin has two more pins, so the flop is built anew under its own name
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $master]] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[[$inst getMaster] isSequential]} {
        dict incr kept $master
    }
}
global_connect
puts "scan swap: $swapped flops swapped, not swapped: $kept"

write_db $build_dir/scan_swap.odb
write_def $build_dir/scan_swap.def
