// Short stack of one slot: eight entries of {node pointer [31:6], depth},
// entry 0 on top. An insert goes below the entries that the current node has
// already pushed, so that its lowest child index pops first. An insert onto a
// full stack drops the oldest entry, and the export removes the oldest entry.
module short_stack
  import rtu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        clear,
  input  logic                        insert,
  input  logic [1:0]                  insert_below,
  input  logic [STACK_ENTRY_BITS-1:0] insert_entry,
  input  logic                        pop,
  input  logic                        remove_oldest,

  output logic [3:0]                  count,
  output logic                        empty,
  output logic [STACK_ENTRY_BITS-1:0] top_entry,
  output logic [STACK_ENTRY_BITS-1:0] oldest_entry,
  output logic                        overflow
);

  logic [STACK_ENTRY_BITS-1:0] entry [STACK_ENTRIES];
  logic [STACK_ENTRY_BITS-1:0] entry_next [STACK_ENTRIES];
  logic [STACK_ENTRIES-1:0]    entry_write;
  logic [3:0]                  position;
  logic                        full;

  assign full = count == 4'(STACK_ENTRIES);

  // Position of the new entry, never below the last valid one. When the
  // export takes the oldest entry in the same cycle, that entry's place is
  // the lowest one left, so the new entry is not written past the count.
  logic [3:0] kept;

  assign kept = count - 4'(remove_oldest);
  assign position = (4'(insert_below) < kept) ? 4'(insert_below) : kept;

  assign overflow = insert && full && !remove_oldest;

  for (genvar i = 0; i < STACK_ENTRIES; i++) begin : g_entry
    logic entry_clk;

    if (i == 0) begin : g_top
      assign entry_next[i] = pop ? entry[1] : insert_entry;
    end else if (i == STACK_ENTRIES - 1) begin : g_bottom
      assign entry_next[i] = (4'(i) == position) ? insert_entry : entry[i-1];
    end else begin : g_middle
      always_comb begin
        if (pop) begin
          entry_next[i] = entry[i+1];
        end else if (4'(i) == position) begin
          entry_next[i] = insert_entry;
        end else begin
          entry_next[i] = entry[i-1];
        end
      end
    end

    if (i == 0) begin : g_top_write
      assign entry_write[i] = (insert && position == 4'd0) || (pop && count > 4'd1);
    end else begin : g_write
      assign entry_write[i] = (insert && position <= 4'(i) && 4'(i) <= count) || (pop && 4'(i + 1) < count);
    end

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [STACK_ENTRY_BITS-1:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_next[i];
    end

    assign entry[i] = entry_q;
  end

  assign top_entry = entry[0];

  always_comb begin
    oldest_entry = entry[0];
    for (int i = 1; i < STACK_ENTRIES; i++) begin
      if (count == 4'(i + 1)) oldest_entry = entry[i];
    end
  end

  // count, and a copy of its zero test with a light load
  logic [3:0] count_next;

  always_comb begin
    if (clear) begin
      count_next = '0;
    end else if (insert) begin
      count_next = full ? count : count + 4'd1 - 4'(remove_oldest);
    end else begin
      count_next = count - 4'(pop) - 4'(remove_oldest);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      empty <= 1'b1;
    end else begin
      count <= count_next;
      empty <= count_next == 4'd0;
    end
  end

endmodule
