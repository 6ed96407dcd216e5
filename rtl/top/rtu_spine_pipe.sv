// Spine register for the install bus and kill messages
module rtu_spine_pipe
  import rtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   inst_valid,
  input  logic                   inst_beat,
  input  logic [3:0]             inst_tile,
  input  logic [SLOT_BITS-1:0]   inst_slot,
  input  logic [EPOCH_BITS-1:0]  inst_epoch,
  input  logic [159:0]           inst_data,
  input  logic                   kill_valid,
  input  logic [7:0]             kill_ray_id,

  output logic [TILES-1:0]       tile_inst_valid,
  output logic                   tile_inst_beat,
  output logic [SLOT_BITS-1:0]   tile_inst_slot,
  output logic [EPOCH_BITS-1:0]  tile_inst_epoch,
  output logic [159:0]           tile_inst_data,
  output logic                   tile_kill_valid,
  output logic [7:0]             tile_kill_ray_id
);

  // installs and kills keep the same delay, so their order is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_inst_valid <= '0;
      tile_kill_valid <= 1'b0;
    end else begin
      for (int t = 0; t < TILES; t++) tile_inst_valid[t] <= inst_valid && inst_tile == 4'(t);
      tile_kill_valid <= kill_valid;
    end
  end

  logic data_clk;

  rtu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (inst_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    tile_inst_beat <= inst_beat;
    tile_inst_slot <= inst_slot;
    tile_inst_epoch <= inst_epoch;
    tile_inst_data <= inst_data;
  end

  always_ff @(posedge clk) begin
    if (kill_valid) tile_kill_ray_id <= kill_ray_id;
  end

endmodule
