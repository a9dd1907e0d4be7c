// Clock gate models, which Yosys leaves out when it reads the IHP Liberty

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE;
  input CLK;

  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = GATE;
    end
  end

  assign GCLK = CLK & enable;
endmodule
