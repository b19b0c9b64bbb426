# Worst setup slack by clock pair and port class, at the slow corner
#
# Reads one stage's database with the functional constraints and prints,
# for each class, the worst slack, the endpoints under 0 and the worst
# path's ends; then the apply window's loop and the count of all endpoints
# under 0. A placed database is timed on estimated wires with ideal
# clocks; with CLASSES_TREE=1 on its propagated tree, and on its SPEF
# where one is given. A class that matches no path fails the report.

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

set database [setting CLASSES_DB $build/place.odb]
set parasitics [setting CLASSES_SPEF ""]
set constraints [setting CLASSES_SDC constraints/dmu_func.sdc]

foreach file [list $database $constraints] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}
puts "reading $database"
read_db $database
flow_settings
set block [ord::get_db_block]
set tree_built [setting CLASSES_TREE 0]
if {$tree_built} {
    set ::clock_tree_built 1
}
puts "reading $constraints"
read_sdc $constraints
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
if {$parasitics ne ""} {
    puts "reading $parasitics"
    if {[catch {read_spef $parasitics} error]} {
        fail "parasitics not read from $parasitics: $error"
    }
    puts "timing on extracted wires, propagated clocks"
} else {
    estimate_parasitics -placement
    puts [format "timing on estimated wires, %s clocks" [expr {$tree_built ? "propagated" : "ideal"}]]
}

# registers by clock, ports by class
set clk_regs [all_registers -clock clk]
set aclk_regs [all_registers -clock aclk]
proc ports {direction patterns} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[get_ports -quiet -filter "direction == $direction" $pattern]
    }
    return $found
}

set classes {}
lappend classes [list "clk to clk" $clk_regs $clk_regs]
lappend classes [list "clk to aclk" $clk_regs $aclk_regs]
lappend classes [list "aclk to clk" $aclk_regs $clk_regs]
lappend classes [list "aclk to aclk" $aclk_regs $aclk_regs]
foreach {name patterns} {
    "read" {rd*}
    "write" {wr_*}
    "link" {tx_* rx*}
    "cycle_start" {cycle_start}
    "AXI4-Lite" {s_axi_* err_irq}
} {
    set inputs [ports input $patterns]
    set outputs [ports output $patterns]
    if {[llength $inputs]} {
        lappend classes [list "$name input" $inputs {}]
    }
    if {[llength $outputs]} {
        lappend classes [list "$name output" {} $outputs]
    }
}
lappend classes [list "commit_done output" {} [ports output commit_done]]

# The apply window's registers, by their RTL path
set apply_registers {}
foreach path [module_paths dmu_apply] {
    foreach cell [concat $clk_regs $aclk_regs] {
        if {[string first "$path." [get_full_name $cell]] == 0} {
            lappend apply_registers $cell
        }
    }
}
if {![llength $apply_registers]} {
    fail "no registers of dmu_apply"
}
lappend classes [list "apply loop" $apply_registers $apply_registers]

proc endpoint_name {path} {
    return [get_full_name [get_property $path endpoint]]
}
proc startpoint_name {path} {
    return [get_full_name [get_property $path startpoint]]
}

puts [format "%-20s %9s %9s  %s" class "worst ps" "under 0" "worst path"]
foreach class $classes {
    lassign $class name from to
    set selection {}
    if {[llength $from]} {
        lappend selection -from $from
    }
    if {[llength $to]} {
        lappend selection -to $to
    }
    set worst [find_timing_paths {*}$selection -path_delay max -group_path_count 1]
    if {![llength $worst]} {
        fail "class $name: no timed path"
    }
    # Read the worst path before the next search, which frees it.
    set path [lindex $worst 0]
    set slack [get_property $path slack]
    set ends "[startpoint_name $path] -> [endpoint_name $path]"
    set failing [find_timing_paths {*}$selection -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    puts [format "class %-14s %9.1f %9d  %s" $name $slack [llength $failing] $ends]
}

# every endpoint under 0, in all classes
set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
puts [format "endpoints under 0: %d" [llength $failing]]
report_tns -digits 1
report_wns -digits 1
