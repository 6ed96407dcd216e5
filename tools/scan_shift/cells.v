// Sequential cells of the ASAP7 library for Verilator, which cannot read the
// kit's models of these cells (they are built on UDP tables). The kit's own
// models are used for every combinational cell.

`define SCAN_FLOP(name) \
  module name (output reg QN, input D, input SE, input SI, input CLK); \
    always @(posedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define PLAIN_FLOP(name) \
  module name (output reg QN, input D, input CLK); \
    always @(posedge CLK) QN <= ~D; \
  endmodule

// latch open while the clock is low, as in the cell
`define CLOCK_GATE(name) \
  module name (output GCLK, input ENA, input SE, input CLK); \
    reg enable; \
    always @* if (!CLK) enable = ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R)

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
