# ==========================================================================
# crossing_bad_def.tcl  Late clock on one AXI launch register
# ==========================================================================
# Writes a copy of a DEF in which the clock of one register that only
# launches into core_clk comes through eight more buffers. The crossing
# skew check must fail on the copy.

source [file join [file dirname [info script]] .. flow kit.tcl]

read_kit_lef
read_def $::env(DESIGN_DEF)

set block [ord::get_db_block]
set target ""
foreach inst [$block getInsts] {
    if {[regexp {^u_axi_slave\.request_data\\?\[0\\?\]} [$inst getName]]} { set target $inst }
}
if {$target eq ""} { error "crossing_bad_def: no u_axi_slave.request_data\[0\] register" }
set clock_term [$target findITerm CLK]
set clock_net [$clock_term getNet]
if {$clock_net eq "NULL"} { error "crossing_bad_def: [$target getName] has no clock net" }
puts "crossing_bad_def: [$target getName] on [$clock_net getName]"

# Buffer chain
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set location [$target getLocation]
$clock_term disconnect
set driver_net $clock_net
for {set stage 0} {$stage < 8} {incr stage} {
    set buffer [odb::dbInst_create $block $master crossing_bad_buffer_$stage]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block crossing_bad_net_$stage]
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set driver_net $net
}
$clock_term connect $driver_net

write_def $::env(BAD_DEF)
puts "crossing_bad_def: wrote $::env(BAD_DEF)"
