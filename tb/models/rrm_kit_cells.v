// Behavioural models of the kit cells that the RTL instantiates.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  // LATCH OPEN WHILE CLK LOW
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module AND2x2_ASAP7_75t_R (Y, A, B);
  output Y;
  input A;
  input B;

  assign Y = A & B;

endmodule

// The other clock gates of the kit, which sizing and threshold swaps may pick in a netlist after
// placement, behave as ICGx1_ASAP7_75t_R. Yosys leaves the latch out of their Liberty models.
`define RRM_KIT_ICG(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA; \
  input SE; \
  input CLK; \
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK)); \
endmodule

`RRM_KIT_ICG(ICGx1_ASAP7_75t_L)
`RRM_KIT_ICG(ICGx1_ASAP7_75t_SL)
`RRM_KIT_ICG(ICGx2_ASAP7_75t_L)
`RRM_KIT_ICG(ICGx2_ASAP7_75t_R)
`RRM_KIT_ICG(ICGx2_ASAP7_75t_SL)
`RRM_KIT_ICG(ICGx2p67DC_ASAP7_75t_L)
`RRM_KIT_ICG(ICGx2p67DC_ASAP7_75t_R)
`RRM_KIT_ICG(ICGx2p67DC_ASAP7_75t_SL)
`RRM_KIT_ICG(ICGx3_ASAP7_75t_L)
`RRM_KIT_ICG(ICGx3_ASAP7_75t_R)
`RRM_KIT_ICG(ICGx3_ASAP7_75t_SL)
`RRM_KIT_ICG(ICGx4DC_ASAP7_75t_L)
`RRM_KIT_ICG(ICGx4DC_ASAP7_75t_R)
`RRM_KIT_ICG(ICGx4DC_ASAP7_75t_SL)
`RRM_KIT_ICG(ICGx4_ASAP7_75t_L)
`RRM_KIT_ICG(ICGx4_ASAP7_75t_R)
`RRM_KIT_ICG(ICGx4_ASAP7_75t_SL)
`RRM_KIT_ICG(ICGx5_ASAP7_75t_L)
`RRM_KIT_ICG(ICGx5_ASAP7_75t_R)
`RRM_KIT_ICG(ICGx5_ASAP7_75t_SL)
`RRM_KIT_ICG(ICGx5p33DC_ASAP7_75t_L)
`RRM_KIT_ICG(ICGx5p33DC_ASAP7_75t_R)
`RRM_KIT_ICG(ICGx5p33DC_ASAP7_75t_SL)
`RRM_KIT_ICG(ICGx6p67DC_ASAP7_75t_L)
`RRM_KIT_ICG(ICGx6p67DC_ASAP7_75t_R)
`RRM_KIT_ICG(ICGx6p67DC_ASAP7_75t_SL)
`RRM_KIT_ICG(ICGx8DC_ASAP7_75t_L)
`RRM_KIT_ICG(ICGx8DC_ASAP7_75t_R)
`RRM_KIT_ICG(ICGx8DC_ASAP7_75t_SL)
