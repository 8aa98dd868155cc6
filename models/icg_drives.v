// Larger drives of the LVT integrated clock gate cell, each with the function of drive 1.

module ICGx2_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  ICGx1_ASAP7_75t_L u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2p67DC_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  ICGx1_ASAP7_75t_L u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  ICGx1_ASAP7_75t_L u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  ICGx1_ASAP7_75t_L u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4DC_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  ICGx1_ASAP7_75t_L u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  ICGx1_ASAP7_75t_L u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5p33DC_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  ICGx1_ASAP7_75t_L u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx6p67DC_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  ICGx1_ASAP7_75t_L u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx8DC_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  ICGx1_ASAP7_75t_L u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
