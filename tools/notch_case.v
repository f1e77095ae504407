// The smallest case of the router's notch markers: four buffers between eight ports (tools/notch_case.tcl).
module notch_case (
  input  a0, input a1, input a2, input a3,
  output y0, output y1, output y2, output y3
);
  BUFx2_ASAP7_75t_R u0 (.A(a0), .Y(y0));
  BUFx2_ASAP7_75t_R u1 (.A(a1), .Y(y1));
  BUFx2_ASAP7_75t_R u2 (.A(a2), .Y(y2));
  BUFx2_ASAP7_75t_R u3 (.A(a3), .Y(y3));
endmodule
