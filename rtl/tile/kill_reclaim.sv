// Slot ownership: the live bit and epoch of each slot, installs and kills.
// An install takes its epoch and ray ID with beat 0 and makes the slot live
// after beat 1, unless a kill of that ray ID arrived in either cycle. A kill
// frees every live slot of its ray ID at once, and the other units drop the
// slot's work by comparing live bits and epochs.
module kill_reclaim
  import rtu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  install_valid,
  input  logic                  install_beat,
  input  logic [2:0]            install_slot,
  input  logic [1:0]            install_epoch,
  input  logic [7:0]            install_ray_id,

  input  logic                  kill_valid,
  input  logic [7:0]            kill_ray_id,
  input  logic [RAY_SLOTS-1:0]  kill_match,

  input  logic [RAY_SLOTS-1:0]  release_slot,

  output logic [RAY_SLOTS-1:0]  active,
  output logic [RAY_SLOTS-1:0]  kill_hit,
  output logic [RAY_SLOTS-1:0]  start,
  output logic [1:0]            epoch [RAY_SLOTS]
);

  logic [RAY_SLOTS-1:0] live;

  logic       pending;
  logic [2:0] pending_slot;
  logic [7:0] pending_ray_id;
  logic       pending_killed;

  logic install_first;
  logic install_second;
  logic kills_new_ray;
  logic kills_pending;

  assign install_first = install_valid && !install_beat;
  assign install_second = install_valid && install_beat;
  assign kills_new_ray = kill_valid && kill_ray_id == install_ray_id;
  assign kills_pending = kill_valid && kill_ray_id == pending_ray_id;

  for (genvar s = 0; s < RAY_SLOTS; s++) begin : g_slot
    assign kill_hit[s] = live[s] && kill_match[s];
    assign start[s] = install_second && pending && pending_slot == 3'(s) && !pending_killed && !kills_pending;
  end

  assign active = live & ~kill_hit;

  // beat 0 to beat 1
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (install_first) begin
      pending <= 1'b1;
    end else if (install_second) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (install_first) begin
      pending_slot <= install_slot;
      pending_ray_id <= install_ray_id;
      pending_killed <= kills_new_ray;
    end else if (kills_pending) begin
      pending_killed <= 1'b1;
    end
  end

  // live bits and epochs
  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
    end else begin
      live <= start | (live & ~kill_hit & ~release_slot);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < RAY_SLOTS; s++) begin
      if (rst) begin
        epoch[s] <= '0;
      end else if (install_first && install_slot == 3'(s)) begin
        epoch[s] <= install_epoch;
      end
    end
  end

endmodule
