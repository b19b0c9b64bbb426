# dmu hand-off views read back

set out $::env(HANDOFF_OUT)
set name $::env(HANDOFF_NAME)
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
proc present {view {folder ""}} {
    global out
    if {$folder eq ""} {
        set folder $out
    }
    set path $folder/$view
    if {![file exists $path]} {
        fail "$view is missing"
        return ""
    }
    if {[file size $path] == 0} {
        fail "$view is empty"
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

# Pins of an abstract by name, each a sorted list of its direction, use
# and shapes, with every shape led by its layer
proc lef_pins {path} {
    set pins {}
    set pin ""
    set file [open $path]
    while {[gets $file line] >= 0} {
        set words [regexp -inline -all {\S+} $line]
        set key [lindex $words 0]
        if {$pin eq ""} {
            if {$key eq "PIN"} {
                set pin [lindex $words 1]
                set layer ""
                set found {}
            }
            continue
        }
        switch -- $key {
            PORT {}
            END {
                if {[lindex $words 1] eq $pin} {
                    dict set pins $pin [lsort $found]
                    set pin ""
                }
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT - POLYGON {
                lappend found [list $layer {*}[lrange $words 0 end-1]]
            }
            default {
                lappend found [lrange $words 0 end-1]
            }
        }
    }
    close $file
    if {$pin ne ""} {
        fail "[file tail $path]: pin $pin has no END"
    }
    return $pins
}

# Lines of a pin-order file, each a list of edge, order, pin, layer, x, y
proc pin_order {path} {
    set lines {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string trim $line] eq "" || [string match "#*" $line]} continue
        if {![regexp {^(south|west|north|east) ([0-9]+) (\S+) (M[0-9]+) ([-0-9.]+) ([-0-9.]+)$} \
                $line -> edge order pin layer x y]} {
            fail "[file tail $path]: cannot read the line '$line'"
            continue
        }
        lappend lines [list $edge $order $pin $layer $x $y]
    }
    close $file
    return $lines
}

# Reference pin of every port delay in a written SDC, by port, clock and
# side, where the delay has one
proc delay_references {path} {
    set found {}
    set file [open $path]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    foreach line [split $text "\n"] {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp {\[get_ports \{(.*)\}\]\s*$} $line -> ports]
            && ![regexp {\[get_ports (\S+)\]\s*$} $line -> ports]} {
            fail "[file tail $path]: no ports in: $line"
            continue
        }
        set clock ""
        regexp {\-clock \[get_clocks (?:\{([^\}]*)\}|([^\s\]]+))\]} $line -> clock bare
        append clock [expr {[info exists bare] ? $bare : ""}]
        if {$clock eq ""} {
            fail "[file tail $path]: no clock in: $line"
            continue
        }
        set side [expr {[string match "* -min *" $line] ? "min" : "max"}]
        set pin ""
        if {[regexp {\-reference_pin \[get_pins (?:\{([^\}]*)\}|([^\s\]]+))\]} $line -> braced bare]} {
            set pin $braced$bare
        }
        foreach port $ports {
            dict set found "$port $clock $side" $pin
        }
    }
    return $found
}

# Finish with the count of failed checks
proc finish {what} {
    global failures
    if {$failures} {
        puts "$failures hand-off checks failed"
        exit 1
    }
    puts "hand-off $what"
    exit 0
}

# Every level keeps the block's name for its macro, cell and module, because
# the database gives its netlist, abstract and parasitics no other name.
set block_name dmu

# Compare the pins of every level with the base's, and each level's pin
# order with its own abstract.
if {$check eq "levels"} {
    set base_lef [present $name.lef]
    set base_order [present $name.pins]
    if {$base_lef eq "" || $base_order eq ""} {
        finish "pins not compared"
    }
    set base_pins [lef_pins $base_lef]
    set base_lines [pin_order $base_order]
    if {![dict size $base_pins] || ![llength $base_lines]} {
        fail "$name.lef has [dict size $base_pins] pins and $name.pins [llength $base_lines]"
    }

    foreach folder $::env(HANDOFF_COMPARE) {
        set level [file tail $folder]
        puts "comparing $level with $name"
        set lef [present $level.lef $folder]
        set order [present $level.pins $folder]
        if {$lef eq "" || $order eq ""} continue
        set pins [lef_pins $lef]
        set lines [pin_order $order]

        # Abstract pins by name, direction, layer and shape
        set missing {}
        set extra {}
        set moved {}
        dict for {pin shapes} $base_pins {
            if {![dict exists $pins $pin]} {
                lappend missing $pin
            } elseif {[dict get $pins $pin] ne $shapes} {
                lappend moved $pin
            }
        }
        foreach pin [dict keys $pins] {
            if {![dict exists $base_pins $pin]} {
                lappend extra $pin
            }
        }
        if {[llength $missing]} {
            fail "$level.lef lacks [llength $missing] pins of $name.lef, such as [lindex $missing 0]"
        }
        if {[llength $extra]} {
            fail "$level.lef has [llength $extra] pins that $name.lef has not, such as [lindex $extra 0]"
        }
        if {[llength $moved]} {
            set pin [lindex $moved 0]
            fail "$level.lef: [llength $moved] pins differ from $name.lef, such as $pin ([dict get $pins $pin] where $name.lef has [dict get $base_pins $pin])"
        }
        if {![llength $missing] && ![llength $extra] && ![llength $moved]} {
            ok "$level.lef: [dict size $pins] pins equal $name.lef's in name, direction, layer and shape"
        }

        # Pin order, line by line
        set differ {}
        foreach line $lines base_line $base_lines {
            if {$line ne $base_line} {
                lappend differ [list $line $base_line]
            }
        }
        if {[llength $differ]} {
            lassign [lindex $differ 0] line base_line
            if {$line eq ""} {
                fail "$level.pins ends before [lrange $base_line 0 2] of $name.pins"
            } elseif {$base_line eq ""} {
                fail "$level.pins has [lrange $line 0 2] after the end of $name.pins"
            } elseif {[lindex $line 2] ne [lindex $base_line 2]} {
                fail "$level.pins: [lrange $line 0 1] is [lindex $line 2] where $name.pins has [lindex $base_line 2]; [llength $differ] lines differ"
            } else {
                fail "$level.pins: [lrange $line 0 2] lies at [lrange $line 3 end] where $name.pins has [lrange $base_line 3 end]; [llength $differ] lines differ"
            }
        } else {
            ok "$level.pins: [llength $lines] pins in the order of $name.pins"
        }

        # Pin order against the level's own abstract, so that neither file
        # is stale
        set stale {}
        foreach line $lines {
            lassign $line edge position pin layer x y
            set shape {}
            if {[dict exists $pins $pin]} {
                set shape [lsearch -inline -index 1 [dict get $pins $pin] RECT]
            }
            if {$shape eq "" || [lindex $shape 0] ne $layer
                    || abs(([lindex $shape 2] + [lindex $shape 4]) / 2.0 - $x) > 0.001
                    || abs(([lindex $shape 3] + [lindex $shape 5]) / 2.0 - $y) > 0.001} {
                lappend stale $pin
            }
        }
        set signals [llength [lsearch -all [dict values $pins] "*{USE SIGNAL}*"]]
        if {[llength $stale]} {
            fail "$level.pins: [llength $stale] pins are not where $level.lef has them, such as [lindex $stale 0]"
        } elseif {$signals != [llength $lines]} {
            fail "$level.pins lists [llength $lines] pins and $level.lef has $signals signal pins"
        } else {
            ok "$level.pins matches $level.lef, layer and centre of every pin"
        }
    }
    finish "pins compared: $::env(HANDOFF_COMPARE)"
}

# Link the netlist against the kit's LEF and slow Liberty
source flow/common.tcl
read_views
set netlist [present $name.v]
set ports {}
if {$netlist ne "" && [read_view $name.v [list read_verilog $netlist]] \
        && [read_view "$name.v link" [list link_design $block_name]]} {
    set ports [lsort [lmap port [get_ports *] {get_name $port}]]
    set instances [llength [[ord::get_db_block] getInsts]]
    if {![llength $ports] || !$instances} {
        fail "$name.v: [llength $ports] ports, $instances instances"
    } else {
        ok "$name.v links with [llength $ports] ports and $instances instances"
    }
}

switch $check {
    views {
        # Check the GDS records at both ends
        set gds [present $name.gds]
        if {$gds ne ""} {
            set file [open $gds rb]
            binary scan [read $file 4] SS length type
            seek $file [expr {max(0, [file size $gds] - 4096)}]
            set tail [read $file]
            close $file
            set end [string last "\x00\x04\x04\x00" $tail]
            if {$length != 6 || $type != 2} {
                fail "$name.gds does not begin with a HEADER record"
            } elseif {$end < 0 || [string trimright [string range $tail $end+4 end] "\x00"] ne ""} {
                fail "$name.gds does not end with an ENDLIB record"
            } else {
                ok "$name.gds, [file size $gds] bytes, HEADER to ENDLIB"
            }
        }

        # Check the abstract's pins and obstructions
        set lef [present $name.lef]
        if {$lef ne "" && [read_view $name.lef [list read_lef $lef]]} {
            set master [[ord::get_db] findMaster $block_name]
            if {$master eq "NULL" || ![$master isBlock]} {
                fail "$name.lef has no block macro $block_name"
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
                        fail "$name.lef: pin [$mterm getName] has no shape"
                    }
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        dict set supply_layers [$mterm getName] [lsort -unique $layers]
                        continue
                    }
                    lappend signals [$mterm getName]
                    foreach layer $layers {
                        if {$layer ni {M2 M3 M4 M5 M6 M7}} {
                            fail "$name.lef: pin [$mterm getName] on $layer"
                        }
                        dict incr signal_layers $layer
                    }
                }
                if {[lsort $signals] ne $ports} {
                    fail "$name.lef: [llength $signals] signal pins differ from the netlist's [llength $ports] ports"
                } else {
                    ok "$name.lef: [llength $signals] signal pins match the netlist, by layer $signal_layers"
                }
                if {![dict exists $supply_layers VDD] || ![dict exists $supply_layers VSS]} {
                    fail "$name.lef: supply pins are [dict keys $supply_layers]"
                } else {
                    ok "$name.lef: supply pins $supply_layers"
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
                    fail "$name.lef: no obstruction on $open"
                } else {
                    ok "$name.lef: obstructions on [lsort -unique $blocked]"
                }
            }
        }

        # Check each timing model's pins and arcs
        foreach corner {slow fast} {
            set lib [present ${name}_$corner.lib]
            if {$lib eq "" || ![read_view ${name}_$corner.lib [list read_liberty $lib]]} continue
            set cell [get_lib_cells -quiet ${name}_$corner/$block_name]
            if {$cell eq ""} {
                fail "${name}_$corner.lib has no cell $block_name in library ${name}_$corner"
                continue
            }
            # The model lists the supplies as plain inputs.
            set pins {}
            foreach port [get_lib_pins ${name}_$corner/$block_name/*] {
                if {![$port is_bus] && [get_name $port] ni {VDD VSS}} {
                    lappend pins [get_name $port]
                }
            }
            set outputs [clock_to_output $lib]
            dict set models $corner $outputs
            if {[lsort $pins] ne $ports} {
                fail "${name}_$corner.lib: [llength $pins] pins differ from the netlist's [llength $ports] ports"
            } elseif {![dict size $outputs]} {
                fail "${name}_$corner.lib has no clock-to-output arc"
            } else {
                ok "${name}_$corner.lib: [llength $pins] pins match the netlist, [dict size $outputs] outputs with clock-to-output arcs"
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
                fail "${name}_fast.lib: [llength $slower] outputs not faster than in ${name}_slow.lib, such as [lindex $slower 0]"
            } else {
                ok "${name}_fast.lib: every clock-to-output is faster than in ${name}_slow.lib"
            }
        }

        # Check that the parasitics cover every net with a load
        set spef [present $name.spef]
        if {$spef ne "" && [llength $ports] && [read_view $name.spef [list read_spef $spef]]} {
            sta::redirect_string_begin
            report_parasitic_annotation -report_unannotated
            set report [sta::redirect_string_end]
            set missing {}
            foreach line [lrange [split $report "\n"] 1 end] {
                set object [string trim $line]
                if {$object eq "" || [string match Found* $object]} continue
                set pin [get_pins -quiet $object]
                if {$pin eq ""} {
                    set net [get_nets -quiet $object]
                } else {
                    set net [get_nets -quiet -of_objects $pin]
                }
                if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                    lappend missing $object
                }
            }
            if {[llength $missing]} {
                fail "$name.spef: [llength $missing] loaded drivers without parasitics, such as [lindex $missing 0]"
            } else {
                ok "$name.spef annotates every driver that has a load"
            }
        }
    }

    default {
        # Every port delay must refer to the register that sign-off took at
        # the same mode and corner.
        set sdc [present ${name}_$check.sdc]
        if {$sdc ne "" && [info exists ::env(HANDOFF_SIGNOFF)] && $::env(HANDOFF_SIGNOFF) ne ""} {
            regexp {^(.+)_(slow|fast)$} $check -> mode corner
            set signoff_corner [dict get {slow SS fast FF} $corner]
            set signoff_sdc $::env(HANDOFF_SIGNOFF)/timing/$mode/$signoff_corner/effective.sdc
            if {![file exists $signoff_sdc]} {
                fail "no sign-off constraints at $mode/$signoff_corner to compare with ($signoff_sdc)"
            } else {
                set ours [delay_references $sdc]
                set theirs [delay_references $signoff_sdc]
                set differ {}
                set missing {}
                set pins {}
                dict for {key pin} $theirs {
                    if {![dict exists $ours $key]} {
                        lappend missing $key
                    } elseif {[dict get $ours $key] ne $pin} {
                        lappend differ [list $key [dict get $ours $key] $pin]
                    } elseif {$pin ne ""} {
                        dict set pins [lindex $key 1] $pin 1
                    }
                }
                set extra [lmap key [dict keys $ours] {expr {[dict exists $theirs $key] ? [continue] : $key}}]
                if {[llength $missing]} {
                    fail "${name}_$check.sdc lacks [llength $missing] port delays of sign-off's, such as {[lindex $missing 0]}"
                }
                if {[llength $extra]} {
                    fail "${name}_$check.sdc has [llength $extra] port delays that sign-off has not, such as {[lindex $extra 0]}"
                }
                if {[llength $differ]} {
                    lassign [lindex $differ 0] key ours_pin theirs_pin
                    fail "${name}_$check.sdc: [llength $differ] port delays refer to other registers than sign-off at $mode/$signoff_corner, such as [lindex $key 0] ($ours_pin, sign-off $theirs_pin)"
                } elseif {![dict size $pins]} {
                    fail "${name}_$check.sdc: no port delay has a reference register"
                } else {
                    dict for {clock names} $pins {
                        ok "${name}_$check.sdc: $clock port delays refer to [dict keys $names], as sign-off at $mode/$signoff_corner"
                    }
                }
            }
        }

        # Read one mode's constraints without the project's Tcl
        if {$sdc ne "" && [llength $ports] && [read_view ${name}_$check.sdc [list read_sdc $sdc]]} {
            set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
            if {$clocks ne {aclk clk}} {
                fail "${name}_$check.sdc defines the clocks {$clocks}"
            } else {
                ok "${name}_$check.sdc reads on the netlist with clocks $clocks"
            }
        }
    }
}

finish "views read back: $check"
