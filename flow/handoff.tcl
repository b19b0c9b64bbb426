# dmu hand-off views

set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)
set view $::env(HANDOFF_VIEW)
file mkdir $out

switch $view {
    abstract {
        read_db $database

        # Obstruct every occupied layer over the whole block, so that the top
        # routes around it and joins the supplies at their M9 pins.
        puts "writing $out/dmu.lef"
        write_abstract_lef -bloat_occupied_layers $out/dmu.lef
    }

    parasitics {
        source flow/common.tcl
        read_db $database

        puts "extracting parasitics"
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        puts "writing $out/dmu.spef"
        write_spef $out/dmu.spef
    }

    constraints {
        # Resolve the port budgets on the built tree and the extracted wires.
        # With both corners loaded, each budget refers to the register that
        # lies nearest the mean clock arrival at either corner.
        set mode $::env(HANDOFF_MODE)
        source flow/corners.tcl
        read_db $database
        foreach corner {slow fast} {
            read_spef -corner $corner $out/dmu.spef
        }
        set ::clock_tree_built 1
        puts "reading constraints/dmu_$mode.sdc"
        read_sdc constraints/dmu_$mode.sdc

        puts "writing $out/dmu_$mode.sdc"
        write_sdc -no_timestamp -digits 3 $out/dmu_$mode.sdc
    }

    timing {
        # Read one corner's libraries alone. With both corners in one session
        # the fast model would get the slow clock-to-output. The shared setup
        # reads the slow libraries, so for the fast corner each path is mapped
        # to its FF twin.
        set corner $::env(HANDOFF_CORNER)
        if {$corner eq "fast"} {
            rename read_liberty read_slow_liberty
            proc read_liberty {path} {
                read_slow_liberty [string map {_SS_ _FF_} $path]
            }
        }
        source flow/common.tcl
        if {$corner eq "fast"} {
            rename read_liberty {}
            rename read_slow_liberty read_liberty
        }
        read_db $database
        read_spef $out/dmu.spef
        set ::clock_tree_built 1
        read_sdc constraints/views/dmu_views.sdc

        puts "writing $out/dmu_$corner.lib"
        write_timing_model -library_name dmu_$corner -cell_name dmu $out/dmu_$corner.lib
    }

    default {
        error "unknown view $view"
    }
}
puts "done: $view"
