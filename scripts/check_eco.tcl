# Kit update ECO targets

set slvt_limit 32.0
set levels {mpe_partition mpe_top}
set level_key [dict create mpe_partition PARTITION mpe_top TOP]
set expected_macros [dict create mpe_partition 5 mpe_top 8]

# Find every input before reading any
set missing {}
foreach name {BANNED PARTITION_FROZEN PARTITION_DEF PARTITION_NETLIST PARTITION_CHANGES
              TOP_FROZEN TOP_DEF TOP_NETLIST TOP_CHANGES} {
    set variable ECO_CHECK_$name
    if {![info exists env($variable)] || $env($variable) eq ""} {
        lappend missing "$variable is not set"
    } elseif {![file isfile $env($variable)] || ![file readable $env($variable)]} {
        lappend missing "$env($variable) ($variable)"
    }
}
if {[llength $missing]} {
    foreach entry $missing {
        puts "eco check: missing input $entry"
    }
    puts "eco check: FAIL, [llength $missing] inputs missing"
    exit 1
}

proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Read a DEF's units and components, each with its master, place and orientation
proc read_def_file {path} {
    set text [read_file $path]
    if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> dbu]} {
        error "$path has no UNITS DISTANCE MICRONS line"
    }
    if {![regexp -indices {\nCOMPONENTS\s+(\d+)\s*;} $text header count_range]} {
        error "$path has no COMPONENTS section"
    }
    set declared [string range $text {*}$count_range]
    set end [string first "\nEND COMPONENTS" $text [lindex $header 1]]
    if {$end < 0} {
        error "$path has no END COMPONENTS"
    }
    set components [dict create]
    foreach entry [split [string range $text [expr {[lindex $header 1] + 1}] $end] ";"] {
        if {[string trim $entry] eq ""} {
            continue
        }
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*)$} $entry -> name master rest]} {
            error "$path: cannot read the component entry '[string trim $entry]'"
        }
        set x ""
        set y ""
        set orient ""
        set status UNPLACED
        regexp {\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> status x y orient
        dict set components $name [list $master $x $y $orient $status]
    }
    if {[dict size $components] != $declared} {
        error "$path declares $declared components and lists [dict size $components]"
    }
    return [list $dbu $components]
}

# Read the instances of a netlist, counted by cell name
proc read_netlist {path level} {
    set text [read_file $path]
    if {![regexp -line "^\\s*module\\s+$level\\M" $text]} {
        error "$path holds no module $level"
    }
    set masters [dict create]
    set count 0
    foreach {line master instance} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(} $text] {
        if {$master in {module input output inout wire assign}} {
            continue
        }
        dict incr masters $master
        incr count
    }
    if {$count == 0} {
        error "$path holds no instance"
    }
    return [list $masters $text]
}

proc is_banned {master banned} {
    expr {[dict exists $banned $master] || [regexp {^XN?OR2} $master]}
}

proc is_macro {master} {
    expr {![regexp {_ASAP7_75t_(R|L|SL)$} $master]}
}

set results {}
set item_failures [dict create banned 0 macros 0 slvt 0 changes 0]
proc result {item label level figure limit ok} {
    global results item_failures
    lappend results [list $label $level $figure $limit [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} {
        dict incr item_failures $item
    }
}

if {[catch {
    # Read the banned list
    set banned [dict create]
    foreach line [split [read_file $env(ECO_CHECK_BANNED)] \n] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {![regexp {^[A-Za-z0-9_]+$} $line]} {
            error "$env(ECO_CHECK_BANNED): cannot read the line '$line'"
        }
        dict set banned $line 1
    }
    if {[dict size $banned] == 0} {
        error "$env(ECO_CHECK_BANNED) lists no cell"
    }
    puts "eco check: $env(ECO_CHECK_BANNED) bans [dict size $banned] cells, and XOR2 and XNOR2 of every size and Vt are banned"

    # Read both layouts and the netlist of each level
    foreach level $levels {
        set key [dict get $level_key $level]
        lassign [read_def_file $env(ECO_CHECK_${key}_FROZEN)] frozen_dbu frozen_components
        puts "eco check: $level frozen $env(ECO_CHECK_${key}_FROZEN), [dict size $frozen_components] components"
        lassign [read_def_file $env(ECO_CHECK_${key}_DEF)] eco_dbu eco_components
        puts "eco check: $level ECO $env(ECO_CHECK_${key}_DEF), [dict size $eco_components] components"
        if {$frozen_dbu != $eco_dbu} {
            error "$level: the frozen DEF has $frozen_dbu units a micron and the ECO DEF $eco_dbu"
        }
        lassign [read_netlist $env(ECO_CHECK_${key}_NETLIST) $level] netlist_masters text
        set instances 0
        dict for {master count} $netlist_masters {
            incr instances $count
        }
        puts "eco check: $level ECO netlist $env(ECO_CHECK_${key}_NETLIST), $instances instances"
        dict set frozen $level $frozen_components
        dict set eco $level $eco_components
        dict set netlist $level $netlist_masters
        dict set netlist_text $level $text
    }

    # Count banned instances by cell name in each ECO DEF and netlist
    foreach level $levels {
        set in_def [dict create]
        dict for {name entry} [dict get $eco $level] {
            set master [lindex $entry 0]
            if {[is_banned $master $banned]} {
                dict incr in_def $master
            }
        }
        set in_netlist [dict create]
        dict for {master count} [dict get $netlist $level] {
            if {[is_banned $master $banned]} {
                dict incr in_netlist $master $count
            }
        }
        set def_count 0
        dict for {master count} $in_def {
            puts "eco check: $level DEF holds $count $master"
            incr def_count $count
        }
        set netlist_count 0
        dict for {master count} $in_netlist {
            puts "eco check: $level netlist holds $count $master"
            incr netlist_count $count
        }

        # A banned name anywhere else in the netlist is a line that the check cannot read.
        set mentions [regexp -all {\mXN?OR2[A-Za-z0-9_]*} [dict get $netlist_text $level]]
        foreach name [dict keys $banned] {
            if {![regexp {^XN?OR2} $name]} {
                incr mentions [regexp -all "\\m$name\\M" [dict get $netlist_text $level]]
            }
        }
        if {$mentions != $netlist_count} {
            error "$level netlist names banned cells $mentions times, of which $netlist_count are instances"
        }
        result banned "banned" $level "$def_count in DEF, $netlist_count in netlist" "0" \
            [expr {$def_count == 0 && $netlist_count == 0}]
    }

    # Compare each macro's master, place and orientation with the frozen layout
    foreach level $levels {
        set expected [dict get $expected_macros $level]
        set frozen_macros [dict filter [dict get $frozen $level] script {name entry} {is_macro [lindex $entry 0]}]
        set eco_macros [dict filter [dict get $eco $level] script {name entry} {is_macro [lindex $entry 0]}]
        set same 0
        dict for {name entry} $frozen_macros {
            lassign $entry master x y orient status
            if {$status eq "UNPLACED"} {
                puts "eco check: $level frozen macro $name is not placed"
            } elseif {![dict exists $eco_macros $name]} {
                puts "eco check: $level macro $name ($master) is missing from the ECO"
            } elseif {[dict get $eco_macros $name] ne $entry} {
                lassign [dict get $eco_macros $name] new_master new_x new_y new_orient new_status
                puts "eco check: $level macro $name is $new_master $new_status at ($new_x $new_y) $new_orient, frozen $master $status at ($x $y) $orient"
            } else {
                incr same
            }
        }
        dict for {name entry} $eco_macros {
            if {![dict exists $frozen_macros $name]} {
                puts "eco check: $level macro $name ([lindex $entry 0]) is not in the frozen layout"
            }
        }
        set count [dict size $frozen_macros]
        result macros "macros" $level "$same of $count as frozen, [dict size $eco_macros] in ECO" "$expected as frozen" \
            [expr {$count == $expected && $same == $expected && [dict size $eco_macros] == $expected}]
    }

    # Count SLVT cells, leaving out taps, fill and macros
    foreach level $levels {
        set cells 0
        set slvt 0
        set copies 0
        dict for {name entry} [dict get $eco $level] {
            set master [lindex $entry 0]
            if {$master eq "mpe_partition"} {
                incr copies
            }
            if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [is_macro $master]} {
                continue
            }
            incr cells
            if {[regexp {_ASAP7_75t_SL$} $master]} {
                incr slvt
            }
        }
        dict set slvt_counts $level [list $cells $slvt $copies]
        if {$cells == 0} {
            error "$level ECO DEF holds no standard cell"
        }
        set share [expr {100.0 * $slvt / $cells}]
        result slvt "SLVT share" $level [format "%.2f%% (%d of %d)" $share $slvt $cells] [format "<= %.0f%%" $slvt_limit] \
            [expr {$share <= $slvt_limit}]
    }
    lassign [dict get $slvt_counts mpe_partition] partition_cells partition_slvt
    lassign [dict get $slvt_counts mpe_top] top_cells top_slvt copies
    set all_cells [expr {$top_cells + $copies * $partition_cells}]
    set all_slvt [expr {$top_slvt + $copies * $partition_slvt}]
    set share [expr {100.0 * $all_slvt / $all_cells}]
    result slvt "SLVT share" "all levels" [format "%.2f%% (%d of %d, %d partitions)" $share $all_slvt $all_cells $copies] \
        [format "<= %.0f%%" $slvt_limit] [expr {$share <= $slvt_limit && $copies == [dict get $expected_macros mpe_top]}]

    # Count changed instances against the frozen layout, fill left out
    # The ECO's own record counts them the same way, and the two must agree.
    foreach level $levels {
        set key [dict get $level_key $level]
        set frozen_cells [dict filter [dict get $frozen $level] script {name entry} {expr {![regexp {^(FILLER|DECAP)} [lindex $entry 0]]}}]
        set counts [dict create cells 0 added 0 removed 0 resized 0 moved 0]
        dict for {name entry} [dict get $eco $level] {
            lassign $entry master x y orient
            if {[regexp {^(FILLER|DECAP)} $master]} {
                continue
            }
            if {![string match TAPCELL* $master]} {
                dict incr counts cells
            }
            if {![dict exists $frozen_cells $name]} {
                dict incr counts added
                continue
            }
            lassign [dict get $frozen_cells $name] old_master old_x old_y old_orient
            if {$master ne $old_master} {
                dict incr counts resized
            }
            if {$x ne $old_x || $y ne $old_y || $orient ne $old_orient} {
                dict incr counts moved
            }
        }
        dict for {name entry} $frozen_cells {
            if {![dict exists [dict get $eco $level] $name]} {
                dict incr counts removed
            }
        }
        dict set changes $level $counts

        set record [dict create]
        foreach line [split [read_file $env(ECO_CHECK_${key}_CHANGES)] \n] {
            if {[regexp {^\s*(\w+)\s+(-?[\d.]+)\s*$} $line -> field value]} {
                dict set record $field $value
            } elseif {[string trim $line] ne ""} {
                error "$env(ECO_CHECK_${key}_CHANGES): cannot read the line '$line'"
            }
        }
        set disagree {}
        foreach field {cells added removed resized moved} {
            if {![dict exists $record $field]} {
                error "$env(ECO_CHECK_${key}_CHANGES) gives no $field"
            }
            if {[dict get $record $field] != [dict get $counts $field]} {
                lappend disagree "$field [dict get $record $field]"
            }
        }
        if {[llength $disagree]} {
            puts "eco check: $level record $env(ECO_CHECK_${key}_CHANGES) gives [join $disagree {, }]"
        }
        result changes "changes" $level \
            [format "added %d, removed %d, resized %d, moved %d" {*}[dict values [dict remove $counts cells]]] \
            "as the ECO's record" [expr {[llength $disagree] == 0}]
    }
} message]} {
    puts "eco check: FAIL: $message"
    exit 1
}

# Print the table
puts ""
puts [format "%-11s %-14s %-48s %-20s %s" item level figure limit result]
foreach entry $results {
    puts [format "%-11s %-14s %-48s %-20s %s" {*}$entry]
}

# Print the changed instances as the documents quote them
puts ""
puts "Changed instances per level, frozen DEF against ECO DEF:"
puts ""
puts "| Level | Instances | Added | Removed | Resized | Moved |"
puts "|---|---|---|---|---|---|"
foreach level $levels {
    puts "| $level | [join [dict values [dict get $changes $level]] { | }] |"
}
puts ""

set failed 0
foreach {item label} {banned "banned instances" macros "macro placement" slvt "SLVT share" changes "changed instances"} {
    if {[dict get $item_failures $item]} {
        incr failed
        puts "eco check: $label FAIL"
    } else {
        puts "eco check: $label PASS"
    }
}
puts "eco check: [expr {4 - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
