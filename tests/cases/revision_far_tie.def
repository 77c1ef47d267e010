VERSION 5.8 ;
# Revision bit 3 tie-high placed 40 um from its buffer
# Expect: bit 3 place
DESIGN rre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 518400 129600 ) ;
COMPONENTS 48 ;
- u_regs/u_revision/bit0_buf BUFx2_ASAP7_75t_L + PLACED ( 250000 60000 ) N ;
- u_regs/u_revision/bit0_tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 250648 60000 ) N ;
- u_regs/u_revision/bit0_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 251296 60000 ) N ;
- u_regs/u_revision/bit1_buf BUFx2_ASAP7_75t_L + PLACED ( 254320 60000 ) N ;
- u_regs/u_revision/bit1_tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 254968 60000 ) N ;
- u_regs/u_revision/bit1_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 255616 60000 ) N ;
- u_regs/u_revision/bit2_buf BUFx2_ASAP7_75t_L + PLACED ( 258640 60000 ) N ;
- u_regs/u_revision/bit2_tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 259288 60000 ) N ;
- u_regs/u_revision/bit2_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 259936 60000 ) N ;
- u_regs/u_revision/bit3_buf BUFx2_ASAP7_75t_L + PLACED ( 262960 60000 ) N ;
- u_regs/u_revision/bit3_tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 303608 60000 ) N ;
- u_regs/u_revision/bit3_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 264256 60000 ) N ;
- u_regs/u_revision/bit4_buf BUFx2_ASAP7_75t_L + PLACED ( 250000 61080 ) N ;
- u_regs/u_revision/bit4_tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 250648 61080 ) N ;
- u_regs/u_revision/bit4_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 251296 61080 ) N ;
- u_regs/u_revision/bit5_buf BUFx2_ASAP7_75t_L + PLACED ( 254320 61080 ) N ;
- u_regs/u_revision/bit5_tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 254968 61080 ) N ;
- u_regs/u_revision/bit5_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 255616 61080 ) N ;
- u_regs/u_revision/bit6_buf BUFx2_ASAP7_75t_L + PLACED ( 258640 61080 ) N ;
- u_regs/u_revision/bit6_tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 259288 61080 ) N ;
- u_regs/u_revision/bit6_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 259936 61080 ) N ;
- u_regs/u_revision/bit7_buf BUFx2_ASAP7_75t_L + PLACED ( 262960 61080 ) N ;
- u_regs/u_revision/bit7_tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 263608 61080 ) N ;
- u_regs/u_revision/bit7_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 264256 61080 ) N ;
- u_regs/u_revision/bit8_buf BUFx2_ASAP7_75t_L + PLACED ( 250000 62160 ) N ;
- u_regs/u_revision/bit8_tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 250648 62160 ) N ;
- u_regs/u_revision/bit8_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 251296 62160 ) N ;
- u_regs/u_revision/bit9_buf BUFx2_ASAP7_75t_L + PLACED ( 254320 62160 ) N ;
- u_regs/u_revision/bit9_tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 254968 62160 ) N ;
- u_regs/u_revision/bit9_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 255616 62160 ) N ;
- u_regs/u_revision/bit10_buf BUFx2_ASAP7_75t_L + PLACED ( 258640 62160 ) N ;
- u_regs/u_revision/bit10_tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 259288 62160 ) N ;
- u_regs/u_revision/bit10_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 259936 62160 ) N ;
- u_regs/u_revision/bit11_buf BUFx2_ASAP7_75t_L + PLACED ( 262960 62160 ) N ;
- u_regs/u_revision/bit11_tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 263608 62160 ) N ;
- u_regs/u_revision/bit11_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 264256 62160 ) N ;
- u_regs/u_revision/bit12_buf BUFx2_ASAP7_75t_L + PLACED ( 250000 63240 ) N ;
- u_regs/u_revision/bit12_tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 250648 63240 ) N ;
- u_regs/u_revision/bit12_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 251296 63240 ) N ;
- u_regs/u_revision/bit13_buf BUFx2_ASAP7_75t_L + PLACED ( 254320 63240 ) N ;
- u_regs/u_revision/bit13_tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 254968 63240 ) N ;
- u_regs/u_revision/bit13_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 255616 63240 ) N ;
- u_regs/u_revision/bit14_buf BUFx2_ASAP7_75t_L + PLACED ( 258640 63240 ) N ;
- u_regs/u_revision/bit14_tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 259288 63240 ) N ;
- u_regs/u_revision/bit14_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 259936 63240 ) N ;
- u_regs/u_revision/bit15_buf BUFx2_ASAP7_75t_L + PLACED ( 262960 63240 ) N ;
- u_regs/u_revision/bit15_tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 263608 63240 ) N ;
- u_regs/u_revision/bit15_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 264256 63240 ) N ;
END COMPONENTS
END DESIGN
