// Send credits of one tile-to-top channel, two after reset.
module tile_credit
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic send,
  input  logic credit,
  output logic send_next_allowed
);

  logic [1:0] count;
  logic [1:0] count_next;

  assign count_next = count - 2'(send) + 2'(credit);
  assign send_next_allowed = count_next != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'(CREDITS);
    end else begin
      count <= count_next;
    end
  end

endmodule
