# Top layout picture

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_DEF)

# Show the cells and partitions with the M8 and M9 straps only
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 2000 {*}$options $::env(TOP_PICTURE)
