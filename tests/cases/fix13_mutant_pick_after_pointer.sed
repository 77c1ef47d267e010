# File: rtl/rre_drain.sv
# Run: unit drain
# Run: bench d4_order 1
# The next candidate is picked after the pointer on a grant or pass edge too, as in 1.2
s/^  assign next_found = moved ? after_cand_found : after_pointer_found;$/  assign next_found = after_pointer_found;/
s/^  assign next_index = moved ? after_cand_index : after_pointer_index;$/  assign next_index = after_pointer_index;/
