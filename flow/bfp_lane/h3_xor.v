// Two-input XOR as a library cell
module \$_XOR_ (input A, input B, output Y);
  XOR2x2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule
