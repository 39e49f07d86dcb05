# A routed database with a flop and a macro cut off their clock, for the clock skew check to fail on.
source flow/settings.tcl

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set flop ""
set macro ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$flop eq "" && [string match SDFH* [$master getName]]} {
        set flop $inst
        [$inst findITerm CLK] disconnect
    }
    if {$macro eq "" && [$master isBlock]} {
        set macro $inst
        [$inst findITerm clk] disconnect
    }
}
puts "broken clock: [$flop getName] and [$macro getName] have no clock"

write_db $::env(CASE_OUT)
