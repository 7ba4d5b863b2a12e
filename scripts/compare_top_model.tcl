# Top timing model against flat timing

set view $::env(COMPARE_VIEW)

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL: $variable is not set"
        exit 1
    }
    if {![file readable $::env($variable)]} {
        puts "FAIL: $variable names $::env($variable), which does not exist"
        exit 1
    }
    return $::env($variable)
}

# Port groups of the tables
proc port_group {port} {
    foreach prefix {op_ cmd_ res_ apb_p scan_} {
        if {[string match $prefix* $port]} {
            return $prefix
        }
    }
    if {[string match *_rst_n $port]} {
        return reset
    }
    return other
}

# Compare the figures of the two timing runs
if {$view eq "compare"} {
    proc read_figures {variable} {
        set file [open [input_file $variable]]
        set figures [dict create]
        foreach line [split [read $file] \n] {
            if {$line eq ""} {
                continue
            }
            set key [lindex $line 0]
            if {$key eq "port"} {
                lassign $line key port direction max min
                dict set figures port $port [list $direction $max $min]
            } elseif {$key eq "clock"} {
                lassign $line key port clock max min
                dict set figures clock $port $clock [list $max $min]
            } elseif {$key eq "arc"} {
                dict lappend figures arc [lindex $line 1] [lindex $line 2]
            } elseif {$key in {corner mode source}} {
                dict set figures $key [lrange $line 1 end]
            } else {
                puts "FAIL: $::env($variable) has an unparsed line: $line"
                exit 1
            }
        }
        close $file
        foreach key {port corner mode} {
            if {![dict exists $figures $key]} {
                puts "FAIL: $::env($variable) has no $key lines"
                exit 1
            }
        }
        if {![dict exists $figures clock]} {
            dict set figures clock {}
        }
        return $figures
    }
    set model [read_figures COMPARE_MODEL_FIGURES]
    set flat [read_figures COMPARE_FLAT_FIGURES]
    set corner [dict get $model corner]
    set mode [dict get $model mode]
    if {$corner ne [dict get $flat corner] || $mode ne [dict get $flat mode]} {
        puts "FAIL: the model was timed at $corner in $mode and the flat run at [dict get $flat corner] in [dict get $flat mode]"
        exit 1
    }
    set limit 1.0
    puts "compare top model: $corner in $mode, model from [dict get $model source]"
    puts "compare top model: flat from [dict get $flat source]"

    # Margin of the model over flat timing of one check
    # Both runs have the same port delays, so the slack difference is the
    # difference of the requirement itself. A model that asks more setup or
    # hold, or gives a later latest or an earlier earliest clock-to-output,
    # has less slack, so the margin (flat less model slack) is positive
    # wherever the model is safe.
    proc margin {port kind scope model_slack flat_slack} {
        upvar failures failures
        if {$model_slack eq "none" && $flat_slack eq "none"} {
            return ""
        }
        if {$model_slack eq "none"} {
            lappend failures "$port has a $kind path$scope flat ($flat_slack ps of slack) and none through the model"
            return ""
        }
        if {$flat_slack eq "none"} {
            lappend failures "$port has a $kind path$scope through the model ($model_slack ps of slack) and none flat"
            return ""
        }
        return [expr {$flat_slack - $model_slack}]
    }

    # Match each port, then each kind of check on it, in all and by clock
    set kinds {setup hold output_max output_min}
    set failures {}
    set untimed {}
    set margins [dict create]
    set compared 0
    set model_arcs [expr {[dict exists $model arc] ? [dict get $model arc] : {}}]
    foreach port [lsort -dictionary [dict keys [dict get $flat port]]] {
        if {![dict exists $model port $port]} {
            lappend failures "$port is missing from the model"
            continue
        }
        lassign [dict get $flat port $port] direction flat_max flat_min
        lassign [dict get $model port $port] model_direction model_max model_min
        if {$direction ne $model_direction} {
            lappend failures "$port is an $direction flat and an $model_direction in the model"
            continue
        }
        if {$direction eq "clock"} {
            continue
        }
        set arcs [expr {[dict exists $model_arcs $port] ? [dict get $model_arcs $port] : {}}]
        set kind_max [expr {$direction eq "input" ? "setup" : "output_max"}]
        set kind_min [expr {$direction eq "input" ? "hold" : "output_min"}]
        set port_compared 0
        foreach {kind model_slack flat_slack} [list $kind_max $model_max $flat_max $kind_min $model_min $flat_min] {
            set value [margin $port $kind "" $model_slack $flat_slack]
            if {$value ne ""} {
                dict set margins $port $kind $value
                incr port_compared
                incr compared
            }
        }

        # Each clock's paths on their own, so that one clock's worst path
        # cannot hide another's
        set flat_clocks [expr {[dict exists $flat clock $port] ? [dict get $flat clock $port] : {}}]
        set model_clocks [expr {[dict exists $model clock $port] ? [dict get $model clock $port] : {}}]
        foreach clock [lsort -unique [concat [dict keys $flat_clocks] [dict keys $model_clocks]]] {
            set flat_pair [expr {[dict exists $flat_clocks $clock] ? [dict get $flat_clocks $clock] : {none none}}]
            set model_pair [expr {[dict exists $model_clocks $clock] ? [dict get $model_clocks $clock] : {none none}}]
            foreach kind [list $kind_max $kind_min] model_slack $model_pair flat_slack $flat_pair {
                set value [margin $port $kind " to $clock" $model_slack $flat_slack]
                if {$value ne "" && $value < -$limit} {
                    lappend failures [format "%s is optimistic by %.1f ps in %s to %s" $port [expr {-$value}] $kind $clock]
                }
            }
        }

        set through [dict create setup $model_max hold $model_min \
            output [expr {$model_max ne "none" ? $model_max : $model_min}]]
        foreach arc $arcs {
            if {[dict get $through $arc] eq "none"} {
                lappend failures "$port has a $arc arc in the model that times no path"
            }
        }
        if {!$port_compared} {
            if {[llength $arcs]} {
                lappend failures "$port has model arcs ($arcs) and no compared check"
            } else {
                lappend untimed $port
            }
        }
    }
    foreach port [dict keys [dict get $model port]] {
        if {![dict exists $flat port $port]} {
            lappend failures "$port is in the model and not in the flat design"
        }
    }

    # Table of every port
    puts "compare top model: margin of the model over flat timing in ps (flat less model slack), negative where the model is optimistic"
    puts [format "%-18s %-7s %9s %9s %9s %9s" port direction setup hold "c2o max" "c2o min"]
    dict for {port values} $margins {
        set cells {}
        foreach kind $kinds {
            if {[dict exists $values $kind]} {
                lappend cells [format %+.1f [dict get $values $kind]]
            } else {
                lappend cells -
            }
        }
        puts [format "%-18s %-7s %9s %9s %9s %9s" $port [lindex [dict get $flat port $port] 0] {*}$cells]
        dict for {kind value} $values {
            if {$value < -$limit} {
                lappend failures [format "%s is optimistic by %.1f ps in %s" $port [expr {-$value}] $kind]
            }
        }
    }

    # Smallest margin per group and kind
    set worst [dict create]
    dict for {port values} $margins {
        dict for {kind value} $values {
            foreach key [list [port_group $port] all] {
                if {![dict exists $worst $key $kind] || $value < [lindex [dict get $worst $key $kind] 1]} {
                    dict set worst $key $kind [list $port $value]
                }
            }
        }
    }
    puts "compare top model: smallest margin per port group, in ps"
    puts [format "%-7s %-30s %-30s %-30s %-30s" group setup hold "clock-to-output max" "clock-to-output min"]
    set results [open $::env(COMPARE_RESULT) w]
    puts $results "corner $corner"
    puts $results "mode $mode"
    foreach group {op_ cmd_ res_ apb_p scan_ reset other all} {
        if {![dict exists $worst $group]} {
            continue
        }
        set cells {}
        foreach kind $kinds {
            if {[dict exists $worst $group $kind]} {
                lassign [dict get $worst $group $kind] port value
                lappend cells [format "%+7.1f %-22s" $value $port]
                puts $results "$group $kind $port [format %.1f $value]"
            } else {
                lappend cells [format "%7s %-22s" - ""]
            }
        }
        puts [format "%-7s %-30s %-30s %-30s %-30s" $group {*}$cells]
    }
    set smallest ""
    foreach kind $kinds {
        if {[dict exists $worst all $kind]} {
            lassign [dict get $worst all $kind] port value
            if {$smallest eq "" || $value < [lindex $smallest 2]} {
                set smallest [list $kind $port $value]
            }
        }
    }
    if {$smallest ne ""} {
        puts [format "compare top model: smallest margin %+.1f ps, %s at %s" [lindex $smallest 2] [lindex $smallest 0] [lindex $smallest 1]]
        puts $results "smallest [lindex $smallest 0] [lindex $smallest 1] [format %.1f [lindex $smallest 2]]"
    }
    puts "compare top model: $compared checks compared on [dict size [dict get $flat port]] ports"
    if {[llength $untimed]} {
        puts "compare top model: untimed in both, [llength $untimed] ports: $untimed"
    }
    close $results
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    if {[llength $failures] || !$compared} {
        puts "FAIL: compare top model at $corner in $mode"
        exit 1
    }
    puts "PASS: compare top model at $corner in $mode, no port optimistic by more than $limit ps"
    exit 0
}

set corner $::env(COMPARE_CORNER)
set mode $::env(MPE_MODE)
set figures_file $::env(COMPARE_FIGURES)
file delete -force $figures_file

# Load the corner's cells and the memories' typical views
foreach lib $::env(COMPARE_LIBS) {
    if {![file readable $lib]} {
        puts "FAIL: Liberty file $lib does not exist"
        exit 1
    }
    read_liberty $lib
}

if {$view eq "model"} {
    set model_file [input_file COMPARE_MODEL]

    # Read the ports and arcs of the model
    # Every timing group must name a type that the comparison knows, and the
    # clock pins' own arcs are passed over.
    set known {setup_rising setup hold_rising hold rising_edge output
        min_clock_tree_path clock max_clock_tree_path clock min_pulse_width clock minimum_period clock}
    set cells {}
    set types [dict create]
    set buses [dict create]
    set pins [dict create]
    set arcs [dict create]
    set unparsed {}
    set type ""
    set bus ""
    set pin ""
    set header ""
    set groups 0
    set typed 0
    set file [open $model_file]
    set number 0
    proc close_pin {} {
        upvar pin pin groups groups typed typed unparsed unparsed
        if {$pin ne "" && $groups != $typed} {
            lappend unparsed "$pin: [expr {$groups - $typed}] timing groups without a timing_type"
        }
        set groups 0
        set typed 0
    }
    while {[gets $file line] >= 0} {
        incr number
        if {[regexp {^\s*type\s*\("?([^")]+)"?\)} $line -> type]} {
            set header type
        } elseif {[regexp {^\s*cell\s*\("?([^")]+)"?\)} $line -> cell]} {
            lappend cells $cell
            set header cell
        } elseif {[regexp {^\s*bus\s*\("?([^")]+)"?\)} $line -> bus]} {
            close_pin
            set pin ""
            set header bus
        } elseif {[regexp {^\s*pin\s*\("?([^")]+)"?\)} $line -> name]} {
            close_pin
            set pin $name
            set header pin
            dict set pins $pin ""
            set related ""
        } elseif {[regexp {^\s*bit_(from|to)\s*:\s*(\d+)} $line -> end value]} {
            dict set types $type bit_$end $value
        } elseif {[regexp {^\s*bus_type\s*:\s*"?(\w+)"?} $line -> bus_type]} {
            dict set buses $bus type $bus_type
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            if {$header eq "bus"} {
                dict set buses $bus direction $direction
            } elseif {$header eq "pin"} {
                dict set pins $pin $direction
            }
        } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            incr groups
            set related ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type]} {
            incr typed
            if {![dict exists $known $timing_type]} {
                lappend unparsed "$pin: timing_type $timing_type on line $number"
                continue
            }
            set kind [dict get $known $timing_type]
            if {$kind eq "clock"} {
                continue
            }
            if {$related ni {core_clk apb_clk}} {
                lappend unparsed "$pin: $timing_type arc related to '$related' on line $number"
                continue
            }
            if {![dict exists $arcs $pin] || $kind ni [dict get $arcs $pin]} {
                dict lappend arcs $pin $kind
            }
        }
    }
    close_pin
    close $file
    if {[llength $cells] != 1} {
        puts "FAIL: $model_file holds [llength $cells] cells, not one"
        exit 1
    }
    foreach problem $unparsed {
        puts "FAIL: unparsed arc, $problem"
    }
    if {[llength $unparsed]} {
        exit 1
    }

    # Wrap the model in a netlist with the same ports
    set declarations {}
    set connections {}
    dict for {bus fields} $buses {
        if {![dict exists $fields type] || ![dict exists $types [dict get $fields type] bit_from]
            || ![dict exists $fields direction]} {
            puts "FAIL: bus $bus of the model has no width or direction"
            exit 1
        }
        set range [dict get $types [dict get $fields type]]
        lappend declarations "[dict get $fields direction] \[[dict get $range bit_from]:[dict get $range bit_to]\] $bus;"
        lappend connections ".$bus\($bus\)"
    }
    dict for {pin direction} $pins {
        if {[string first \[ $pin] >= 0} {
            continue
        }
        if {$direction eq ""} {
            puts "FAIL: pin $pin of the model has no direction"
            exit 1
        }
        lappend declarations "$direction $pin;"
        lappend connections ".$pin\($pin\)"
    }
    set wrapper [file rootname $figures_file].v
    set file [open $wrapper w]
    puts $file "module [lindex $cells 0]_boundary ([join [lmap connection $connections {regsub {^\.(\w+)\(.*} $connection {\1}}] {, }]);"
    foreach declaration $declarations {
        puts $file "  $declaration"
    }
    puts $file "  [lindex $cells 0] u_model ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_liberty $model_file
    read_verilog $wrapper
    link_design [lindex $cells 0]_boundary
    puts "compare top model: [dict size $pins] pins and [dict size $arcs] pins with arcs in $model_file"
    set source $model_file
} elseif {$view eq "flat"} {
    # Link the top with the partition netlist behind each copy
    read_verilog [input_file COMPARE_PARTITION_NETLIST]
    read_verilog [input_file COMPARE_TOP_NETLIST]
    link_design mpe_top
    set copies [lsort [lmap cell [get_cells -filter "ref_name == mpe_partition" *] {get_full_name $cell}]]
    if {![llength $copies]} {
        puts "FAIL: mpe_top holds no mpe_partition"
        exit 1
    }

    # Read each level's parasitics, the partition's once for every copy
    read_spef [input_file COMPARE_TOP_SPEF]
    foreach copy $copies {
        read_spef -path $copy [input_file COMPARE_PARTITION_SPEF]
    }
    puts "compare top model: mpe_top with [llength $copies] copies of mpe_partition, parasitics from $::env(COMPARE_TOP_SPEF) and $::env(COMPARE_PARTITION_SPEF)"
    set source "$::env(COMPARE_TOP_NETLIST) $::env(COMPARE_TOP_SPEF)"
} else {
    puts "FAIL: unknown COMPARE_VIEW $view"
    exit 1
}

# Cluster constraints of the mode, with the port delays at the clock ports
# The clocks are not marked as built, so the port delays count from the
# edge at the clock port in both runs. A model is written without drivers,
# so that no driver delay is counted into its arcs.
set write_model [expr {$view eq "flat" && [info exists ::env(COMPARE_WRITE_MODEL)]}]
if {$write_model} {
    set ::env(MPE_SDC_NO_DRIVER) 1
}
source [input_file COMPARE_SDC]
if {$view eq "flat"} {
    # The memory macros have a typical view only, so they take twice the
    # derate, as the partition's constraints give them.
    set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
    set_timing_derate -cell_delay -early 0.90 $memories
    set_timing_derate -cell_delay -late 1.10 $memories
}
set_propagated_clock [all_clocks]

# Write the model of the flat design and stop
if {$write_model} {
    set library [file rootname [file tail $::env(COMPARE_WRITE_MODEL)]]
    write_timing_model -library_name $library -cell_name mpe_top $::env(COMPARE_WRITE_MODEL)
    puts "compare top model: wrote $::env(COMPARE_WRITE_MODEL) from flat timing at $corner in $mode"
    exit 0
}

# Worst slack of each port in ps, or none where no path is timed, in all
# and by the clock of each path
proc port_slack {port delay} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -path_delay $delay -from $port -group_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay $delay -to $port -group_path_count 1]
    }
    set worst [dict create]
    foreach path $paths {
        set slack [expr {[$path slack] * 1e12}]
        if {abs($slack) >= 1e9} {
            continue
        }
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
        foreach key [list all $clock] {
            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                dict set worst $key $slack
            }
        }
    }
    return $worst
}

proc slack_text {worst key} {
    return [expr {[dict exists $worst $key] ? [format %.2f [dict get $worst $key]] : "none"}]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source_pin [get_property $clock sources] {
        lappend clock_ports [get_full_name $source_pin]
    }
}
set figures [open $figures_file.part w]
puts $figures "corner $corner"
puts $figures "mode $mode"
puts $figures "source $source"
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    if {$port in $clock_ports} {
        puts $figures "port $port clock none none"
        continue
    }
    set direction [get_property $object direction]
    set max [port_slack $object max]
    set min [port_slack $object min]
    if {[dict size $max] || [dict size $min]} {
        incr timed
    }
    puts $figures "port $port $direction [slack_text $max all] [slack_text $min all]"
    foreach clock [lsort -unique [concat [dict keys $max] [dict keys $min]]] {
        if {$clock ne "all"} {
            puts $figures "clock $port $clock [slack_text $max $clock] [slack_text $min $clock]"
        }
    }
}
if {$view eq "model"} {
    dict for {pin kinds} $arcs {
        foreach kind $kinds {
            puts $figures "arc $pin $kind"
        }
    }
}
close $figures
file rename -force $figures_file.part $figures_file
puts "compare top model: $view at $corner in $mode, $timed of [llength [get_ports *]] ports timed, figures in $figures_file"
