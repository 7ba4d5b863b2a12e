# Top power grid

source [file join [file dirname [info script]] bumps.tcl]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# Rails, and M5 and M6 straps at the partition's M6 pitch
# The top's own cells draw about 4 mW over the strips and the spine, far less
# for their area than a partition, so M5 stays wider apart than the
# partition's 1.08 um. At sign-off (signoff_1_3) they dropped at most 0.75%
# on VDD and 0.83% on VSS, against 1.28% and 1.25% at the partitions' pins.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 0.513

# M7 straps over the whole die, partitions included. Each partition draws about
# 50 mW, and at the first pitch of 5.4 um the drop at their pins read 1.8% on VDD
# and 2.0% on VSS. The straps are at the rule's widest odd multiple of 32 nm.
add_pdn_stripe -grid top -layer M7 -width 0.608 -spacing 0.472 -pitch 2.16 -offset 1.35

# M8 and M9 straps, five of each rail's to a bump row or column
# They carry no signals, so they are as wide as the rule allows. At 1.6 um the
# drop at the partitions was 1.48% on VDD, with no room for the kit update.
foreach net {VDD VSS} {
    lassign $bump_origin($net) bump_x bump_y
    for {set strap 0} {$strap < $bump_straps} {incr strap} {
        set shift [expr {($strap - ($bump_straps - 1) / 2.0) * $bump_strap_pitch}]
        set offset_x [expr {fmod($bump_x + $shift - $core_x + $bump_pitch, $bump_pitch)}]
        set offset_y [expr {fmod($bump_y + $shift - $core_y + $bump_pitch, $bump_pitch)}]
        add_pdn_stripe -grid top -layer M9 -nets $net -width $bump_strap_width -pitch $bump_pitch -offset $offset_x
        add_pdn_stripe -grid top -layer M8 -nets $net -width $bump_strap_width -pitch $bump_pitch -offset $offset_y
    }
}

# One more VSS strap on M8 and M9 in each gap between the bands, clear of every
# pad. VSS has 36 bumps to VDD's 50 and none in the outer 50 um of the die, and
# the outer partitions read 1.8% of VSS drop without these.
lassign $bump_origin(VSS) bump_x bump_y
foreach side {-1 1} {
    set shift [expr {$side * $bump_pitch / 4.0}]
    set offset_x [expr {fmod($bump_x + $shift - $core_x + $bump_pitch, $bump_pitch)}]
    set offset_y [expr {fmod($bump_y + $shift - $core_y + $bump_pitch, $bump_pitch)}]
    add_pdn_stripe -grid top -layer M9 -nets VSS -width $bump_strap_width -pitch $bump_pitch -offset $offset_x
    add_pdn_stripe -grid top -layer M8 -nets VSS -width $bump_strap_width -pitch $bump_pitch -offset $offset_y
}

# Vias, with cut pitches that keep the V6 and V8 arrays legal
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions, fed from the M7 straps at their M6 supply pins
define_pdn_grid -name partitions -macro -cells {mpe_partition} -halo {1.08 0.54} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
