# Kit update ECO of the partition

source [file join [file dirname [info script]] common.tcl]
file mkdir $::env(ECO_OUT)

# Read the frozen partition under the updated layer RC
read_design
set banned [banned_cells]
set_dont_use [concat $::env(ECO_DONT_USE) $banned]
set frozen [snapshot]
puts "eco: [banned_instances $banned] banned instances in the frozen partition"

# Time the frozen partition on the updated rules
extract_and_time frozen

# Replace the banned cells and place the new ones
remove_fillers
global_route -start_incremental
replace_banned $banned
place_changed $frozen

# Repair slew on estimated wires, then route
# Placement estimates read setup about 100 ps worse than the extracted wires,
# and repair on them resized ten thousand cells, so timing is repaired only
# on extracted wires.
set slvt_cap 32
estimate_parasitics -placement
limit_slvt $slvt_cap
repair_design -slew_margin 10 -cap_margin 10
place_changed $frozen
reroute $frozen

# Repair setup and hold on extracted wires until both corners close
# Hold aims at 12 ps for the partition's 10 ps margin, because the sign-off
# extraction reads a few ps apart from the router's.
set setup_margin 5
set hold_margin 12
set round 0
while {1} {
    lassign [extract_and_time round_$round] setup hold
    if {$setup >= 0 && $hold >= 10} {
        break
    }
    if {$round >= 4} {
        puts "eco: timing is still open after $round rounds on extracted wires"
        break
    }
    incr round
    repair_round $frozen $setup_margin $hold_margin $slvt_cap
}

finish_layout $frozen
report_changes $frozen $banned $::env(ECO_OUT)/changes.txt
