# A placed floorplan that breaks one rule of each kind, for the floorplan check to fail on.
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CASE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# a context macro flipped upside down, and an expansion macro pushed to the east edge
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {u_context.*g_bank\\?\[0\\?\]} $name]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
    }
    if {[regexp {u_expansion.*g_bank\\?\[1\\?\]} $name]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$die xMax] - [$box getDX]}] [$box yMin]
    }
}

# a flop in the keep-out
set centre_x [expr {round(([$die xMax] / 3.0))}]
set centre_y [expr {round([$die yMax] / 2.0)}]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation $centre_x $centre_y
        break
    }
}

# a north port in the eastern share
place_pin -pin_name cmd_valid -layer M5 -location [list [expr {[$die xMax] / double($dbu) - 2}] [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary

# a chain cut open
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

write_def $::env(CASE_OUT)
