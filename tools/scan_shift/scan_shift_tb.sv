// Shift a random stream through every scan chain of a level's netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // every other input is left open: with scan_en high no flop reads it
  `LEVEL dut (
    .clk       (clk),
`ifdef FABRIC_CLOCK
    .hclk      (clk),
    .hresetn   (1'b1),
`endif
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  // chain lengths and inversions traced in the netlist, one line a chain
  int length [CHAINS];
  int inversions [CHAINS];
  int longest;

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int inverting;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d", chain, flops, inverting) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        inversions[chain] = inverting;
      end
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = longest > length[c] ? longest : length[c];
    end
  end

  // bits sent and seen at each falling edge
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  function automatic string polarity(bit inverted);
    return inverted ? "inverting" : "not inverting";
  endfunction

  // true when scan_out repeats scan_in after exactly delay cycles, inverted or not
  function automatic bit follows(int c, int delay, bit inverted);
    for (int t = delay; t < seen.size(); t++) begin
      if (seen[t][c] !== (sent[t - delay][c] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int cycles;
    int failed;
    bit found;
    #1;
    cycles = longest + 256;
    $display("shifting %0d cycles through %0d chains, longest %0d flops", cycles, CHAINS, longest);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen.push_back(scan_out);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = $urandom_range(1, 0);
      end
      sent.push_back(scan_in);
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      bit inverted;
      string traced;
      inverted = inversions[c] % 2;
      traced = length[c] < 1 ? "the netlist trace found no chain"
             : $sformatf("the netlist gives %0d flops, %0s", length[c], polarity(inverted));
      if (length[c] > 0 && follows(c, length[c], inverted)) begin
        $display("chain %0d: %0d flops, %0s", c, length[c], polarity(inverted));
        continue;
      end
      failed++;

      // what the chain does instead
      found = 0;
      for (int delay = 1; delay < cycles - 64 && !found; delay++) begin
        for (int flip = 0; flip < 2 && !found; flip++) begin
          if (follows(c, delay, flip[0])) begin
            $display("SCAN SHIFT FAIL: chain %0d shifts through %0d flops, %0s, and %0s",
                     c, delay, polarity(flip[0]), traced);
            found = 1;
          end
        end
      end
      if (!found) begin
        $display("SCAN SHIFT FAIL: chain %0d is broken, scan_out[%0d] never repeats scan_in[%0d], and %0s",
                 c, c, c, traced);
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
