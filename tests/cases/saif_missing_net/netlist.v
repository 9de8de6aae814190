module tarnow_pse (clk_core,
    pt_in,
    pt_out);
 input clk_core;
 input [1:0] pt_in;
 output [1:0] pt_out;

 wire \u_passthrough.stage[0] ;
 wire net7;

 sg13g2_buf_1 input1 (.A(pt_in[0]),
    .X(net7));
 sg13g2_dfrbp_1 \u_passthrough.stage[0]$_DFF_P_  (.D(net7),
    .CLK(clk_core),
    .RESET_B(pt_in[1]),
    .Q(\u_passthrough.stage[0] ));
 sg13g2_buf_1 output1 (.A(\u_passthrough.stage[0] ),
    .X(pt_out[0]));
endmodule
