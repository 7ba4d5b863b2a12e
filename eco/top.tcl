# Kit update ECO of the top, on the ECO partition's views

source [file join [file dirname [info script]] common.tcl]
file mkdir $::env(ECO_OUT)

# Read the frozen top under the updated layer RC
# The partitions' timing comes from the clock tree views made from the ECO
# partition's views, read with the libraries, and the session names them.
# Their abstract, whose pins and outline are unchanged, stays the frozen
# database's.
read_design
set banned [banned_cells]
set_dont_use [concat $::env(ECO_DONT_USE) $banned]
set frozen [snapshot]
puts "eco: [banned_instances $banned] banned instances in the frozen top"

# Time the frozen top with the ECO partitions on the updated rules
extract_and_time frozen

# Replace the banned cells, place and route them
set slvt_cap 32
remove_fillers
global_route -start_incremental
replace_banned $banned
place_changed $frozen
estimate_parasitics -placement
limit_slvt $slvt_cap
repair_design -slew_margin 10 -cap_margin 10
place_changed $frozen
reroute $frozen

# Repair setup and hold on extracted wires until both corners close
# The margins are the top flow's own.
set setup_margin 10
set hold_margin 10
set round 0
while {1} {
    lassign [extract_and_time round_$round] setup hold
    if {$setup >= 0 && $hold >= 0} {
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
