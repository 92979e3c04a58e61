// Slice with one register behind five clock buffers, about 94 ps late at the slow corner: inside 100 ps, over 90.
module kve_slice (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire late_clock_0;
 wire late_clock_1;
 wire late_clock_2;
 wire late_clock_3;
 wire late_clock_4;
 wire launched;
 wire launched_n;

 BUFx2_ASAP7_75t_SL clock_delay_0 (.A(clk), .Y(late_clock_0));
 BUFx2_ASAP7_75t_SL clock_delay_1 (.A(late_clock_0), .Y(late_clock_1));
 BUFx2_ASAP7_75t_R clock_delay_2 (.A(late_clock_1), .Y(late_clock_2));
 BUFx2_ASAP7_75t_R clock_delay_3 (.A(late_clock_2), .Y(late_clock_3));
 BUFx2_ASAP7_75t_R clock_delay_4 (.A(late_clock_3), .Y(late_clock_4));
 DFFHQNx1_ASAP7_75t_R launch (.CLK(late_clock_4), .D(data_in), .QN(launched_n));
 INVx1_ASAP7_75t_R invert (.A(launched_n), .Y(launched));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(launched), .QN(data_out));
endmodule
