// Slice with one register behind a chain of twelve clock buffers, which launches into a register on the bare clock.
module kve_slice (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire late_clock_0;
 wire late_clock_1;
 wire late_clock_2;
 wire late_clock_3;
 wire late_clock_4;
 wire late_clock_5;
 wire late_clock_6;
 wire late_clock_7;
 wire late_clock_8;
 wire late_clock_9;
 wire late_clock_10;
 wire late_clock_11;
 wire launched;
 wire launched_n;

 BUFx2_ASAP7_75t_R clock_delay_0 (.A(clk), .Y(late_clock_0));
 BUFx2_ASAP7_75t_R clock_delay_1 (.A(late_clock_0), .Y(late_clock_1));
 BUFx2_ASAP7_75t_R clock_delay_2 (.A(late_clock_1), .Y(late_clock_2));
 BUFx2_ASAP7_75t_R clock_delay_3 (.A(late_clock_2), .Y(late_clock_3));
 BUFx2_ASAP7_75t_R clock_delay_4 (.A(late_clock_3), .Y(late_clock_4));
 BUFx2_ASAP7_75t_R clock_delay_5 (.A(late_clock_4), .Y(late_clock_5));
 BUFx2_ASAP7_75t_R clock_delay_6 (.A(late_clock_5), .Y(late_clock_6));
 BUFx2_ASAP7_75t_R clock_delay_7 (.A(late_clock_6), .Y(late_clock_7));
 BUFx2_ASAP7_75t_R clock_delay_8 (.A(late_clock_7), .Y(late_clock_8));
 BUFx2_ASAP7_75t_R clock_delay_9 (.A(late_clock_8), .Y(late_clock_9));
 BUFx2_ASAP7_75t_R clock_delay_10 (.A(late_clock_9), .Y(late_clock_10));
 BUFx2_ASAP7_75t_R clock_delay_11 (.A(late_clock_10), .Y(late_clock_11));
 DFFHQNx1_ASAP7_75t_R launch (.CLK(late_clock_11), .D(data_in), .QN(launched_n));
 INVx1_ASAP7_75t_R invert (.A(launched_n), .Y(launched));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(launched), .QN(data_out));
endmodule
