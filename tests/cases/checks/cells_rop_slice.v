// Top of one inverter around four partitions
module rop_slice (a, y);
 input a;
 output [3:0] y;
 wire n1;
 INVx1_ASAP7_75t_R u_inverter (.A(a), .Y(n1));
 rop_blend u_blend_sw (.a(n1), .y(y[0]));
 rop_blend u_blend_nw (.a(n1), .y(y[1]));
 rop_blend u_blend_ne (.a(n1), .y(y[2]));
 rop_blend u_blend_se (.a(n1), .y(y[3]));
endmodule
