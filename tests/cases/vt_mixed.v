// ==============================================================
//  vt_mixed.v   two-level netlist with 50% RVT, passes
// ==============================================================

module vt_leaf (a, y);
  input a;
  output y;

  INVx2_ASAP7_75t_R u_inv (.A(a), .Y(y));
endmodule

module vt_mixed (a, y);
  input a;
  output y;
  wire n1;

  vt_leaf u_leaf (.a(a), .y(n1));
  BUFx2_ASAP7_75t_L u_buf (.A(n1), .Y(y));
  fakeram_256x64 u_ram ();
endmodule
