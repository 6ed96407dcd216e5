// Valid and data of a unit output held until the transfer
module rtu_tb_hold_check
  import rtu_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input string        name,
  input logic         valid,
  input logic         ready,
  input logic [319:0] data
);

  logic         waiting;
  logic [319:0] held;

  // The core reset may drop a waiting transfer, so the check rests while the pin is low.
  always @(posedge clk) begin
    if (rst_n && waiting) begin
      if (!valid)
        fail($sformatf("%s_valid fell before the transfer", name));
      else if (data != held)
        fail($sformatf("%s data changed from %0h to %0h before the transfer", name, held, data));
    end
    waiting <= rst_n && valid && !ready;
    held <= data;
  end

endmodule
