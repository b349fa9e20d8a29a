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
