# Clock tree preparation

# Estimate clock wires on M5, where the trunk runs
# The platform's clock wire value (51 ohm/um) is far above M5's 19 ohm/um,
# and would make the tree deeper than it needs to be.
set_wire_rc -clock -layer M5

# Take the memories off core_clk until the register tree stands
# Left on, they can get a branch of their own, clocked ahead of the
# registers, which costs hold buffers at every memory input.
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
