# Queue total select, against the original, with every flop kept equal

# The bench kills this mutant, so the step must fail: it serves as the control
# that shows the check can find a difference.
set free {}

proc relation {g m} {
  return [list none "1'b1"]
}
