// Small netlist in write_verilog's form, the start of the ECO except-list
// test (scripts/frozen_except.py); frozen_eco.v lacks _000002_, and
// frozen_bad.v holds a line that the script cannot read.
module pfs (a,
    y);
 input a;
 output y;

 wire n1;
 wire \n2[0] ;

 INVx1_ASAP7_75t_L _000001_ (.A(a),
    .Y(n1));
 BUFx2_ASAP7_75t_L _000002_ (.A(n1),
    .Y(\n2[0] ));
 SDFHx1_ASAP7_75t_L \state_reg[0]  (.CLK(a),
    .D(\n2[0] ),
    .QN(y));
endmodule
