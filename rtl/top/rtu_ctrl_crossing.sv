// CTRL transfer to the core and STATUS return to the fabric
//
// CTRL goes to the core over a four-phase request and acknowledge handshake.
// The fabric side holds the request and the data until the core
// acknowledges, and the core ignores the request while it sees the fabric
// side in reset. Every fabric reset, every end of a core reset and every
// CTRL write mark the value as pending, so the core's copy is sent again.
module rtu_ctrl_crossing (
  input  logic       hclk,
  input  logic       fabric_rst_n,
  input  logic       core_rst_n_fabric,
  input  logic [1:0] ctrl,
  input  logic       ctrl_written,
  output logic       status_sync_busy,
  output logic       status_idle,

  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       fabric_rst_n_core,
  input  logic       core_idle,
  output logic [1:0] core_ctrl
);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_REQUEST,
    SEND_RELEASE
  } send_t;

  send_t      send_state;
  logic       pending;
  logic [1:0] held_ctrl;
  logic       request;
  logic       request_core;
  logic       acknowledge;
  logic       acknowledge_fabric;

  // fabric side
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      send_state <= SEND_IDLE;
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      if (!core_rst_n_fabric || ctrl_written) pending <= 1'b1;
      case (send_state)
        SEND_IDLE: begin
          if (pending && core_rst_n_fabric && !acknowledge_fabric && !ctrl_written) begin
            send_state <= SEND_REQUEST;
            pending <= 1'b0;
            request <= 1'b1;
          end
        end
        SEND_REQUEST: begin
          if (acknowledge_fabric) begin
            send_state <= SEND_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_fabric) send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  // Held data changes only while the handshake is idle, so it has no reset.
  always_ff @(posedge hclk) begin
    if (send_state == SEND_IDLE) held_ctrl <= ctrl;
  end

  assign status_sync_busy = pending || send_state != SEND_IDLE;

  rtu_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_core)
  );

  rtu_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_fabric)
  );

  rtu_sync u_idle_sync (
    .clk      (hclk),
    .data_in  (core_idle),
    .data_out (status_idle)
  );

  // core side
  always_ff @(posedge clk) begin
    if (!core_rst_n || !fabric_rst_n_core) begin
      acknowledge <= 1'b0;
      core_ctrl <= '0;
    end else if (request_core && !acknowledge) begin
      acknowledge <= 1'b1;
      core_ctrl <= held_ctrl;
    end else if (!request_core && acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
