#!/usr/bin/env tclsh
# SLVT share of a netlist's cells

# Usage: tclsh scripts/slvt_share.tcl NETLIST [LIMIT_PCT]
# The limit is the requirements, Targets (Vt mix): SLVT at most 32% of cells.
# The share is taken over standard logic cells only. Tap, fill and decap
# cells and macros are counted apart and left out of both sides.

proc fail {message} {
    puts "slvt_share: FAIL: $message"
    exit 1
}

if {[llength $argv] < 1 || [llength $argv] > 2} {
    fail "usage: slvt_share.tcl NETLIST \[LIMIT_PCT\]"
}
set netlist [lindex $argv 0]
set limit_pct 32.0
if {[llength $argv] == 2} {
    set limit_pct [lindex $argv 1]
}
if {![string is double -strict $limit_pct]} {
    fail "limit $limit_pct is not a number"
}

# Read the netlist without comments and attributes
if {[catch {open $netlist r} channel]} {
    fail "cannot read $netlist"
}
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text " " text
regsub -all {\(\*.*?\*\)} $text " " text
regsub -all {//[^\n]*} $text "" text

# Statements that are not instances
set keywords {
    module macromodule endmodule input output inout wire reg tri wand wor
    supply0 supply1 assign parameter localparam defparam specify endspecify
    logic integer genvar
}

# Collect each module's instances by type
set modules {}
set current ""
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {(?:^|\s)endmodule\s*(.*)$} $statement -> rest]} {
        set current ""
        set statement [string trim $rest]
    }
    if {[regexp {^module\s+(\\\S+|[A-Za-z_][\w$]*)} $statement -> name]} {
        set current [string trimleft $name "\\"]
        dict set modules $current {}
        continue
    }
    if {$current eq ""} {
        continue
    }
    if {![regexp {^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(} $statement -> type name]} {
        continue
    }
    if {[lsearch -exact $keywords $type] >= 0} {
        continue
    }
    set type [string trimleft $type "\\"]
    set number 1
    if {[dict exists $modules $current $type]} {
        set number [expr {[dict get $modules $current $type] + 1}]
    }
    dict set modules $current $type $number
}
if {[dict size $modules] == 0} {
    fail "$netlist holds no module"
}

# Take as top the module that no other module instantiates
set children {}
dict for {module types} $modules {
    dict for {type count} $types {
        if {[dict exists $modules $type]} {
            lappend children $type
        }
    }
}
set tops {}
foreach module [dict keys $modules] {
    if {[lsearch -exact $children $module] < 0} {
        lappend tops $module
    }
}
if {[llength $tops] != 1} {
    fail "$netlist has [llength $tops] top modules ([join $tops { }]); one is needed"
}
set top [lindex $tops 0]

# Flatten the cell counts of a module through its submodules
proc flat_counts {module depth} {
    global modules
    if {$depth > 64} {
        fail "module hierarchy deeper than 64 levels at $module"
    }
    set result {}
    dict for {type count} [dict get $modules $module] {
        if {[dict exists $modules $type]} {
            dict for {leaf leaf_count} [flat_counts $type [expr {$depth + 1}]] {
                dict incr result $leaf [expr {$count * $leaf_count}]
            }
        } else {
            dict incr result $type $count
        }
    }
    return $result
}
set cells [flat_counts $top 0]

# Sort every cell type into a flavour, or tap, fill or decap, or macro
set count [dict create R 0 L 0 SL 0 SRAM 0 tap 0 fill 0 macro 0]
set macro_types {}
set unknown_types {}
foreach {type number} $cells {
    if {[regexp {^fake(ram|regfile)\w*$} $type]} {
        dict incr count macro $number
        dict incr macro_types $type $number
    } elseif {![regexp {^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$} $type -> base flavour]} {
        lappend unknown_types $type
    } elseif {[string match TAPCELL* $base]} {
        dict incr count tap $number
    } elseif {[string match FILLER* $base] || [string match DECAP* $base]} {
        dict incr count fill $number
    } else {
        dict incr count $flavour $number
    }
}
if {[llength $unknown_types] > 0} {
    fail "cell types of no known flavour and no kit macro: [join [lsort $unknown_types] { }]"
}
set logic_cells 0
foreach flavour {R L SL SRAM} {
    incr logic_cells [dict get $count $flavour]
}
if {$logic_cells == 0} {
    fail "$netlist ($top) holds no standard logic cell"
}

# Report the counts and the share
puts "slvt_share: netlist $netlist, top $top"
puts "slvt_share: cells_rvt [dict get $count R]"
puts "slvt_share: cells_lvt [dict get $count L]"
puts "slvt_share: cells_slvt [dict get $count SL]"
puts "slvt_share: cells_sram_vt [dict get $count SRAM]"
puts "slvt_share: cells_logic $logic_cells"
puts "slvt_share: taps [dict get $count tap] (left out of the share)"
puts "slvt_share: fill_and_decap [dict get $count fill] (left out of the share)"
puts "slvt_share: macros [dict get $count macro] (left out of the share)"
dict for {type number} $macro_types {
    puts "slvt_share: macro $type $number"
}
set share [expr {100.0 * [dict get $count SL] / $logic_cells}]
puts [format "slvt_share: slvt_share_pct %.2f (limit %.2f)" $share $limit_pct]
if {$share > $limit_pct} {
    fail [format "SLVT is %.2f%% of the logic cells, over %.2f%%" $share $limit_pct]
}
puts "slvt_share: PASS"
exit 0
