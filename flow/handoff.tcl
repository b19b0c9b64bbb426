# dmu hand-off views

set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)
set name $::env(HANDOFF_NAME)
set view $::env(HANDOFF_VIEW)
file mkdir $out

# Read one corner's libraries alone. The shared setup reads the slow
# libraries, so for the fast corner each path is mapped to its FF twin.
# With ungated set, each library is read from a copy whose clock gates'
# arcs lose their condition (ENA) + (!ENA * SE): OpenSTA passes no clock
# edge through a gate whose SE is held at 1, as in scan shift, and its
# registers would then drop out of the mean clock arrival that sign-off
# takes with those arcs enabled.
proc read_corner_libraries {corner {ungated 0}} {
    set ::library_corner $corner
    set ::library_ungated $ungated
    set ::library_conditions 0
    rename ::read_liberty ::read_liberty_as_given
    proc ::read_liberty {path} {
        if {$::library_corner eq "fast"} {
            set path [string map {_SS_ _FF_} $path]
        }
        if {$::library_ungated} {
            set path [ungated_copy $path]
        }
        read_liberty_as_given $path
    }
    uplevel #0 source flow/common.tcl
    rename ::read_liberty {}
    rename ::read_liberty_as_given ::read_liberty
    if {$ungated && !$::library_conditions} {
        error "no clock gate condition found in the libraries"
    }
}

proc ungated_copy {path} {
    global out
    set file [open $path rb]
    set text [read $file]
    close $file
    if {[string match *.gz $path]} {
        set text [zlib gunzip $text]
    }
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {!$count} {
        return $path
    }
    incr ::library_conditions $count
    file mkdir $out/logs/liberty
    set copy $out/logs/liberty/[file rootname [file tail $path]].ungated.lib
    set file [open $copy wb]
    puts -nonewline $file $text
    close $file
    return $copy
}

switch $view {
    abstract {
        read_db $database

        # Obstruct every occupied layer over the whole block, so that the top
        # routes around it and joins the supplies at their M9 pins.
        puts "writing $out/$name.lef"
        write_abstract_lef -bloat_occupied_layers $out/$name.lef
    }

    pins {
        read_db $database
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set micron [expr {double([$block getDbUnitsPerMicron])}]

        # Find each signal pin's edge and its place along that edge
        set found {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set boxes {}
            foreach bpin [$bterm getBPins] {
                lappend boxes {*}[$bpin getBoxes]
            }
            if {[llength $boxes] != 1} {
                error "pin [$bterm getName] has [llength $boxes] shapes"
            }
            set box [lindex $boxes 0]
            set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
            set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
            if {[$box yMin] == [$die yMin]} {
                lappend found [list south $x [$bterm getName] $box $x $y]
            } elseif {[$box xMin] == [$die xMin]} {
                lappend found [list west $y [$bterm getName] $box $x $y]
            } elseif {[$box yMax] == [$die yMax]} {
                lappend found [list north $x [$bterm getName] $box $x $y]
            } elseif {[$box xMax] == [$die xMax]} {
                lappend found [list east $y [$bterm getName] $box $x $y]
            } else {
                error "pin [$bterm getName] does not touch the die's edge"
            }
        }

        # Number the pins west to east on the south and north edges and
        # south to north on the west and east edges.
        puts "writing $out/$name.pins"
        set file [open $out/$name.pins w]
        puts $file "# $name pin order"
        puts $file "# edge order pin layer x_um y_um"
        foreach edge {south west north east} {
            set order 0
            foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $found $edge]] {
                lassign $pin edge along pin_name box x y
                incr order
                puts $file [format "%s %d %s %s %.3f %.3f" $edge $order $pin_name \
                    [[$box getTechLayer] getName] $x $y]
            }
            puts "$edge edge: $order pins"
        }
        close $file
    }

    parasitics {
        source flow/common.tcl
        read_db $database

        puts "extracting parasitics"
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        puts "writing $out/$name.spef"
        write_spef $out/$name.spef
    }

    constraints {
        # Resolve the port budgets on the built tree and the extracted wires
        # of one corner alone, as sign-off reads them. Each budget then refers
        # to the register nearest that corner's mean clock arrival, where a
        # session with both corners would pick one register for the two.
        if {![regexp {^(.+)_(slow|fast)$} $::env(HANDOFF_MODE_CORNER) -> mode corner]} {
            error "no mode and corner in $::env(HANDOFF_MODE_CORNER)"
        }
        read_corner_libraries $corner 1
        read_db $database
        read_spef $out/$name.spef
        set ::clock_tree_built 1
        puts "reading constraints/dmu_$mode.sdc at the $corner corner"
        read_sdc constraints/dmu_$mode.sdc

        puts "writing $out/${name}_${mode}_$corner.sdc"
        write_sdc -no_timestamp -digits 3 $out/${name}_${mode}_$corner.sdc
    }

    timing {
        # With both corners in one session the fast model would get the
        # slow clock-to-output.
        set corner $::env(HANDOFF_CORNER)
        read_corner_libraries $corner
        read_db $database
        read_spef $out/$name.spef
        set ::clock_tree_built 1
        read_sdc constraints/views/dmu_views.sdc

        # Name the library after the level and the cell after the block, so
        # that the cell matches the abstract's macro.
        puts "writing $out/${name}_$corner.lib"
        write_timing_model -library_name ${name}_$corner -cell_name [[ord::get_db_block] getName] \
            $out/${name}_$corner.lib
    }

    default {
        error "unknown view $view"
    }
}
puts "done: $view"
