// Bad input of the floorplan check: one two-port memory with B_DLY tied low.
module dlm (ref_1g);
  input ref_1g;
  wire one;
  wire zero;

  sg13g2_tiehi u_tie_high (
    .L_HI(one)
  );

  sg13g2_tielo u_tie_low (
    .L_LO(zero)
  );

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(ref_1g),
    .A_DLY(one),
    .B_CLK(ref_1g),
    .B_DLY(zero)
  );
endmodule
