module urt_small(core_clk, a, y);
  input core_clk;
  input a;
  output y;
  wire _1_;
  wire _2_;
  INVx1_ASAP7_75t_R _3_ (
    .A(a),
    .Y(_1_)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.held$_DFF_P_  (
    .CLK(core_clk),
    .D(_1_),
    .QN(_2_)
  );
  BUFx2_ASAP7_75t_R _4_ (
    .A(_2_),
    .Y(y)
  );
endmodule
