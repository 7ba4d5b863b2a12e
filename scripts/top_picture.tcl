# Top layout picture

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_DEF)

# Show a placed top with its M8 and M9 straps, or a routed one with its signal wires
set options {}
if {[info exists ::env(TOP_PICTURE_WIRES)]} {
    foreach layer {M1 V1} {
        lappend options -display_option [list "Layers/$layer" false]
    }
    foreach supply {Power Ground} {
        lappend options -display_option [list "Nets/$supply" false]
    }
    set width 1000
} else {
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        lappend options -display_option [list "Layers/$layer" false]
    }
    set width 2000
}
# Close-up of one area, in microns
if {[info exists ::env(TOP_PICTURE_AREA)]} {
    lappend options -area $::env(TOP_PICTURE_AREA)
}
save_image -width $width {*}$options $::env(TOP_PICTURE)
