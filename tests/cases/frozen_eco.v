// The ECO side of the except-list test: _000002_ removed, _000003_ added.
module pfs (a,
    y);
 input a;
 output y;

 wire n1;

 INVx1_ASAP7_75t_L _000001_ (.A(a),
    .Y(n1));
 BUFx4_ASAP7_75t_L _000003_ (.A(n1),
    .Y(n3));
 SDFHx1_ASAP7_75t_L \state_reg[0]  (.CLK(a),
    .D(n3),
    .QN(y));
endmodule
