#!/usr/bin/env tclsh
# Macro list from the installed kit

# Usage: tclsh scripts/macro_list.tcl [-out DIR] [RTL files]
# The macros are the modules that the RTL instantiates but does not define,
# other than standard cells. Each must have a LEF and a Liberty view in the
# kit and must not be a withdrawn shape. The list is written as
# DIR/macros.mk and DIR/macros.tcl (DIR defaults to build/macros).

set script_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $script_dir]

proc fail {message} {
    puts stderr "macro_list: FAIL: $message"
    exit 1
}

# Read the options
set out_dir [file join $repo_dir build macros]
set rtl_files {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    if {$word eq "-out"} {
        incr i
        set out_dir [lindex $argv $i]
    } else {
        lappend rtl_files $word
    }
}
if {[llength $rtl_files] == 0} {
    set rtl_files [lsort [glob -nocomplain [file join $repo_dir rtl *.sv]]]
}
if {[llength $rtl_files] == 0} {
    fail "no RTL files"
}

# Find the kit
if {![info exists env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set platform_dir [file join $env(FLOW_HOME) platforms asap7]
foreach sub {lef lib} {
    if {![file isdirectory [file join $platform_dir $sub]]} {
        fail "no $sub folder in $platform_dir"
    }
}
puts "macro_list: kit $platform_dir"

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
puts "macro_list: withdrawn shapes: [join $withdrawn { }]"

# Collect defined and instantiated modules from the RTL
set keywords {
    module macromodule interface package program class function task
    if else for foreach while repeat case casez casex return begin end
    assign always always_ff always_comb always_latch initial final generate
    input output inout logic wire reg bit int integer genvar localparam parameter
    typedef struct union enum automatic static
    endmodule endinterface endpackage endprogram endclass endfunction endtask
    endcase endgenerate
}
set defined {}
set instantiated {}
foreach file $rtl_files {
    if {[catch {open $file r} channel]} {
        fail "cannot read $file"
    }
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text "" text
    foreach {match name} [regexp -all -inline -line {^[ \t]*module[ \t]+([A-Za-z_]\w*)} $text] {
        lappend defined $name
    }
    foreach {match type name} [regexp -all -inline -line {^[ \t]*([A-Za-z_]\w*)[ \t]+([A-Za-z_]\w*)[ \t]*\(} $text] {
        if {[lsearch -exact $keywords $type] < 0} {
            lappend instantiated $type
        }
    }
    foreach {match type} [regexp -all -inline -line {^[ \t]*([A-Za-z_]\w*)[ \t]*#[ \t]*\(} $text] {
        if {[lsearch -exact $keywords $type] < 0} {
            lappend instantiated $type
        }
    }
}
set candidates {}
foreach type [lsort -unique $instantiated] {
    if {[lsearch -exact $defined $type] < 0} {
        lappend candidates $type
    }
}

# Index the kit's LEF macros and their classes
set lef_of [dict create]
set class_of [dict create]
foreach lef [lsort [glob -nocomplain [file join $platform_dir lef *.lef]]] {
    set channel [open $lef r]
    set current ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set current $name
            if {![dict exists $lef_of $name]} {
                dict set lef_of $name $lef
            }
        } elseif {$current ne "" && [regexp {^\s*CLASS\s+(\S+)} $line -> class]} {
            if {![dict exists $class_of $current]} {
                dict set class_of $current $class
            }
            set current ""
        }
    }
    close $channel
}

# Find each macro's views
set macros {}
set views [dict create]
foreach name $candidates {
    if {[lsearch -exact $withdrawn $name] >= 0} {
        fail "the RTL instantiates $name, a withdrawn shape"
    }
    if {![dict exists $lef_of $name]} {
        fail "$name is instantiated but neither defined in the RTL nor found in the kit's LEF"
    }
    if {[dict get $class_of $name] ne "BLOCK"} {
        puts "macro_list: $name is a standard cell, not a macro"
        continue
    }
    set libs {}
    foreach lib [lsort [glob -nocomplain [file join $platform_dir lib * "${name}*.lib"] [file join $platform_dir lib "${name}*.lib"]]] {
        set channel [open $lib r]
        set text [read $channel]
        close $channel
        if {[regexp "cell\\s*\\(\\s*\"?${name}\"?\\s*\\)" $text]} {
            lappend libs $lib
        }
    }
    if {[llength $libs] == 0} {
        fail "no Liberty view of $name in the kit"
    }
    set gds [lsort [glob -nocomplain [file join $platform_dir gds "${name}.gds"] [file join $platform_dir gds "${name}.gds.gz"]]]
    lappend macros $name
    dict set views $name lef [dict get $lef_of $name]
    dict set views $name lib $libs
    dict set views $name gds $gds
    set gds_text [expr {[llength $gds] ? [join $gds { }] : "none in the kit"}]
    puts "macro_list: $name: LEF [dict get $lef_of $name]; Liberty [join $libs { }]; GDS $gds_text"
}
if {[llength $macros] == 0} {
    fail "the RTL instantiates no macro"
}

# Write the list for make and for Tcl
file mkdir $out_dir
set all_lefs {}
set all_libs {}
set all_gds {}
foreach name $macros {
    lappend all_lefs [dict get $views $name lef]
    set all_libs [concat $all_libs [dict get $views $name lib]]
    set all_gds [concat $all_gds [dict get $views $name gds]]
}

set channel [open [file join $out_dir macros.mk] w]
puts $channel "# Macros of the design and their views in the installed kit"
puts $channel "MACRO_NAMES = [join $macros { }]"
puts $channel "MACRO_LEFS = [join $all_lefs { }]"
puts $channel "MACRO_LIBS = [join $all_libs { }]"
puts $channel "MACRO_GDS = [join $all_gds { }]"
foreach name $macros {
    puts $channel "MACRO_LEF_$name = [dict get $views $name lef]"
    puts $channel "MACRO_LIB_$name = [join [dict get $views $name lib] { }]"
    puts $channel "MACRO_GDS_$name = [join [dict get $views $name gds] { }]"
}
close $channel

set channel [open [file join $out_dir macros.tcl] w]
puts $channel "# Macros of the design and their views in the installed kit"
puts $channel [list set macro_names $macros]
puts $channel [list set macro_lefs $all_lefs]
puts $channel [list set macro_libs $all_libs]
puts $channel [list set macro_gds $all_gds]
foreach name $macros {
    puts $channel [list set macro_lef($name) [dict get $views $name lef]]
    puts $channel [list set macro_lib($name) [dict get $views $name lib]]
    puts $channel [list set macro_gds_of($name) [dict get $views $name gds]]
}
close $channel

puts "macro_list: [llength $macros] macros written to [file join $out_dir macros.mk] and macros.tcl"
