module strip (a,
    b,
    y,
    VDD,
    VSS);
 input a;
 input [1:0] b;
 output y;
 inout VDD;
 inout VSS;

 sg13g2_a21oi_1 u_gate (.A1(a),
    .A2(b[0]),
    .B1(b[1]),
    .Y(y),
    .VDD(VDD),
    .VSS(VSS));
endmodule
