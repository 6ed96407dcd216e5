// Ray register file: one row of flip-flops per slot, written by the two
// install beats and by traversal updates of the restart trail, with four
// registered read ports. A read sees a write of the same cycle to its row.
// Inside the tile the node pointer field holds the restart trail, two bits per
// depth, and the flags field is not stored because an install carries zeros.
module ray_regfile
  import rtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 install_valid,
  input  logic                 install_beat,
  input  logic [2:0]           install_slot,
  input  logic [159:0]         install_data,

  input  logic                 trail_write,
  input  logic [2:0]           trail_write_slot,
  input  logic [3:0]           trail_write_depth,
  input  logic [1:0]           trail_write_child,

  input  logic [2:0]           box_slot,
  output logic [255:0]         box_geometry,

  input  logic [2:0]           trail_read_slot,
  input  logic [3:0]           trail_read_depth,
  output logic [1:0]           trail_child,

  input  logic                 ray_id_read,
  input  logic [2:0]           ray_id_slot,
  output logic [7:0]           ray_id,

  input  logic                 export_load,
  input  logic                 export_clear,
  input  logic [2:0]           export_slot,
  input  logic                 export_beat,
  input  logic [25:0]          export_pointer,
  output logic [159:0]         export_data,

  output logic [7:0]           slot_ray_id [RAY_SLOTS]
);

  // ray bits 159:0 from beat 1, and bits 263:160 from beat 0
  logic [159:0] low_row   [RAY_SLOTS];
  logic [103:0] high_row  [RAY_SLOTS];
  logic [31:0]  trail_row [RAY_SLOTS];

  logic [159:0] low_next   [RAY_SLOTS];
  logic [103:0] high_next  [RAY_SLOTS];
  logic [31:0]  trail_next [RAY_SLOTS];

  logic [RAY_SLOTS-1:0] low_write;
  logic [RAY_SLOTS-1:0] high_write;
  logic [RAY_SLOTS-1:0] trail_row_write;

  for (genvar s = 0; s < RAY_SLOTS; s++) begin : g_row
    logic low_clk;
    logic high_clk;
    logic trail_clk;

    assign low_write[s] = install_valid && install_beat && install_slot == 3'(s);
    assign high_write[s] = install_valid && !install_beat && install_slot == 3'(s);
    assign trail_row_write[s] = trail_write && trail_write_slot == 3'(s);

    // write data as seen by a read in the same cycle
    assign low_next[s] = low_write[s] ? install_data : low_row[s];
    assign high_next[s] = high_write[s] ? install_data[103:0] : high_row[s];

    for (genvar d = 0; d < 16; d++) begin : g_trail
      assign trail_next[s][2*d+1:2*d] = (trail_row_write[s] && trail_write_depth == 4'(d)) ? trail_write_child : trail_row[s][2*d+1:2*d];
    end

    rtu_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_write[s]),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    rtu_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_write[s]),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    rtu_clock_gate u_trail_gate (
      .clk         (clk),
      .enable      (trail_row_write[s]),
      .test_enable (scan_en),
      .gated_clk   (trail_clk)
    );

    logic [159:0] low_q;
    logic [103:0] high_q;
    logic [31:0]  trail_q;

    always_ff @(posedge low_clk) begin
      low_q <= install_data;
    end

    always_ff @(posedge high_clk) begin
      high_q <= install_data[103:0];
    end

    always_ff @(posedge trail_clk) begin
      trail_q <= trail_next[s];
    end

    assign low_row[s] = low_q;
    assign high_row[s] = high_q;
    assign trail_row[s] = trail_q;

    assign slot_ray_id[s] = high_row[s][103:96];
  end

  // box test port
  logic [255:0] box_row;

  always_comb begin
    box_row = '0;
    for (int s = 0; s < RAY_SLOTS; s++) begin
      if (box_slot == 3'(s)) box_row = {high_next[s][95:0], low_next[s]};
    end
  end

  always_ff @(posedge clk) begin
    box_geometry <= box_row;
  end

  // stack control port
  logic [1:0] trail_field;

  always_comb begin
    trail_field = '0;
    for (int s = 0; s < RAY_SLOTS; s++) begin
      if (trail_read_slot == 3'(s)) trail_field = trail_next[s][2*trail_read_depth +: 2];
    end
  end

  always_ff @(posedge clk) begin
    trail_child <= trail_field;
  end

  // triangle request port
  logic [7:0] id_field;

  always_comb begin
    id_field = '0;
    for (int s = 0; s < RAY_SLOTS; s++) begin
      if (ray_id_slot == 3'(s)) id_field = high_next[s][103:96];
    end
  end

  always_ff @(posedge clk) begin
    if (ray_id_read) ray_id <= id_field;
  end

  // work export port, which is also the message data register
  logic [159:0] export_row;

  always_comb begin
    export_row = '0;
    for (int s = 0; s < RAY_SLOTS; s++) begin
      if (export_slot == 3'(s)) begin
        if (export_beat) begin
          export_row = low_next[s];
        end else begin
          export_row = {24'b0, export_pointer, 6'b0, high_next[s]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (export_load) begin
      export_data <= export_row;
    end else if (export_clear) begin
      export_data <= '0;
    end
  end

endmodule
