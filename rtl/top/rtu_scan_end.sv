// Chain-end registers of the tiles' scan chains, placed next to the scan_out pins
module rtu_scan_end #(
  parameter int unsigned CHAINS = 64
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] chain_in,
  output logic [CHAINS-1:0] chain_out
);

  always_ff @(posedge clk) begin
    chain_out <= chain_in;
  end

endmodule
