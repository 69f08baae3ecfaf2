// three of the four cells are super-low threshold, 75% against the limit of 28%
module slvt_case (a, b, y);
  input a;
  input b;
  output y;
  wire inverted;
  wire buffered;
  wire both;
  INVx1_ASAP7_75t_SL u_invert (.A(a), .Y(inverted));
  BUFx2_ASAP7_75t_SL u_buffer (.A(b), .Y(buffered));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(inverted), .B(buffered), .Y(both));
  BUFx2_ASAP7_75t_L u_drive (.A(both), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
