// Revision cell, release 1.3 (0x0103)

module rre_revision(value);
  output [15:0] value;

  wire bit0_in;
  wire bit1_in;
  wire bit2_in;
  wire bit3_in;
  wire bit4_in;
  wire bit5_in;
  wire bit6_in;
  wire bit7_in;
  wire bit8_in;
  wire bit9_in;
  wire bit10_in;
  wire bit11_in;
  wire bit12_in;
  wire bit13_in;
  wire bit14_in;
  wire bit15_in;

  // Bit i is the kept buffer bit<i>_buf on one tie, with the opposite tie unused
  // beside it. A metal change moves the buffer input to that tie. Bits 0 and 1
  // keep the crossed ties of 1.2, and bit 0 takes bit 1's high tie, so that
  // every tie in use drives exactly one buffer and no tie has a net without a
  // load.
  BUFx2_ASAP7_75t_L bit0_buf (.A(bit1_in), .Y(value[0]));
  TIEHIx1_ASAP7_75t_L bit0_tie_hi (.H(bit0_in));
  TIELOx1_ASAP7_75t_L bit0_tie_lo (.L());
  BUFx2_ASAP7_75t_L bit1_buf (.A(bit0_in), .Y(value[1]));
  TIEHIx1_ASAP7_75t_L bit1_tie_hi (.H(bit1_in));
  TIELOx1_ASAP7_75t_L bit1_tie_lo (.L());
  BUFx2_ASAP7_75t_L bit2_buf (.A(bit2_in), .Y(value[2]));
  TIEHIx1_ASAP7_75t_L bit2_tie_hi (.H());
  TIELOx1_ASAP7_75t_L bit2_tie_lo (.L(bit2_in));
  BUFx2_ASAP7_75t_L bit3_buf (.A(bit3_in), .Y(value[3]));
  TIEHIx1_ASAP7_75t_L bit3_tie_hi (.H());
  TIELOx1_ASAP7_75t_L bit3_tie_lo (.L(bit3_in));
  BUFx2_ASAP7_75t_L bit4_buf (.A(bit4_in), .Y(value[4]));
  TIEHIx1_ASAP7_75t_L bit4_tie_hi (.H());
  TIELOx1_ASAP7_75t_L bit4_tie_lo (.L(bit4_in));
  BUFx2_ASAP7_75t_L bit5_buf (.A(bit5_in), .Y(value[5]));
  TIEHIx1_ASAP7_75t_L bit5_tie_hi (.H());
  TIELOx1_ASAP7_75t_L bit5_tie_lo (.L(bit5_in));
  BUFx2_ASAP7_75t_L bit6_buf (.A(bit6_in), .Y(value[6]));
  TIEHIx1_ASAP7_75t_L bit6_tie_hi (.H());
  TIELOx1_ASAP7_75t_L bit6_tie_lo (.L(bit6_in));
  BUFx2_ASAP7_75t_L bit7_buf (.A(bit7_in), .Y(value[7]));
  TIEHIx1_ASAP7_75t_L bit7_tie_hi (.H());
  TIELOx1_ASAP7_75t_L bit7_tie_lo (.L(bit7_in));
  BUFx2_ASAP7_75t_L bit8_buf (.A(bit8_in), .Y(value[8]));
  TIEHIx1_ASAP7_75t_L bit8_tie_hi (.H(bit8_in));
  TIELOx1_ASAP7_75t_L bit8_tie_lo (.L());
  BUFx2_ASAP7_75t_L bit9_buf (.A(bit9_in), .Y(value[9]));
  TIEHIx1_ASAP7_75t_L bit9_tie_hi (.H());
  TIELOx1_ASAP7_75t_L bit9_tie_lo (.L(bit9_in));
  BUFx2_ASAP7_75t_L bit10_buf (.A(bit10_in), .Y(value[10]));
  TIEHIx1_ASAP7_75t_L bit10_tie_hi (.H());
  TIELOx1_ASAP7_75t_L bit10_tie_lo (.L(bit10_in));
  BUFx2_ASAP7_75t_L bit11_buf (.A(bit11_in), .Y(value[11]));
  TIEHIx1_ASAP7_75t_L bit11_tie_hi (.H());
  TIELOx1_ASAP7_75t_L bit11_tie_lo (.L(bit11_in));
  BUFx2_ASAP7_75t_L bit12_buf (.A(bit12_in), .Y(value[12]));
  TIEHIx1_ASAP7_75t_L bit12_tie_hi (.H());
  TIELOx1_ASAP7_75t_L bit12_tie_lo (.L(bit12_in));
  BUFx2_ASAP7_75t_L bit13_buf (.A(bit13_in), .Y(value[13]));
  TIEHIx1_ASAP7_75t_L bit13_tie_hi (.H());
  TIELOx1_ASAP7_75t_L bit13_tie_lo (.L(bit13_in));
  BUFx2_ASAP7_75t_L bit14_buf (.A(bit14_in), .Y(value[14]));
  TIEHIx1_ASAP7_75t_L bit14_tie_hi (.H());
  TIELOx1_ASAP7_75t_L bit14_tie_lo (.L(bit14_in));
  BUFx2_ASAP7_75t_L bit15_buf (.A(bit15_in), .Y(value[15]));
  TIEHIx1_ASAP7_75t_L bit15_tie_hi (.H());
  TIELOx1_ASAP7_75t_L bit15_tie_lo (.L(bit15_in));

endmodule
