module rtu_tile 
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         inst_valid,
  input  logic         inst_beat,
  input  logic [2:0]   inst_slot,
  input  logic [1:0]   inst_epoch,
  input  logic [159:0] inst_data,

  input  logic         kill_valid,
  input  logic [7:0]   kill_ray_id,

  input  logic         nrsp_valid,
  input  logic         nrsp_beat,
  input  logic [2:0]   nrsp_slot,
  input  logic [1:0]   nrsp_epoch,
  input  logic [255:0] nrsp_data,
  output logic         nrsp_credit,

  output logic         nreq_valid,
  output logic [2:0]   nreq_slot,
  output logic [1:0]   nreq_epoch,
  output logic [25:0]  nreq_addr,
  input  logic         nreq_credit,

  output logic         cand_valid,
  output logic [2:0]   cand_slot,
  output logic [1:0]   cand_epoch,
  output logic [47:0]  cand_data,
  input  logic         cand_credit,

  input  logic [1:0]   tret_valid,
  input  logic [5:0]   tret_slot,
  input  logic [3:0]   tret_epoch,

  input  logic         xreq_valid,
  output logic         msg_valid,
  output logic [1:0]   msg_kind,
  output logic [2:0]   msg_slot,
  output logic [1:0]   msg_epoch,
  output logic [159:0] msg_data,
  input  logic         msg_credit
);

endmodule
