# Drain region release

# The region keeps other cells out of the east strip, so global placement put
# the result ports' buffers west of it. Set each beside its pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
    if {![string match res_* [$port getName]]} {
        continue
    }
    set iterms [[$port getNet] getITerms]
    if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    set box [$inst getBBox]
    lassign [$port getFirstPinLocation] found x y
    $inst setLocation [expr {[$core xMax] - [$box dx]}] [expr {$y - [$box dy] / 2}]
    incr moved
}

# Drop the region, so that the tree and the repairs can place their cells among the drain's
foreach group [$block getGroups] {
    if {[$group getName] eq "drain"} {
        odb::dbGroup_destroy $group
    }
}
foreach region [$block getRegions] {
    if {[$region getName] eq "drain_strip"} {
        odb::dbRegion_destroy $region
    }
}
puts "Moved $moved result port buffers beside their pins and dropped the drain region"
