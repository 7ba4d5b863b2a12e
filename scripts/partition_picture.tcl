# Partition layout picture

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show the cells, macros and the wires on M4 to M6
# At this scale the supply straps, fill, pins and short wires of M1 to M3
# would cover everything else.
set hidden {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Misc/Instances/Pins Misc/Instances/Names Layers/M1 Layers/M2 Layers/M3}
set options {}
foreach group $hidden {
    lappend options -display_option [list $group false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
puts "Wrote $::env(PICTURE_FILE)"
