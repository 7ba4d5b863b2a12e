# Netlist from a placed or routed DEF

suppress_message ORD 2011

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)
set block [ord::get_db_block]

# Leave out taps, fillers and decaps, which have no function
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_VERILOG)
puts "netlist: wrote $::env(NETLIST_VERILOG) from $::env(NETLIST_DEF), without [llength $physical] physical cell types"
