// Partition of three cells: two of them SLVT hold buffers
module rop_blend (a, y);
 input a;
 output y;
 wire n1;
 wire n2;
 BUFx2_ASAP7_75t_SL hold1 (.A(a), .Y(n1));
 BUFx2_ASAP7_75t_SL hold2 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_R u_inverter (.A(n2), .Y(y));
endmodule
