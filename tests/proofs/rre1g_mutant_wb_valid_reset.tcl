# Drain write-back flag without reset, against the original

# The flag may be left set by the first reset edge, so the copy without the reset
# writes back once more on the next edge. That write-back can only reach a
# dormant context: it holds no cell, is neither walked, busy nor aborting, has no
# read in progress, and its next stored beat is a fresh one. The head, PSN and
# byte total of a dormant context may differ, since its next stored beat reloads
# all three before any walk or completion reads them.
set free {u_drain.wb_valid_q}
set contexts 0
while {[dict exists $gold_ports "u_ctx.g_entry\[$contexts\].count_q.q"]} {
  foreach field {head_q psn_q total_q} {
    lappend free "u_ctx.g_entry\[$contexts\].$field"
  }
  incr contexts
}

proc dormant {g c} {
  set entry "u_ctx.g_entry\[$c\]"
  set state "u_in.g_state\[$c\]"
  set walked "(([ref $g u_drain.walk_q] || ([ref $g u_drain.go_q] && ![ref $g u_drain.go_abort_q])) && [ref $g u_drain.walk_ctx_q] == 7'd$c)"
  return "(![ref $g $entry.filled_q] && [ref $g $entry.count_q] == 11'd0 && ![ref $g $entry.busy_q] && ![ref $g $entry.abort_q] && ![ref $g $state.in_read_c_q] && ([ref $g $state.fresh_c_q] || ![ref $g $state.enable_c_q]) && !$walked)"
}

proc relation {g m} {
  global contexts
  set hot [ref $g u_drain.cand_hot_q]
  set candidate "($hot == '0 || $hot == ($contexts'(1) << [ref $g u_drain.cand_q]))"
  set target "([ref $g u_drain.wb_ctx_q] >= 7'd$contexts"
  for {set c 0} {$c < $contexts} {incr c} {
    append target " || ([ref $g u_drain.wb_ctx_q] == 7'd$c && [dormant $g $c])"
  }
  append target ")"
  set flag "([ref $g u_drain.wb_valid_q] == [ref $m u_drain.wb_valid_q] || (![ref $g u_drain.wb_valid_q] && $target))"
  set ctx [ref $g u_in.i1_ctx_q]
  # The I1 fields load together on a take and have no reset, so they agree
  # once I1 holds a beat; a reset clears i1_valid_q and not them
  set ingress "(![ref $g u_in.i1_valid_q] || ([ref $g u_in.i1_hot_q] == ($contexts'(1) << $ctx) && [ref $g u_in.i1_range_q] == ($ctx < 7'd$contexts)))"
  set clauses [list candidate $candidate ingress $ingress flag $flag]
  for {set c 0} {$c < $contexts} {incr c} {
    set same {}
    foreach field {head_q psn_q total_q} {
      set name "u_ctx.g_entry\[$c\].$field"
      lappend same "[ref $g $name] == [ref $m $name]"
    }
    lappend clauses context_$c "(([join $same " && "]) || [dormant $g $c])"
  }
  return $clauses
}
