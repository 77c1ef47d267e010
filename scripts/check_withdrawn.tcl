#!/usr/bin/env tclsh
# Withdrawn-shape check of a netlist

# Usage: tclsh scripts/check_withdrawn.tcl NETLIST...
# Fails (exit 1) on any instance of a shape named in withdrawn_shapes.txt,
# on a file that cannot be read and on a file with no cell instances.

set script_dir [file dirname [file normalize [info script]]]

proc fail {message} {
    puts stderr "check_withdrawn: FAIL: $message"
    exit 1
}

if {[llength $argv] == 0} {
    fail "no netlist given"
}

# Read the withdrawn shapes
set withdrawn_file [file join $script_dir withdrawn_shapes.txt]
if {[catch {open $withdrawn_file r} channel]} {
    fail "cannot read $withdrawn_file"
}
set withdrawn {}
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend withdrawn $line
    }
}
close $channel
if {[llength $withdrawn] == 0} {
    fail "no shape named in $withdrawn_file"
}

# Statements that are not cell instances
set keywords {
    module macromodule endmodule input output inout wire reg tri wand wor
    supply0 supply1 assign parameter localparam defparam specify endspecify
    logic integer genvar
}

set total 0
set found {}
foreach netlist $argv {
    if {[catch {open $netlist r} channel]} {
        fail "cannot read $netlist"
    }
    set text [read $channel]
    close $channel

    # Drop comments and attributes
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text
    regsub -all {//[^\n]*} $text "" text

    # Take each statement of the form: type [#(...)] name (...)
    set count 0
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {![regexp {^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(} $statement -> type name]} {
            continue
        }
        if {[lsearch -exact $keywords $type] >= 0} {
            continue
        }
        incr count
        set bare [string trimleft $type "\\"]
        if {[lsearch -exact $withdrawn $bare] >= 0} {
            lappend found "$netlist: $bare $name"
        }
    }
    if {$count == 0} {
        fail "$netlist holds no cell instance; it is not a gate-level netlist"
    }
    puts "check_withdrawn: $netlist: $count instances read"
    incr total $count
}

# Report the result
foreach line $found {
    puts "check_withdrawn: withdrawn shape instance: $line"
}
puts "check_withdrawn: [llength $found] instances of withdrawn shapes ([join $withdrawn { }]) in $total instances"
if {[llength $found] > 0} {
    puts stderr "check_withdrawn: FAIL: the netlist instantiates a withdrawn shape"
    exit 1
}
puts "check_withdrawn: PASS"
exit 0
