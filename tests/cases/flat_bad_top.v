// Top with four copies of the skewed slice in series between two of its own registers.
module boreray_kve (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire first_n;
 wire [3:0] link;

 DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(data_in), .QN(first_n));
 kve_slice u_slice_0 (.clk(clk), .data_in(first_n), .data_out(link[0]));
 kve_slice u_slice_1 (.clk(clk), .data_in(link[0]), .data_out(link[1]));
 kve_slice u_slice_2 (.clk(clk), .data_in(link[1]), .data_out(link[2]));
 kve_slice u_slice_3 (.clk(clk), .data_in(link[2]), .data_out(link[3]));
 DFFHQNx1_ASAP7_75t_R last (.CLK(clk), .D(link[3]), .QN(data_out));
endmodule
