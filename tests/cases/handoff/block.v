module godollo_bhs (clk,
    in_valid,
    out_valid,
    s_axi_aclk,
    in_data,
    s_axi_awprot);
 input clk;
 input in_valid;
 output out_valid;
 input s_axi_aclk;
 input [1:0] in_data;
 input [2:0] s_axi_awprot;
endmodule
