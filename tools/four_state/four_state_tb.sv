// Four-state check: no control output of a level is unknown once reset has acted
`timescale 1ns/1ps

module four_state_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic checking = 1'b0;
  realtime checked_from;
  integer failures = 0;

  always #0.5555 clk = ~clk;

  // Control outputs are sampled at the falling edge of their clock, where the
  // resets also change, and the first unknown value of each is reported.
  task automatic check(input string name, input logic value, inout bit reported);
    if (checking && $isunknown(value) && !reported) begin
      $display("FOUR STATE FAIL: %0s is %b at %0.3f ns", name, value, $realtime);
      failures = failures + 1;
      reported = 1;
    end
  endtask

`ifdef LEVEL_TILE

  wire nreq_valid;
  wire nrsp_credit;
  wire cand_valid;
  wire msg_valid;

  // valid and credit inputs idle, every data input unknown

  rtu_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'b0),
    .scan_out    (),
    .inst_valid  (1'b0),
    .inst_beat   (1'bx),
    .inst_slot   (3'bx),
    .inst_epoch  (2'bx),
    .inst_data   ({160{1'bx}}),
    .kill_valid  (1'b0),
    .kill_ray_id (8'bx),
    .nrsp_valid  (1'b0),
    .nrsp_beat   (1'bx),
    .nrsp_slot   (3'bx),
    .nrsp_epoch  (2'bx),
    .nrsp_data   ({256{1'bx}}),
    .nrsp_credit (nrsp_credit),
    .nreq_valid  (nreq_valid),
    .nreq_slot   (),
    .nreq_epoch  (),
    .nreq_addr   (),
    .nreq_credit (1'b0),
    .cand_valid  (cand_valid),
    .cand_slot   (),
    .cand_epoch  (),
    .cand_data   (),
    .cand_credit (1'b0),
    .tret_valid  (2'b0),
    .tret_slot   (6'bx),
    .tret_epoch  (4'bx),
    .xreq_valid  (1'b0),
    .msg_valid   (msg_valid),
    .msg_kind    (),
    .msg_slot    (),
    .msg_epoch   (),
    .msg_data    (),
    .msg_credit  (1'b0)
  );

  // control outputs
  bit [3:0] seen;

  always @(negedge clk) begin
    check("nreq_valid", nreq_valid, seen[0]);
    check("nrsp_credit", nrsp_credit, seen[1]);
    check("cand_valid", cand_valid, seen[2]);
    check("msg_valid", msg_valid, seen[3]);
  end

  localparam integer OUTPUTS = 4;

  initial begin
    // the tile's reset arrives synchronized, so it is taken as a plain input
    repeat (4) @(negedge clk);
    checking = 1'b1;
    checked_from = $realtime;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (64) @(negedge clk);

    // a second reset in mid-run
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (64) @(negedge clk);
    finish();
  end

`else

  logic hclk = 1'b0;
  logic hresetn = 1'b0;

  always #1.25 hclk = ~hclk;

  wire       ray_in_ready;
  wire       res_valid;
  wire [3:0] req_valid;
  wire [3:0] rsp_ready;
  wire [1:0] cand_valid;
  wire [1:0] hit_ready;
  wire       hreadyout;
  wire       hresp;

  // valid inputs idle, the outside ready, AHB-Lite not selected, every data input unknown
  rtu_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (66'b0),
    .scan_out        (),
    .ray_in_valid    (1'b0),
    .ray_in_ready    (ray_in_ready),
    .ray_in_data     ({320{1'bx}}),
    .res_valid       (res_valid),
    .res_ready       (1'b1),
    .res_data        (),
    .nc0_req_valid   (req_valid[0]),
    .nc0_req_ready   (1'b1),
    .nc0_req_addr    (),
    .nc0_rsp_valid   (1'b0),
    .nc0_rsp_ready   (rsp_ready[0]),
    .nc0_rsp_data    ({256{1'bx}}),
    .nc1_req_valid   (req_valid[1]),
    .nc1_req_ready   (1'b1),
    .nc1_req_addr    (),
    .nc1_rsp_valid   (1'b0),
    .nc1_rsp_ready   (rsp_ready[1]),
    .nc1_rsp_data    ({256{1'bx}}),
    .nc2_req_valid   (req_valid[2]),
    .nc2_req_ready   (1'b1),
    .nc2_req_addr    (),
    .nc2_rsp_valid   (1'b0),
    .nc2_rsp_ready   (rsp_ready[2]),
    .nc2_rsp_data    ({256{1'bx}}),
    .nc3_req_valid   (req_valid[3]),
    .nc3_req_ready   (1'b1),
    .nc3_req_addr    (),
    .nc3_rsp_valid   (1'b0),
    .nc3_rsp_ready   (rsp_ready[3]),
    .nc3_rsp_data    ({256{1'bx}}),
    .tri0_cand_valid (cand_valid[0]),
    .tri0_cand_ready (1'b1),
    .tri0_cand_data  (),
    .tri0_hit_valid  (1'b0),
    .tri0_hit_ready  (hit_ready[0]),
    .tri0_hit_data   (9'bx),
    .tri1_cand_valid (cand_valid[1]),
    .tri1_cand_ready (1'b1),
    .tri1_cand_data  (),
    .tri1_hit_valid  (1'b0),
    .tri1_hit_ready  (hit_ready[1]),
    .tri1_hit_data   (9'bx),
    .hsel            (1'b0),
    .haddr           (12'bx),
    .htrans          (2'b00),
    .hwrite          (1'bx),
    .hsize           (3'bx),
    .hburst          (3'bx),
    .hprot           (4'bx),
    .hwdata          (32'bx),
    .hready          (1'b1),
    .hreadyout       (hreadyout),
    .hrdata          (),
    .hresp           (hresp)
  );

  // control outputs, each on its own clock
  bit [15:0] seen;

  always @(negedge clk) begin
    check("ray_in_ready", ray_in_ready, seen[0]);
    check("res_valid", res_valid, seen[1]);
    check("nc0_req_valid", req_valid[0], seen[2]);
    check("nc1_req_valid", req_valid[1], seen[3]);
    check("nc2_req_valid", req_valid[2], seen[4]);
    check("nc3_req_valid", req_valid[3], seen[5]);
    check("nc0_rsp_ready", rsp_ready[0], seen[6]);
    check("nc1_rsp_ready", rsp_ready[1], seen[7]);
    check("nc2_rsp_ready", rsp_ready[2], seen[8]);
    check("nc3_rsp_ready", rsp_ready[3], seen[9]);
    check("tri0_cand_valid", cand_valid[0], seen[10]);
    check("tri1_cand_valid", cand_valid[1], seen[11]);
    check("tri0_hit_ready", hit_ready[0], seen[12]);
    check("tri1_hit_ready", hit_ready[1], seen[13]);
  end

  always @(negedge hclk) begin
    check("hreadyout", hreadyout, seen[14]);
    check("hresp", hresp, seen[15]);
  end

  localparam integer OUTPUTS = 16;

  initial begin
    // both resets, long enough for their synchronizers
    repeat (4) @(negedge hclk);
    checking = 1'b1;
    checked_from = $realtime;
    repeat (4) @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (100) @(negedge clk);

    // each reset alone in mid-run
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (100) @(negedge clk);
    hresetn = 1'b0;
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    repeat (100) @(negedge clk);
    finish();
  end

`endif

  task automatic finish();
    if (failures == 0) begin
      $display("FOUR STATE PASS: %0d control outputs known from %0.1f ns to %0.1f ns", OUTPUTS, checked_from, $realtime);
    end else begin
      $display("FOUR STATE FAIL: %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
    end
    $finish;
  endtask

endmodule
