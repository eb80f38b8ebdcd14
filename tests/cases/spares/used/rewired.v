module godollo_bhs (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;
 wire q_net;
 wire spare_front_end_0_y;
 wire spare_front_end_0_low_0;
 wire spare_front_end_0_low_1;

 sg13g2_dfrbp_1 \u_front_end.data_q  (.RESET_B(data_in),
    .CLK(clk),
    .D(data_in),
    .Q(q_net));
 sg13g2_buf_1 \u_front_end.out_buf  (.A(spare_front_end_0_y),
    .X(data_out));
 sg13g2_tielo spare_front_end_0_tie_0 (.L_LO(spare_front_end_0_low_0));
 sg13g2_tielo spare_front_end_0_tie_1 (.L_LO(spare_front_end_0_low_1));
 sg13g2_nand2_1 spare_front_end_0_nand2_a (.Y(spare_front_end_0_y),
    .A(q_net),
    .B(data_in));
 sg13g2_mux2_1 spare_front_end_0_enable (.A0(spare_front_end_0_low_0),
    .A1(spare_front_end_0_low_0),
    .S(spare_front_end_0_low_0));
 sg13g2_sdfrbp_1 spare_front_end_0_register (.RESET_B(spare_front_end_0_low_1),
    .SCD(spare_front_end_0_low_1),
    .D(spare_front_end_0_low_1),
    .CLK(spare_front_end_0_low_1),
    .SCE(spare_front_end_0_low_1));
endmodule
