# The last misses after the repairs are fractions of a picosecond, and sign-off's extraction reads up to about
# a picosecond apart from the flow's. Another threshold flavour of a cell on the path moves its delay a little
# with the same footprint and pins, so the wires and their extraction stay, and the ends within the margin get it.
proc flavor_master {inst step} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavor]} {
        return ""
    }
    # slowest to fastest
    set order {R L SL}
    set index [expr {[lsearch $order $flavor] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    [ord::get_db] findMaster $stem[lindex $order $index]
}

proc worst_of {delay corner {pins {}}} {
    set worst 1e6
    set arguments [list -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $pins]} {
        lappend arguments -to $pins
    }
    foreach path [find_timing_paths {*}$arguments] {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
    return $worst
}

# the clock gate or register at the end of a setup path is tried as well, since a clock gate's enable
# setup is about 20 ps shorter in the SLVT flavour than in RVT
proc path_cells {path with_end} {
    set cells {}
    set end [get_full_name [$path pin]]
    foreach pin [[$path path] pins] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} continue
        set inst [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst eq "NULL" || $inst in $cells} continue
        set master [[$inst getMaster] getName]
        if {$with_end && $name eq $end && [regexp {^(ICG|SDF|DFF)} $master]} {
            lappend cells $inst
            continue
        }
        if {[regexp {^(SDF|DFF|ICG|fakeram)} $master] || [string match clkbuf* [$inst getName]]} continue
        lappend cells $inst
    }
    return $cells
}

# try each cell on the path in the given direction, keeping a swap that helps the end and takes the other
# check neither below its margin nor below where it stood; a clock gate moves the clock of every register
# behind it and a register launches other paths, so for those the same check must hold over the whole
# design too
proc swap_along {path step delay corner other_delay other_corner} {
    set end [$path pin]
    set swaps 0
    foreach inst [path_cells $path [expr {$step > 0}]] {
        set before [worst_of $delay $corner $end]
        if {$before >= $::flavor_margin} break
        set gate [regexp {^(ICG|SDF|DFF)} [[$inst getMaster] getName]]
        set other_before [worst_of $other_delay $other_corner]
        if {$gate} {
            set same_before [worst_of $delay $corner]
        }
        set old [$inst getMaster]
        set new [flavor_master $inst $step]
        if {$new eq "" || $new eq "NULL"} continue
        $inst swapMaster $new
        set after [worst_of $delay $corner $end]
        set other_after [worst_of $other_delay $other_corner]
        set same_kept 1
        if {$gate} {
            set same_kept [expr {[worst_of $delay $corner] >= min($::flavor_margin, $same_before)}]
        }
        if {$after > $before && $other_after >= min($::flavor_margin, $other_before) && $same_kept} {
            incr swaps
        } else {
            $inst swapMaster $old
        }
    }
    return $swaps
}

extract_routed $build_dir/eco_flavors.spef
read_constraints_again
set flavor_swaps 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1] {
    if {[$path slack] * 1e12 < $flavor_margin} {
        incr flavor_swaps [swap_along $path -1 min fast max slow]
    }
}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1] {
    if {[$path slack] * 1e12 < $flavor_margin} {
        incr flavor_swaps [swap_along $path 1 max slow min fast]
    }
}
puts "eco: $flavor_swaps flavour swaps, setup [format %.2f [worst_of max slow]] ps, hold [format %.2f [worst_of min fast]] ps"
