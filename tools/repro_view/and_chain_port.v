// and_chain_port.v : as and_chain_reg.v, with the first AND gate's side
// input driven by the input port en
module mini (hclk, en, d, se, si, y);
  input hclk, en, d, se, si;
  output y;
  wire n0s, ns1, ns2, ck, q1n, q0n, n0, n1, n2, n3, n4, n5;
  BUFx12f_ASAP7_75t_L cb (.A(hclk), .Y(ck));
  SDFHx1_ASAP7_75t_R f1 (.CLK(ck), .D(d), .SE(se), .SI(si), .QN(q1n));
  SDFHx1_ASAP7_75t_R f0 (.CLK(ck), .D(d), .SE(se), .SI(q1n), .QN(q0n));
  INVx1_ASAP7_75t_R i1 (.A(q1n), .Y(n1));
  INVx1_ASAP7_75t_R i0 (.A(q0n), .Y(n0));
  BUFx2_ASAP7_75t_R s1 (.A(n0), .Y(ns1));
  BUFx2_ASAP7_75t_R s2 (.A(ns1), .Y(ns2));
  BUFx2_ASAP7_75t_R s3 (.A(ns2), .Y(n0s));
  AND2x2_ASAP7_75t_R a1 (.A(en), .B(n1), .Y(n2));
  AND2x2_ASAP7_75t_R a2 (.A(n0s), .B(n2), .Y(n3));
  AND2x2_ASAP7_75t_R a3 (.A(n0s), .B(n3), .Y(n4));
  BUFx2_ASAP7_75t_R b1 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_L b2 (.A(n5), .Y(y));
endmodule
