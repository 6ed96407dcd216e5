// AHB-Lite slave for CTRL and STATUS
//
// The slave decodes one 32-bit register transfer at a time and answers with
// registered HREADYOUT, HRESP and HRDATA. The address-phase capture and the
// response state are cleared by the hresetn pin itself rather than by the
// synchronized fabric reset. An address phase that arrives while the
// synchronized reset is still asserted is therefore kept, and its data phase
// waits with HREADYOUT low until the reset has ended.
module rtu_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fabric_rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        status_core_reset,
  input  logic        status_sync_busy,
  input  logic        status_idle,

  output logic [1:0]  ctrl,
  output logic        ctrl_written
);

  typedef enum logic [2:0] {
    PHASE_NONE,
    PHASE_WAIT,
    PHASE_OKAY,
    PHASE_ERROR_1,
    PHASE_ERROR_2
  } phase_t;

  localparam logic [1:0] CTRL_RESET = 2'b10;

  phase_t      phase;
  phase_t      phase_next;
  logic [9:0]  addr_word;
  logic [1:0]  addr_byte;
  logic        addr_write;
  logic [2:0]  addr_size;
  logic        new_transfer;
  logic [9:0]  decode_word;
  logic [1:0]  decode_byte;
  logic        decode_write;
  logic [2:0]  decode_size;
  logic        decode_error;
  logic        decode_ctrl;
  logic        commit_write;
  logic [1:0]  ctrl_read;
  logic [31:0] read_data;

  // address phase
  assign new_transfer = hsel & hready & htrans[1];

  assign decode_word = new_transfer ? haddr[11:2] : addr_word;
  assign decode_byte = new_transfer ? haddr[1:0] : addr_byte;
  assign decode_write = new_transfer ? hwrite : addr_write;
  assign decode_size = new_transfer ? hsize : addr_size;
  assign decode_ctrl = decode_word == 10'd0;

  always_comb begin
    decode_error = 1'b0;
    if (decode_size != 3'b010) decode_error = 1'b1;
    if (decode_byte != 2'b00) decode_error = 1'b1;
    if (decode_word > 10'd1) decode_error = 1'b1;
    if (decode_write && !decode_ctrl) decode_error = 1'b1;
  end

  always_comb begin
    phase_next = PHASE_NONE;
    if (new_transfer || phase == PHASE_WAIT) begin
      if (!fabric_rst_n) phase_next = PHASE_WAIT;
      else if (decode_error) phase_next = PHASE_ERROR_1;
      else phase_next = PHASE_OKAY;
    end else if (phase == PHASE_ERROR_1) begin
      phase_next = PHASE_ERROR_2;
    end
  end

  // The pin clears these synchronously. Nothing drives a transfer while the
  // pin is low, so the flops see a constant D when it is released.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= PHASE_NONE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      addr_word <= '0;
      addr_byte <= '0;
      addr_write <= 1'b0;
      addr_size <= '0;
    end else begin
      phase <= phase_next;
      hreadyout <= phase_next != PHASE_WAIT && phase_next != PHASE_ERROR_1;
      hresp <= phase_next == PHASE_ERROR_1 || phase_next == PHASE_ERROR_2;
      if (new_transfer) begin
        addr_word <= haddr[11:2];
        addr_byte <= haddr[1:0];
        addr_write <= hwrite;
        addr_size <= hsize;
      end
    end
  end

  // data phase
  assign commit_write = phase == PHASE_OKAY && addr_write;

  // a CTRL read right behind a CTRL write returns the written value
  assign ctrl_read = commit_write ? hwdata[1:0] : ctrl;

  logic [31:0] status_word;

  // The crossing marks a write as pending only once ctrl_written has been
  // registered, so the write's data phase and the cycle after it count as busy
  // too, and a read right behind the write already sees SYNC_BUSY.
  logic sync_busy;

  assign sync_busy = status_sync_busy || commit_write || ctrl_written;
  assign status_word = {29'd0, status_idle, sync_busy, status_core_reset};

  always_comb begin
    read_data = '0;
    if (phase_next == PHASE_OKAY && !decode_write) begin
      if (decode_ctrl) read_data = {30'd0, ctrl_read};
      else read_data = status_word;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) hrdata <= '0;
    else hrdata <= read_data;
  end

  // CTRL
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      ctrl <= CTRL_RESET;
      ctrl_written <= 1'b0;
    end else begin
      ctrl_written <= commit_write;
      if (commit_write) ctrl <= hwdata[1:0];
    end
  end

  // reserved write bits are ignored, and SEQ is taken like NONSEQ
  logic unused_bus;
  assign unused_bus = ^{hwdata[31:2], htrans[0]};

endmodule
