module rtu_top 
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [65:0]  scan_in,
  output logic [65:0]  scan_out,

  input  logic         ray_in_valid,
  output logic         ray_in_ready,
  input  logic [319:0] ray_in_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [15:0]  res_data,

  output logic         nc0_req_valid,
  input  logic         nc0_req_ready,
  output logic [31:0]  nc0_req_addr,
  input  logic         nc0_rsp_valid,
  output logic         nc0_rsp_ready,
  input  logic [255:0] nc0_rsp_data,

  output logic         nc1_req_valid,
  input  logic         nc1_req_ready,
  output logic [31:0]  nc1_req_addr,
  input  logic         nc1_rsp_valid,
  output logic         nc1_rsp_ready,
  input  logic [255:0] nc1_rsp_data,

  output logic         nc2_req_valid,
  input  logic         nc2_req_ready,
  output logic [31:0]  nc2_req_addr,
  input  logic         nc2_rsp_valid,
  output logic         nc2_rsp_ready,
  input  logic [255:0] nc2_rsp_data,

  output logic         nc3_req_valid,
  input  logic         nc3_req_ready,
  output logic [31:0]  nc3_req_addr,
  input  logic         nc3_rsp_valid,
  output logic         nc3_rsp_ready,
  input  logic [255:0] nc3_rsp_data,

  output logic         tri0_cand_valid,
  input  logic         tri0_cand_ready,
  output logic [47:0]  tri0_cand_data,
  input  logic         tri0_hit_valid,
  output logic         tri0_hit_ready,
  input  logic [8:0]   tri0_hit_data,

  output logic         tri1_cand_valid,
  input  logic         tri1_cand_ready,
  output logic [47:0]  tri1_cand_data,
  input  logic         tri1_hit_valid,
  output logic         tri1_hit_ready,
  input  logic [8:0]   tri1_hit_data,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp
);

endmodule
