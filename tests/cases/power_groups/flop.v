module flop (clk, d, reset_n, scan_en, scan_in, q);
  input clk, d, reset_n, scan_en, scan_in;
  output q;
  sg13g2_sdfrbpq_1 register (.CLK(clk), .D(d), .RESET_B(reset_n), .SCE(scan_en), .SCD(scan_in), .Q(q));
endmodule
