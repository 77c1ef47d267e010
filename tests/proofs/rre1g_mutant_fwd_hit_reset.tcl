# Link read flag out of reset set, against the original

# The flag and the successor captured from it may differ after a reset, until
# the next link read, which is always a walk's first read and reloads the flag
# from the head alone. Until then no read of the walk's next entry is taken and
# every write-back is a dry one, so the captured successor is never loaded.
set free {u_link.fwd_hit_q u_drain.wb_head_q}

proc relation {g m} {
  set go [ref $g u_drain.go_q]
  set first [ref $g u_drain.go_first_q]
  set abort [ref $g u_drain.go_abort_q]
  set walk [ref $g u_drain.walk_q]
  set capture [ref $g u_drain.wbc_valid_q]
  set capture_dry [ref $g u_drain.wbc_dry_q]
  set window "((!$go || $first) && (!$walk || ($go && !$abort)) && (!$capture || $capture_dry))"
  set flag "([ref $g u_link.fwd_hit_q] == [ref $m u_link.fwd_hit_q] || $window)"
  set load "([ref $g u_drain.wb_valid_q] && ![ref $g u_drain.wb_dry_q])"
  set head "([ref $g u_drain.wb_head_q] == [ref $m u_drain.wb_head_q] || !$load)"
  return [list flag $flag head $head]
}
