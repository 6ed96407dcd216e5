// Vector testbench for box_test
module box_test_tb;

  localparam int DEPTH = 1 << 16;
  localparam int TAG_WIDTH = 16;
  localparam int LATENCY = 7;

  logic [431:0] vectors [DEPTH];
  logic [3:0]   expected [DEPTH];

  logic                 clk;
  logic                 rst_n;
  logic                 in_valid;
  logic [TAG_WIDTH-1:0] in_tag;
  logic [95:0]          node_origin;
  logic [23:0]          node_exponent;
  logic                 child_valid;
  logic [47:0]          child_planes;
  logic [255:0]         ray_geometry;
  logic                 out_valid;
  logic [TAG_WIDTH-1:0] out_tag;
  logic                 out_hit;

  box_test #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_tag        (in_tag),
    .node_origin   (node_origin),
    .node_exponent (node_exponent),
    .child_valid   (child_valid),
    .child_planes  (child_planes),
    .ray_geometry  (ray_geometry),
    .out_valid     (out_valid),
    .out_tag       (out_tag),
    .out_hit       (out_hit)
  );

  string inputs_file;
  string expected_file;
  int    count;
  int    format_errors;
  int    sent;
  int    checked;
  int    passed;
  int    failed;
  int    cycle;
  int    issue_cycle [DEPTH];

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // Unwritten entries keep an all-ones mark, which ends the vector list. The mark is
  // never a legal vector because bits 7:1 of a vector are zero.
  initial begin
    inputs_file = "tests/cases/box_vectors/inputs.hex";
    expected_file = "tests/cases/box_vectors/expected.hex";
    void'($value$plusargs("inputs=%s", inputs_file));
    void'($value$plusargs("expected=%s", expected_file));
    for (int i = 0; i < DEPTH; i++) begin
      vectors[i] = '1;
      expected[i] = 4'hf;
    end
    $readmemh(inputs_file, vectors);
    $readmemh(expected_file, expected);
    count = 0;
    while (count < DEPTH && expected[count] != 4'hf) begin
      count++;
    end
    format_errors = 0;
    for (int i = 0; i < count; i++) begin
      if (vectors[i] == '1 || expected[i] > 4'd1) begin
        format_errors++;
      end
    end
    if (count < DEPTH && vectors[count] != '1) begin
      format_errors++;
    end
  end

  // one vector per cycle after reset
  always @(posedge clk) begin
    if (!rst_n || sent >= count) begin
      in_valid <= 1'b0;
      in_tag <= '0;
      {ray_geometry, node_origin, node_exponent, child_planes, child_valid} <= '0;
    end else begin
      in_valid <= 1'b1;
      in_tag <= TAG_WIDTH'(sent);
      {ray_geometry, node_origin, node_exponent, child_planes, child_valid} <= {vectors[sent][431:8], vectors[sent][0]};
      issue_cycle[sent] <= cycle + 1;
      sent <= sent + 1;
    end
    cycle <= cycle + 1;
  end

  // response check
  always @(posedge clk) begin
    if (out_valid) begin
      if (!rst_n) begin
        $display("out_valid asserted in reset");
        failed <= failed + 1;
      end else if (checked >= count || out_tag != TAG_WIDTH'(checked)) begin
        $display("unexpected result tag %0d", out_tag);
        failed <= failed + 1;
      end else if (cycle - issue_cycle[checked] != LATENCY) begin
        $display("vector %0d returned after %0d cycles", checked, cycle - issue_cycle[checked]);
        failed <= failed + 1;
      end else if (out_hit !== expected[checked][0]) begin
        $display("vector %0d: hit %0b, expected %0b", checked, out_hit, expected[checked][0]);
        $display("  ray %h", vectors[checked][431:176]);
        $display("  node origin %h, exponents %h", vectors[checked][175:80], vectors[checked][79:56]);
        $display("  planes %h, child valid %0b", vectors[checked][55:8], vectors[checked][0]);
        failed <= failed + 1;
      end else begin
        passed <= passed + 1;
      end
      checked <= checked + 1;
    end
  end

  initial begin
    rst_n = 1'b0;
    sent = 0;
    checked = 0;
    passed = 0;
    failed = 0;
    cycle = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (count == 0 || count == DEPTH || format_errors != 0) begin
      $display("vector files %s and %s are empty, too long or do not match", inputs_file, expected_file);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    wait (sent == count);
    repeat (LATENCY + 4) @(posedge clk);
    if (checked != count) begin
      $display("%0d vectors sent, %0d results seen", count, checked);
      failed += count - checked;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
