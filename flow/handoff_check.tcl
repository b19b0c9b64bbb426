# dmu hand-off views read back

set out $::env(HANDOFF_OUT)
set check $::env(HANDOFF_CHECK)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

proc ok {message} {
    puts "ok    $message"
}

# Give the view's path if it is there and not empty
proc present {name} {
    global out
    set path $out/$name
    if {![file exists $path]} {
        fail "$name is missing"
        return ""
    }
    if {[file size $path] == 0} {
        fail "$name is empty"
        return ""
    }
    return $path
}

# Run a reader at the top level, failing on its error and on any message
# that names an object it could not find.
proc read_view {name command} {
    puts "reading $name"
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} error]
    set messages [sta::redirect_string_end]
    if {$status} {
        set line [lsearch -inline [split $messages "\n"] "*$error*"]
        fail "$name: [expr {$line eq "" ? $error : [string trim $line]}]"
        return 0
    }
    foreach line [split $messages "\n"] {
        if {[regexp {ERROR|not found|no valid objects} $line]} {
            fail "$name: $line"
            return 0
        }
    }
    return 1
}

# First clock-to-output value of each output in a Liberty file
proc clock_to_output {path} {
    set found {}
    set pin ""
    set state ""
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set state ""
        } elseif {[regexp {timing_type : rising_edge;} $line]} {
            set state edge
        } elseif {$state eq "edge" && [regexp {cell_rise} $line]} {
            set state rise
        } elseif {$state eq "rise" && [regexp {^\s*values\("([-0-9.]+)} $line -> value]} {
            dict set found $pin $value
            set state ""
        }
    }
    close $file
    return $found
}

# Link the netlist against the kit's LEF and slow Liberty
source flow/common.tcl
read_views
set netlist [present dmu.v]
set ports {}
if {$netlist ne "" && [read_view dmu.v [list read_verilog $netlist]] \
        && [read_view "dmu.v link" {link_design dmu}]} {
    set ports [lsort [lmap port [get_ports *] {get_name $port}]]
    set instances [llength [[ord::get_db_block] getInsts]]
    if {![llength $ports] || !$instances} {
        fail "dmu.v: [llength $ports] ports, $instances instances"
    } else {
        ok "dmu.v links with [llength $ports] ports and $instances instances"
    }
}

switch $check {
    views {
        # Check the GDS records at both ends
        set gds [present dmu.gds]
        if {$gds ne ""} {
            set file [open $gds rb]
            binary scan [read $file 4] SS length type
            seek $file [expr {max(0, [file size $gds] - 4096)}]
            set tail [read $file]
            close $file
            set end [string last "\x00\x04\x04\x00" $tail]
            if {$length != 6 || $type != 2} {
                fail "dmu.gds does not begin with a HEADER record"
            } elseif {$end < 0 || [string trimright [string range $tail $end+4 end] "\x00"] ne ""} {
                fail "dmu.gds does not end with an ENDLIB record"
            } else {
                ok "dmu.gds, [file size $gds] bytes, HEADER to ENDLIB"
            }
        }

        # Check the abstract's pins and obstructions
        set lef [present dmu.lef]
        if {$lef ne "" && [read_view dmu.lef [list read_lef $lef]]} {
            set master [[ord::get_db] findMaster dmu]
            if {$master eq "NULL" || ![$master isBlock]} {
                fail "dmu.lef has no block macro dmu"
            } else {
                set signals {}
                set signal_layers {}
                set supply_layers {}
                foreach mterm [$master getMTerms] {
                    set layers {}
                    foreach mpin [$mterm getMPins] {
                        foreach box [$mpin getGeometry] {
                            lappend layers [[$box getTechLayer] getName]
                        }
                    }
                    if {![llength $layers]} {
                        fail "dmu.lef: pin [$mterm getName] has no shape"
                    }
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        dict set supply_layers [$mterm getName] [lsort -unique $layers]
                        continue
                    }
                    lappend signals [$mterm getName]
                    foreach layer $layers {
                        if {$layer ni {M2 M3 M4 M5 M6 M7}} {
                            fail "dmu.lef: pin [$mterm getName] on $layer"
                        }
                        dict incr signal_layers $layer
                    }
                }
                if {[lsort $signals] ne $ports} {
                    fail "dmu.lef: [llength $signals] signal pins differ from the netlist's [llength $ports] ports"
                } else {
                    ok "dmu.lef: [llength $signals] signal pins match the netlist, by layer $signal_layers"
                }
                if {![dict exists $supply_layers VDD] || ![dict exists $supply_layers VSS]} {
                    fail "dmu.lef: supply pins are [dict keys $supply_layers]"
                } else {
                    ok "dmu.lef: supply pins $supply_layers"
                }
                set blocked {}
                foreach box [$master getObstructions] {
                    lappend blocked [[$box getTechLayer] getName]
                }
                set open {}
                foreach layer {M1 M2 M3 M4 M5 M6 M7} {
                    if {$layer ni $blocked} {
                        lappend open $layer
                    }
                }
                if {[llength $open]} {
                    fail "dmu.lef: no obstruction on $open"
                } else {
                    ok "dmu.lef: obstructions on [lsort -unique $blocked]"
                }
            }
        }

        # Check each timing model's pins and arcs
        foreach corner {slow fast} {
            set lib [present dmu_$corner.lib]
            if {$lib eq "" || ![read_view dmu_$corner.lib [list read_liberty $lib]]} continue
            set cell [get_lib_cells -quiet dmu_$corner/dmu]
            if {$cell eq ""} {
                fail "dmu_$corner.lib has no cell dmu in library dmu_$corner"
                continue
            }
            # The model lists the supplies as plain inputs.
            set pins {}
            foreach port [get_lib_pins dmu_$corner/dmu/*] {
                if {![$port is_bus] && [get_name $port] ni {VDD VSS}} {
                    lappend pins [get_name $port]
                }
            }
            set outputs [clock_to_output $lib]
            dict set models $corner $outputs
            if {[lsort $pins] ne $ports} {
                fail "dmu_$corner.lib: [llength $pins] pins differ from the netlist's [llength $ports] ports"
            } elseif {![dict size $outputs]} {
                fail "dmu_$corner.lib has no clock-to-output arc"
            } else {
                ok "dmu_$corner.lib: [llength $pins] pins match the netlist, [dict size $outputs] outputs with clock-to-output arcs"
            }
        }

        # A fast model built beside the slow libraries gets the slow
        # clock-to-output, which would hide hold misses at the top.
        if {[info exists models] && [dict exists $models slow] && [dict exists $models fast]} {
            set slower {}
            dict for {pin fast} [dict get $models fast] {
                if {![dict exists $models slow $pin] || $fast >= [dict get $models slow $pin]} {
                    lappend slower $pin
                }
            }
            if {[llength $slower]} {
                fail "dmu_fast.lib: [llength $slower] outputs not faster than in dmu_slow.lib, such as [lindex $slower 0]"
            } else {
                ok "dmu_fast.lib: every clock-to-output is faster than in dmu_slow.lib"
            }
        }

        # Check that the parasitics cover every net with a load
        set spef [present dmu.spef]
        if {$spef ne "" && [llength $ports] && [read_view dmu.spef [list read_spef $spef]]} {
            sta::redirect_string_begin
            report_parasitic_annotation -report_unannotated
            set report [sta::redirect_string_end]
            set missing {}
            foreach line [lrange [split $report "\n"] 1 end] {
                set name [string trim $line]
                if {$name eq "" || [string match Found* $name]} continue
                set pin [get_pins -quiet $name]
                if {$pin eq ""} {
                    set net [get_nets -quiet $name]
                } else {
                    set net [get_nets -quiet -of_objects $pin]
                }
                if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                    lappend missing $name
                }
            }
            if {[llength $missing]} {
                fail "dmu.spef: [llength $missing] loaded drivers without parasitics, such as [lindex $missing 0]"
            } else {
                ok "dmu.spef annotates every driver that has a load"
            }
        }
    }

    default {
        # Read one mode's constraints without the project's Tcl
        set sdc [present dmu_$check.sdc]
        if {$sdc ne "" && [llength $ports] && [read_view dmu_$check.sdc [list read_sdc $sdc]]} {
            set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
            if {$clocks ne {aclk clk}} {
                fail "dmu_$check.sdc defines the clocks {$clocks}"
            } else {
                ok "dmu_$check.sdc reads on the netlist with clocks $clocks"
            }
        }
    }
}

if {$failures} {
    puts "$failures hand-off checks failed"
    exit 1
}
puts "hand-off views read back: $check"
