# Clock tree preparation

# Estimate clock wires on M5, where the trunk runs
# The platform's clock wire (51 ohm/um) is close to M2, which made the
# stock tree twice as deep as it needs to be.
set_wire_rc -clock -layer M5

# Take the memories off core_clk until the register tree stands
# The tree builder gives macros a branch of their own, clocked well ahead
# of the registers, which costs hold buffers at every macro input.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} {
            continue
        }
        lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "Clock pins held back from the tree: [llength $::memory_clock_pins]"
