# A routed layout that breaks the routed rules, for the floorplan check to fail on: a wire on M3
# across the keep-out, a wire on M8, and more than a third of the cells swapped to SLVT.
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CASE_IN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# a net with a wire through the keep-out's centre and another one above M7
set centre_x [expr {round([$die xMax] / 3.0)}]
set centre_y [expr {round([$die yMax] / 2.0)}]
set net [odb::dbNet_create $block keepout_probe]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $centre_x [expr {$centre_y - 2 * $dbu}]
$encoder addPoint $centre_x [expr {$centre_y + 2 * $dbu}]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [expr {$centre_x + 20 * $dbu}] $centre_y
$encoder addPoint [expr {$centre_x + 40 * $dbu}] $centre_y
$encoder end

# every RVT cell that has an SLVT twin takes it
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_R$} $name -> base]} continue
    set twin [[ord::get_db] findMaster ${base}_SL]
    if {$twin ne "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "broken routing: probe wires on M3 and M8, $swapped cells swapped to SLVT"

write_def $::env(CASE_OUT)
