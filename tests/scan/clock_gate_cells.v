// ICG models for simulation, from the statetable of the kit's Liberty
// (Yosys read_liberty leaves integrated clock gates out)

`define ICG_MODEL(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg IQ; \
  always @(CLK or ENA or SE) if (!CLK) IQ <= ENA | SE; \
  assign GCLK = CLK & IQ; \
endmodule

`ICG_MODEL(ICGx1_ASAP7_75t_R)
`ICG_MODEL(ICGx1_ASAP7_75t_L)
`ICG_MODEL(ICGx1_ASAP7_75t_SL)
`ICG_MODEL(ICGx2_ASAP7_75t_R)
`ICG_MODEL(ICGx2_ASAP7_75t_L)
`ICG_MODEL(ICGx2_ASAP7_75t_SL)
