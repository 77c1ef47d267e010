# Hand-off views check
# Reads each view of VIEWS_DIR back and holds it to the design's ports, taken
# from the hand-off netlist as linked. Prints PASS or FAIL a line for each
# item and exits 1 on any FAIL. An item that cannot be judged fails.
#   VIEWS_DIR     folder of the views (default build/views)
#   PLATFORM_DIR  the kit's platform folder; MACRO_LEFS and MACRO_LIBS the memories' views
#   CHECK_MUTATE  optional script that spoils a view first (tests/cases)
#   CHECK_SCRATCH folder for the spoilt copies (default build/views-check)

set top rre
set corners {slow SS fast FF}
# Inputs without a setup arc in the models: the clocks, and scan_en, which
# the functional mode holds at 0 by case analysis
set untimed_inputs {clk_core clk_reg scan_en}

set failures 0
proc pass {item detail} {
  puts "PASS $item: $detail"
}
proc fail {item detail} {
  global failures
  incr failures
  puts "FAIL $item: $detail"
}
# Run one item; an error inside it is a failure
proc item {name body} {
  if {[catch {uplevel 1 $body} message]} {
    fail $name "could not be judged: $message"
  }
}
proc finish {} {
  global failures
  if {$failures} {
    puts "check_views: FAIL ($failures items)"
    exit 1
  }
  puts "check_views: PASS"
  exit 0
}

# Set up the views and the kit
foreach var {PLATFORM_DIR MACRO_LEFS MACRO_LIBS} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    fail setup "$var is not set"
    finish
  }
}
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set scratch [expr {[info exists ::env(CHECK_SCRATCH)] ? $::env(CHECK_SCRATCH) : "build/views-check"}]
set platform $::env(PLATFORM_DIR)
array set view [list \
  lef [file join $views_dir $top.lef] \
  netlist [file join $views_dir $top.v] \
  sdc [file join $views_dir $top.sdc]]
foreach {corner tag} $corners {
  set view(liberty_$corner) [file join $views_dir ${top}_$corner.lib]
  set view(spef_$corner) [file join $views_dir ${top}_$corner.spef]
}

# Spoil a view for a test case
if {[info exists ::env(CHECK_MUTATE)] && $::env(CHECK_MUTATE) ne ""} {
  file mkdir $scratch
  source $::env(CHECK_MUTATE)
}

# Check that each view exists and is not empty
foreach name [lsort [array names view]] {
  if {![file isfile $view($name)]} {
    fail files "$name: $view($name) is missing"
  } elseif {[file size $view($name)] == 0} {
    fail files "$name: $view($name) is empty"
  } else {
    pass files "$name: $view($name), [file size $view($name)] bytes"
  }
}
if {$failures} {
  finish
}

# Liberty files of one corner: cells of the three flavours, then the macros
proc corner_liberty_files {tag} {
  global platform
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return [concat $files $::env(MACRO_LIBS)]
}

# Read the netlist back and link it: its ports are the design's
set ports [dict create]
item netlist {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach file [corner_liberty_files SS] {
    read_liberty $file
  }
  read_verilog $view(netlist)
  link_design $top
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
  if {[dict size $ports] == 0} {
    fail netlist "module $top has no ports"
  } else {
    pass netlist "module $top links: [dict size $ports] ports, [llength [$block getInsts]] instances"
  }
}
if {[dict size $ports] == 0} {
  finish
}

# Compare a view's pins {name direction} with the design's ports
proc compare_pins {item what pins} {
  global ports
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[dict get $pins $name] ne $direction} {
      lappend turned "$name ([dict get $pins $name], not $direction)"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra] || [llength $turned]} {
    fail $item "$what: [dict size $pins] pins for [dict size $ports] ports;\
      missing [llength $missing] [lrange $missing 0 4], extra [llength $extra] [lrange $extra 0 4],\
      wrong direction [llength $turned] [lrange $turned 0 4]"
  } else {
    pass $item "$what: [dict size $pins] pins, one for each port, directions equal"
  }
}

# Read the abstract back: one block named as the design, a pin for each port
item lef {
  read_lef $view(lef)
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL" || $master eq ""} {
    fail lef "no macro $top in $view(lef)"
  } else {
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0} {
      fail lef "macro $top: class [$master getType], $width x $height um"
    } else {
      pass lef "macro $top: class BLOCK, $width x $height um"
    }
    set pins [dict create]
    set supplies {}
    set shapeless {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type in {POWER GROUND}} {
        lappend supplies [$mterm getName]
        continue
      }
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
      set boxes 0
      foreach mpin [$mterm getMPins] {
        incr boxes [llength [$mpin getGeometry]]
      }
      if {$boxes == 0} {
        lappend shapeless [$mterm getName]
      }
    }
    compare_pins lef_pins "macro $top" $pins
    if {[llength $shapeless]} {
      fail lef_shapes "[llength $shapeless] pins without a shape: [lrange $shapeless 0 4]"
    } else {
      pass lef_shapes "every signal pin has a shape"
    }
    if {[lsort $supplies] ne {VDD VSS}} {
      fail lef_supplies "supply pins [lsort $supplies], not VDD and VSS"
    } else {
      pass lef_supplies "supply pins VDD and VSS"
    }
  }
}

# Late clock-to-output of each output and whether each input has a setup
# arc, from a model's text, line by line: {outputs {pin ps} setup {pin 0|1}}
proc model_arcs {file} {
  set arcs [dict create outputs {} setup {}]
  set pin ""
  set fh [open $file r]
  while {[gets $fh line] >= 0} {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
      set output 0
      dict set arcs setup $pin 0
    } elseif {[regexp {^    \S} $line] || $pin eq ""} {
      set pin ""
    } elseif {[regexp {^      direction : output;} $line]} {
      set output 1
      dict unset arcs setup $pin
    } elseif {[regexp {^      timing\(\)} $line]} {
      set type ""
      set early 0
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      if {$type eq "setup_rising" && !$output} {
        dict set arcs setup $pin 1
      }
    } elseif {[regexp {sdf_cond} $line]} {
      set early 1
    } elseif {$output && $type eq "rising_edge" && !$early && [regexp {^        cell_rise\(} $line]
              && ![dict exists $arcs outputs $pin]} {
      gets $fh line
      if {[regexp {values\("([-0-9.eE]+)} $line -> value]} {
        dict set arcs outputs $pin $value
      }
    }
  }
  close $fh
  return $arcs
}

# Read each timing model back: the library of its corner, the cell with a
# pin for each port, an arc at each output and a setup arc at each input
foreach {corner tag} $corners {
  item liberty_$corner {
    read_liberty $view(liberty_$corner)
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {[llength $cell] != 1} {
      fail liberty_$corner "no cell $top in library ${top}_$corner of $view(liberty_$corner)"
    } else {
      set pins [dict create]
      set ports_it [[lindex $cell 0] liberty_port_iterator]
      while {[$ports_it has_next]} {
        set port [$ports_it next]
        if {[$port is_pwr_gnd]} {
          continue
        }
        if {[$port is_bus]} {
          set members [$port member_iterator]
          while {[$members has_next]} {
            set member [$members next]
            dict set pins [get_name $member] [sta::liberty_port_direction $member]
          }
          $members finish
        } else {
          dict set pins [get_name $port] [sta::liberty_port_direction $port]
        }
      }
      $ports_it finish
      compare_pins liberty_$corner "cell ${top}_$corner/$top" $pins
    }
    set arcs($corner) [model_arcs $view(liberty_$corner)]
    set no_arc {}
    set no_setup {}
    dict for {name direction} $ports {
      if {$direction eq "output" && ![dict exists $arcs($corner) outputs $name]} {
        lappend no_arc $name
      }
      if {$direction eq "input" && $name ni $untimed_inputs
          && !([dict exists $arcs($corner) setup $name] && [dict get $arcs($corner) setup $name])} {
        lappend no_setup $name
      }
    }
    if {[llength $no_arc] || [llength $no_setup]} {
      fail arcs_$corner "outputs without a clock arc [llength $no_arc] [lrange $no_arc 0 4],\
        inputs without a setup arc [llength $no_setup] [lrange $no_setup 0 4]"
    } else {
      pass arcs_$corner "a clock arc at each of [dict size [dict get $arcs($corner) outputs]] outputs,\
        a setup arc at each input but [join $untimed_inputs {, }]"
    }
  }
}

# Corner order: every output's clock-to-output is shorter in the fast model
item corners {
  set slow [dict get $arcs(slow) outputs]
  set fast [dict get $arcs(fast) outputs]
  set wrong {}
  set ratios {}
  dict for {name value} $slow {
    if {![dict exists $fast $name]} {
      continue
    }
    lappend ratios [expr {[dict get $fast $name] / $value}]
    if {[dict get $fast $name] >= $value} {
      lappend wrong "$name ([dict get $fast $name] >= $value ps)"
    }
  }
  if {![llength $ratios]} {
    fail corners "no output with a clock arc in both models"
  } elseif {[llength $wrong]} {
    fail corners "[llength $wrong] of [llength $ratios] outputs not faster in the fast model: [lrange $wrong 0 4]"
  } else {
    set mean [expr {[tcl::mathop::+ {*}$ratios] / [llength $ratios]}]
    pass corners "[llength $ratios] outputs faster in the fast model, fast over slow [format %.2f $mean] on average"
  }
}

# Read each parasitics file back onto the netlist: every driver of a net
# with loads annotated (an unused output's net has no wire to describe)
foreach {corner tag} $corners {
  item spef_$corner {
    read_spef $view(spef_$corner)
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $text -> count listed partial]} {
      fail spef_$corner "no annotation count in: [string range $text 0 200]"
    } else {
      set loaded {}
      set unused 0
      foreach name [split [string trim $listed] \n] {
        set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
        if {[llength $net] && ([llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])} {
          lappend loaded [string trim $name]
        } else {
          incr unused
        }
      }
      if {[llength $loaded] || $partial > 0} {
        fail spef_$corner "[llength $loaded] drivers with loads and no parasitics [lrange $loaded 0 4], $partial partly annotated"
      } else {
        pass spef_$corner "every driver with loads annotated ($unused unused outputs without)"
      }
    }
  }
}

# Read the constraints back: both clocks, and every other port constrained
item sdc {
  read_sdc $view(sdc)
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {$clocks ne {clk_core clk_reg}} {
    fail sdc "clocks $clocks, not clk_core and clk_reg"
  } else {
    set periods [lmap clock {clk_core clk_reg} {get_property [get_clocks $clock] period}]
    pass sdc "clocks clk_core and clk_reg, periods [join $periods { and }] ps"
  }
  set fh [open $view(sdc) r]
  set text [read $fh]
  close $fh
  set delayed [dict create]
  # A port is constrained by a delay, a bound from it, or a held value
  foreach {whole names} [regexp -all -inline {(?:set_(?:input|output)_delay [^\n]*|set_case_analysis [^\n]*|-from )\[get_ports \{([^\}]*)\}\]} $text] {
    foreach name $names {
      dict set delayed $name 1
    }
  }
  set open_ports {}
  foreach name [dict keys $ports] {
    if {$name ni {clk_core clk_reg} && ![dict exists $delayed $name]} {
      lappend open_ports $name
    }
  }
  if {[llength $open_ports]} {
    fail sdc_ports "[llength $open_ports] ports unconstrained: [lrange $open_ports 0 4]"
  } else {
    pass sdc_ports "each of [expr {[dict size $ports] - 2}] ports but the clocks constrained"
  }
}

finish
