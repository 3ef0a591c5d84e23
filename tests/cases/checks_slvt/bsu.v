module bsu (a, y);
  input a;
  output y;
  wire [8:0] n;

  BUFx2_ASAP7_75t_R u_input (.A(a), .Y(n[0]));
  bsu_slice u_slice_0 (.a(n[0]), .y(n[1]));
  bsu_slice u_slice_1 (.a(n[1]), .y(n[2]));
  bsu_slice u_slice_2 (.a(n[2]), .y(n[3]));
  bsu_slice u_slice_3 (.a(n[3]), .y(n[4]));
  bsu_slice u_slice_4 (.a(n[4]), .y(n[5]));
  bsu_slice u_slice_5 (.a(n[5]), .y(n[6]));
  bsu_slice u_slice_6 (.a(n[6]), .y(n[7]));
  bsu_slice u_slice_7 (.a(n[7]), .y(n[8]));
  BUFx2_ASAP7_75t_L u_output (.A(n[8]), .Y(y));
endmodule
