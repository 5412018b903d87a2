module select_term (a, b, c, d, y, z);
 input a;
 input b;
 input c;
 input d;
 output y;
 output z;

 wire _0_;

 sg13g2_nand2_1 _1_ (.A(a),
    .B(b),
    .Y(_0_));
 sg13g2_a22oi_1 _2_ (.A1(a),
    .A2(b),
    .B1(c),
    .B2(d),
    .Y(y));
 sg13g2_dlygate4sd3_1 hold1 (.A(_0_),
    .X(z));
endmodule
