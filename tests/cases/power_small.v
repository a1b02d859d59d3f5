module bsu (clk,
    hclk,
    rst_n,
    q,
    d);
 input clk;
 input hclk;
 input rst_n;
 output q;
 input [1:0] d;

 wire clknet_0_clk;
 wire gated_clk;
 wire enable;
 wire n1;
 wire tie_high;
 wire \gen_lane[0].region_beam ;
 wire \u_packer.word[0] ;
 wire \u_regs.mode ;

 sg13g2_buf_16 clkbuf_0_clk (.X(clknet_0_clk),
    .A(clk));
 sg13g2_slgcp_1 \gen_lane[0].u_lane.u_pipe_gate.u_cell  (.GATE(enable),
    .SCE(1'b0),
    .CLK(clknet_0_clk),
    .GCLK(gated_clk));
 sg13g2_sdfrbpq_1 \gen_lane[0].u_lane.tag[0]$_DFF_PP0_  (.Q(q),
    .CLK(gated_clk),
    .RESET_B(rst_n),
    .SCD(1'b0),
    .D(n1),
    .SCE(1'b0));
 sg13g2_sdfrbpq_1 \gen_lane[0].region_beam$_DFFE_PP_  (.Q(\gen_lane[0].region_beam ),
    .CLK(clknet_0_clk),
    .RESET_B(tie_high),
    .SCD(1'b0),
    .D(d[0]),
    .SCE(1'b0));
 sg13g2_tiehi \gen_lane[0].region_beam$_DFFE_PP__21763  (.L_HI(tie_high));
 sg13g2_sdfrbpq_1 \u_packer.word[0]$_DFF_PP0_  (.Q(\u_packer.word[0] ),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(1'b0),
    .D(d[1]),
    .SCE(1'b0));
 sg13g2_sdfrbpq_1 \u_regs.mode$_DFFE_PP_  (.Q(\u_regs.mode ),
    .CLK(hclk),
    .RESET_B(rst_n),
    .SCD(1'b0),
    .D(d[1]),
    .SCE(1'b0));
 sg13g2_nand2_1 _101_ (.Y(n1),
    .A(\gen_lane[0].region_beam ),
    .B(\u_packer.word[0] ));
 sg13g2_inv_1 _102_ (.Y(enable),
    .A(\u_regs.mode ));
endmodule
