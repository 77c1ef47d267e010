# ECO 1.2: named edits on the 1.1 layout
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] spares.tcl]
set reports $::env(REPORTS)

load_checkpoint $::env(IN)
set block [ord::get_db_block]

# Record every cell's master and place, and the fill, to prove afterwards
# that the edits changed wiring alone
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The output net of an inverter on a flop's QN, that is, the flop's value
proc flop_value {reg} {
  foreach iterm [[net_of $reg QN] getITerms] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [net_of $inst Y]
    }
  }
  error "eco12 edit: no inverter on [$reg getName]/QN"
}

# The clock gate above a flop, through the clock buffers
proc clock_gate_of {reg} {
  set net [net_of $reg CLK]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "eco12 edit: no clock gate above [$reg getName]"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [net_of $driver A]
  }
}

# D1: pass over a candidate that holds cells while the payload class is stopped

# Decode PL_CREDIT_LIMIT == 0 from the limit flops' QN, beside the register map
set limit {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend limit [register "u_regs.pl_limit_q\[$bit\]"]
}
set any_low [spare nand3x1 [lrange $limit 0 2]]
set any_mid [spare nand3x1 [lrange $limit 3 5]]
set any_high [spare nand2x1 [lrange $limit 6 7]]
foreach gate [list $any_low $any_low $any_low $any_mid $any_mid $any_mid $any_high $any_high] \
        pin {A B C A B C A B} reg $limit {
  connect $gate $pin [net_of $reg QN]
}
foreach gate [list $any_low $any_mid $any_high] {
  drive $gate Y [new_net eco12_[string range [$gate getName] 6 end]_y]
}
set stopped [new_net eco12_pl_stopped]
set stopped_gate [spare nor3x1 [list $any_low $any_mid $any_high]]
connect $stopped_gate A [net_of $any_low Y]
connect $stopped_gate B [net_of $any_mid Y]
connect $stopped_gate C [net_of $any_high Y]
drive $stopped_gate Y $stopped

# Candidate holds cells (_024085_, the OR of cand_hot_q & filled_q) and the class is stopped
set cand_nonzero [find_net _024085_]
set pass_any [spare and2x2 [concat [cells_on $cand_nonzero] [list $stopped_gate]]]
connect $pass_any A $stopped
connect $pass_any B $cand_nonzero
set stopped_full [new_net eco12_stopped_nonzero]
drive $pass_any Y $stopped_full

# Keep the candidate only if it is not passed over. _027891_ is !(cand_ok && !grant),
# the select of the pick between cand_q and the next candidate
set keep_n [find_net _027891_]
set keep_n_raw [cut _027891_ eco12_keep_n_raw]
set keep_gate [spare or2x2 [cells_on $keep_n]]
connect $keep_gate A $keep_n_raw
connect $keep_gate B $stopped_full
drive $keep_gate Y $keep_n

# Move the pointer on a pass: its gate's enable (grant || rst) gains cand_ok && stopped && nonzero
set pointer_gate [clock_gate_of [register "u_drain.pointer_q\[0\]"]]
set pointer_enable [net_of $pointer_gate ENA]
set cand_ok [find_net _024163_]
set pass_gate [spare and2x2 [list $pointer_gate]]
connect $pass_gate A $cand_ok
connect $pass_gate B $stopped_full
set pass [new_net eco12_pass]
drive $pass_gate Y $pass
set enable_gate [spare or2x2 [list $pointer_gate]]
connect $enable_gate A $pointer_enable
connect $enable_gate B $pass
set enable [new_net eco12_pointer_enable]
drive $enable_gate Y $enable
connect $pointer_gate ENA $enable
note "D1: pointer clock gate [$pointer_gate getName] enable from [$pointer_enable getName] to eco12_pointer_enable"

# D2: replay flag of the register port, on a clk_reg spare flop

set req [register u_regs.req_q]
set ack [register u_regs.ack_q]
set req_we [register u_regs.req_we_q]
set core_up_sync [register "u_regs.u_sync_reg.sync_q\[0\]"]
set done_sync [register "u_regs.u_sync_reg.sync_q\[1\]"]
set replay [spare flop [list $req $ack] clk_reg]
set replay_n [net_of $replay QN]
note "D2: replay flag on [$replay getName], clock [[net_of $replay CLK] getName]"

set replay_inv [spare invx2 [list $replay]]
connect $replay_inv A $replay_n
set replay_q [new_net eco12_replay]
drive $replay_inv Y $replay_q

# The acknowledge one edge later, on the other clk_reg spare flop
set ack_last [spare flop [list $ack] clk_reg]
note "D2: last acknowledge on [$ack_last getName], clock [[net_of $ack_last CLK] getName]"
connect $ack_last D [flop_value $ack]
set acked_gate [spare nand2x1 [list $ack $ack_last]]
connect $acked_gate A [net_of $ack QN]
connect $acked_gate B [net_of $ack_last QN]
set acked [new_net eco12_acked]
drive $acked_gate Y $acked

# Set on the first edge that sees clk_core down while a write is acknowledged
# now or was on the edge before
set set_gate [spare nand3x1 [list $replay $ack $req_we $core_up_sync]]
connect $set_gate A [net_of $core_up_sync QN]
connect $set_gate B $acked
connect $set_gate C [flop_value $req_we]
set set_n [new_net eco12_replay_set_n]
drive $set_gate Y $set_n

# Hold until the replayed write finishes (req_q && done_sync)
set hold_gate [spare oai21x1 [list $replay $req $done_sync]]
connect $hold_gate A1 [net_of $req QN]
connect $hold_gate A2 [net_of $done_sync QN]
connect $hold_gate B $replay_q
set hold_n [new_net eco12_replay_hold_n]
drive $hold_gate Y $hold_n

set next_gate [spare nand2x1 [list $replay]]
connect $next_gate A $set_n
connect $next_gate B $hold_n
set next [new_net eco12_replay_next]
drive $next_gate Y $next

# Clear with the clk_reg reset; net5861 is !reg_rst at the request registers
set reset_gate [spare and2x2 [list $replay]]
connect $reset_gate A [find_net net5861]
connect $reset_gate B $next
set replay_d [new_net eco12_replay_d]
drive $reset_gate Y $replay_d
connect $replay D $replay_d

# Hold start off while the flag is set. _027245_ is start, the enable of
# the request fields and a term of req_we_q and ack_q
set start [find_net _027245_]
set start_raw [cut _027245_ eco12_start_raw]
set start_gate [spare and2x2 [cells_on $start]]
connect $start_gate A $start_raw
connect $start_gate B $replay_n
drive $start_gate Y $start

# Raise req_q again for the held write: its D is !rst && core_up && !done_sync
# && (req_q || reg_req && !ack_q), and gains || replay_q in the last term
set req_d_gate [inst_of_pin_net [net_of $req D]]
set req_term [net_of $req_d_gate D]
set rerun_gate [spare or2x2 [list $req_d_gate]]
connect $rerun_gate A $req_term
connect $rerun_gate B $replay_q
set rerun [new_net eco12_rerun]
drive $rerun_gate Y $rerun
connect $req_d_gate D $rerun

# Hold the acknowledge low while the flag is set
set ack_d [net_of $ack D]
set ack_gate [spare and2x2 [list $ack]]
connect $ack_gate A $ack_d
connect $ack_gate B $replay_n
set ack_next [new_net eco12_ack_d]
drive $ack_gate Y $ack_next
connect $ack D $ack_next

# D3: one more clk_core reset stage, ready_q held by both

set reset_sync [register u_reset_core.u_sync.sync_q]
set reset_early [net_of $reset_sync QN]
set stage [spare flop [list $reset_sync] clk_core]
note "D3: reset stage on [$stage getName], clock [[net_of $stage CLK] getName]"
connect $stage D $reset_early
set stage_inv [spare invx2 [list $stage]]
connect $stage_inv A [net_of $stage QN]
set reset_late [new_net eco12_rst_core]
drive $stage_inv Y $reset_late

# The reset tree's root inverter moves from the synchroniser to the new stage
set tree_root [find_inst rebuffer4617]
if {[[net_of $tree_root A] getName] ne [$reset_early getName]} {
  error "eco12 edit: rebuffer4617 is not the root of the clk_core reset tree"
}
connect $tree_root A $reset_late

# ready_q: AOI211 C takes the late reset from the tree (net5401), now ORed with the early one
set ready [register u_in.ready_q]
set ready_d_gate [inst_of_pin_net [net_of $ready D]]
if {[[net_of $ready_d_gate C] getName] ne "net5401"} {
  error "eco12 edit: ready_q's reset is not on pin C of [$ready_d_gate getName]"
}
set ready_gate [spare or2x2 [list $ready_d_gate]]
connect $ready_gate A [find_net net5401]
connect $ready_gate B $reset_early
set ready_reset [new_net eco12_ready_rst]
drive $ready_gate Y $ready_reset
connect $ready_d_gate C $ready_reset

# REVISION 0x0102: bits 0 and 1 exchange their ties

# Bit 0 (1 in 1.1) must read 0 and bit 1 (0 in 1.1) must read 1, and their
# cells lie a row apart. Each buffer moves to the other bit's tie, so every
# tie keeps one load: moving a buffer onto its own unused tie would leave a
# tie with every pin open, which the layout comparison counts as a removed
# cell, and the other as an added one
set buffer0 [find_inst u_regs.u_revision.bit0_buf]
set buffer1 [find_inst u_regs.u_revision.bit1_buf]
set high [net_of $buffer0 A]
set low [net_of $buffer1 A]
if {![string match TIEHI* [[[inst_of_pin_net $high] getMaster] getName]]
    || ![string match TIELO* [[[inst_of_pin_net $low] getMaster] getName]]} {
  error "eco12 edit: revision bits 0 and 1 are not on a high and a low tie"
}
foreach net [list $high $low] buffer [list $buffer0 $buffer1] {
  $buffer setDoNotTouch 0
  $net setDoNotTouch 0
}
connect $buffer0 A $low
connect $buffer1 A $high
foreach net [list $high $low] buffer [list $buffer0 $buffer1] {
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
note "revision bit 0 on [$low getName], bit 1 on [$high getName]"

# Check: no cell added, removed, moved or resized, fill included
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "eco12 edit: cell $name was added"
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco12 edit: cell $name changed"
  }
  dict unset cells_before $name
}
if {[dict size $cells_before]} {
  error "eco12 edit: [dict size $cells_before] cells removed"
}

# Check: every changed enable's clock gate feeds only registers of that change
# Lockup latches on a gated clock feed only scan inputs, and scan_en opens
# the gate in shift, so a new enable cannot change what they hold
set gated_allowed {u_drain.pointer_q* u_regs.req_addr_q* u_regs.req_wdata_q* u_regs.req_we_q* scan_lockup_*}
foreach net_name {eco12_pointer_enable _027245_} {
  foreach iterm [[find_net $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set gates {}
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {[[$iterm getMTerm] getName] ne "ENA"} {
      # an OR with the reset ahead of a gate, as for req_addr_q
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          foreach load [[$out getNet] getITerms] {
            if {[string match ICG* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "ENA"} {
              lappend gates [$load getInst]
            }
          }
        }
      }
    }
    foreach gate $gates {
      foreach sink [gated_registers $gate] {
        set ok 0
        foreach pattern $gated_allowed {
          if {[string match $pattern $sink]} {
            set ok 1
          }
        }
        if {!$ok} {
          error "eco12 edit: clock gate [$gate getName] on $net_name also clocks $sink"
        }
      }
      note "clock gate [$gate getName] on $net_name clocks only registers of the change"
    }
  }
}

# Spares used, by type and island, and the nets that need wires
save_checkpoint $::env(OUT)
set fh [open $::env(OUT).touched w]
foreach name [lsort [dict keys $touched_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $fh $name
  }
}
close $fh
set fh [open [file join $reports m1_edit_spares.txt] w]
foreach name [lsort $used_spares] {
  puts $fh "$name [[[$block findInst $name] getMaster] getName]"
}
close $fh
set fh [open [file join $reports m1_edit_log.txt] w]
puts $fh [join $edit_log \n]
close $fh
puts "eco12 edit: [llength $used_spares] spares used, [dict size $touched_nets] nets touched"
