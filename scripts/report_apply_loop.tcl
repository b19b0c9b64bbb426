# Apply loop slack on the routed database

source flow/common.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

set database [setting APPLY_LOOP_DB $build/final.odb]
set parasitics [setting APPLY_LOOP_SPEF $build/final.spef]
set constraints [setting APPLY_LOOP_SDC constraints/dmu_func.sdc]
set reserve 150

# Load the database with the functional constraints on the built tree
foreach file [list $database $parasitics $constraints] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}
puts "reading $database"
read_db $database
puts "reading $constraints"
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Read the extracted wires
puts "reading $parasitics"
if {[catch {read_spef $parasitics} error]} {
    fail "parasitics not read from $parasitics: $error"
}

# Collect the window registers
# The loop starts at positions 0 to 3, whose valid bits and banks decide the
# issue count, and ends at every window register through the shift.
set valid {}
set entries {}
foreach path [module_paths dmu_apply] {
    set pattern [string map {[ \\[ ] \\]} $path]
    lappend valid {*}[get_cells -quiet $pattern.valid_q*]
    lappend entries {*}[get_cells -quiet $pattern.entry_q*]
}
set window [llength $valid]
if {!$window || [llength $entries] % $window} {
    fail "found [llength $valid] valid and [llength $entries] entry registers in dmu_apply"
}
set entry_width [expr {[llength $entries] / $window}]
set heads {}
foreach cell [concat $valid $entries] {
    if {![regexp {(valid|entry)_q\[(\d+)\]} [get_full_name $cell] -> kind bit]} {
        fail "cannot read the bit of [get_full_name $cell]"
    }
    set position [expr {$kind eq "valid" ? $bit : $bit / $entry_width}]
    if {$position < 4} {
        lappend heads $cell
    }
}
puts "window of $window entries, $entry_width bits each, [llength $heads] registers at positions 0 to 3"

# Group the loop and find its worst path at the slow corner
group_path -name apply_loop -from $heads -to [concat $valid $entries]
set loop [lindex [find_timing_paths -path_group apply_loop -path_delay max] 0]
if {![sta::is_path_group_name apply_loop] || $loop eq ""} {
    fail "path group apply_loop is empty"
}

# Keep what the checks below need, because a later report frees the path.
set slack [get_property $loop slack]
set start [get_full_name [get_property $loop startpoint]]
set end [get_full_name [get_property $loop endpoint]]
set drivers {}
foreach point [get_property $loop points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
        lappend drivers [get_full_name $pin]
    }
}
if {![regexp {\.(valid|entry)_q\[} $start] || ![regexp {\.(valid|entry)_q\[} $end]} {
    fail "worst path of apply_loop runs from $start to $end, outside the window"
}
report_checks -path_delay max -path_group apply_loop -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1

# Check that every net of the path carries extracted parasitics
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "report_parasitic_annotation gave no count of unannotated drivers"
}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found } $line]} {
        puts $line
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
        dict set unannotated $pin 1
    } elseif {$line ne ""} {
        fail "cannot read the annotation report line '$line'"
    }
}
foreach driver $drivers {
    if {[dict exists $unannotated $driver]} {
        fail "net driven by $driver on the loop has no parasitics from $parasitics"
    }
}
puts "all [llength $drivers] nets of the path are annotated"

# Report the slack and what is left of the coalescing reserve
puts [format "apply loop: %s to %s" $start $end]
puts [format "apply loop setup slack %.1f ps at the slow corner" $slack]
if {$slack >= $reserve} {
    puts [format "coalescing reserve of %d ps fits, with %.1f ps beyond it" $reserve [expr {$slack - $reserve}]]
} else {
    puts [format "coalescing reserve of %d ps does not fit: %.1f ps of it left, %.1f ps short" \
        $reserve [expr {max($slack, 0)}] [expr {$reserve - max($slack, 0)}]]
}
if {$slack < 0} {
    fail [format "apply loop slack is negative (%.1f ps)" $slack]
}
puts "apply loop met"
