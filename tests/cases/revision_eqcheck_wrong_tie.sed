# Revision bit 8 moved to its tie-low cell, so the netlist reads 0x0001
s/bit8_tie_hi (\.H(bit8_in))/bit8_tie_hi (.H())/
s/bit8_tie_lo (\.L())/bit8_tie_lo (.L(bit8_in))/
