// Message channel to the top: slot completions, and the answer to each export
// request. An export takes the oldest stack entry of the lowest live slot that
// has two or more entries and no pending restart, and sends the ray in two
// install beats with that entry as its node pointer. Without such a slot the
// request is declined. Export beat 1 always follows beat 0 as the next message.
module work_export
  import rtu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic [RAY_SLOTS-1:0]        active,
  input  logic [1:0]                  epoch [RAY_SLOTS],
  input  logic [RAY_SLOTS-1:0]        done,
  input  logic [RAY_SLOTS-1:0]        quiet,
  input  logic [3:0]                  stack_count [RAY_SLOTS],
  input  logic [RAY_SLOTS-1:0]        restart_flag,
  input  logic [STACK_ENTRY_BITS-1:0] oldest_entry [RAY_SLOTS],

  input  logic                        xreq_valid,
  input  logic                        msg_credit,
  output logic                        msg_valid,
  output logic [1:0]                  msg_kind,
  output logic [2:0]                  msg_slot,
  output logic [1:0]                  msg_epoch,

  output logic                        export_load,
  output logic                        export_clear,
  output logic [2:0]                  export_slot,
  output logic                        export_beat,
  output logic [25:0]                 export_pointer,

  output logic [RAY_SLOTS-1:0]        release_slot,
  output logic [RAY_SLOTS-1:0]        remove_oldest
);

  logic       send_allowed;
  logic       export_wanted;
  logic       second_pending;
  logic [2:0] donor_slot;
  logic [1:0] donor_epoch;

  tile_credit u_credit (
    .clk               (clk),
    .rst               (rst),
    .send              (msg_valid),
    .credit            (msg_credit),
    .send_next_allowed (send_allowed)
  );

  // lowest completing slot and lowest donor
  logic [RAY_SLOTS-1:0] completing;
  logic [RAY_SLOTS-1:0] donating;
  logic [2:0]           complete_slot;
  logic [2:0]           donor_pick;

  for (genvar s = 0; s < RAY_SLOTS; s++) begin : g_slot
    assign completing[s] = active[s] && done[s] && quiet[s];
    assign donating[s] = active[s] && stack_count[s] >= 4'd2 && !restart_flag[s];
  end

  always_comb begin
    complete_slot = '0;
    donor_pick = '0;
    for (int s = RAY_SLOTS - 1; s >= 0; s--) begin
      if (completing[s]) complete_slot = 3'(s);
      if (donating[s]) donor_pick = 3'(s);
    end
  end

  // message choice
  logic       send_second;
  logic       send_complete;
  logic       send_export;
  logic       send_decline;
  logic [1:0] kind;
  logic [2:0] slot;

  assign send_second = send_allowed && second_pending;
  assign send_complete = send_allowed && !second_pending && completing != '0;
  assign send_export = send_allowed && !second_pending && completing == '0 && export_wanted && donating != '0;
  assign send_decline = send_allowed && !second_pending && completing == '0 && export_wanted && donating == '0;

  always_comb begin
    if (send_second) begin
      kind = MSG_EXPORT_1;
      slot = donor_slot;
    end else if (send_complete) begin
      kind = MSG_COMPLETE;
      slot = complete_slot;
    end else if (send_export) begin
      kind = MSG_EXPORT_0;
      slot = donor_pick;
    end else begin
      kind = MSG_DECLINE;
      slot = '0;
    end
  end

  always_comb begin
    release_slot = '0;
    remove_oldest = '0;
    release_slot[slot_index(complete_slot)] = send_complete;
    remove_oldest[slot_index(donor_pick)] = send_export;
  end

  // register file export port
  assign export_load = send_second || send_export;
  // The top ORs the message data of all tiles, so the data register is
  // cleared after every message and in reset.
  assign export_clear = rst || msg_valid;
  assign export_slot = second_pending ? donor_slot : donor_pick;
  assign export_beat = second_pending;
  assign export_pointer = oldest_entry[slot_index(donor_pick)][STACK_ENTRY_BITS-1:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      export_wanted <= 1'b0;
      second_pending <= 1'b0;
      msg_valid <= 1'b0;
    end else begin
      export_wanted <= (export_wanted && !send_export && !send_decline) || xreq_valid;
      if (send_export) begin
        second_pending <= 1'b1;
      end else if (send_second) begin
        second_pending <= 1'b0;
      end
      msg_valid <= send_second || send_complete || send_export || send_decline;
    end
  end

  always_ff @(posedge clk) begin
    if (send_export) begin
      donor_slot <= donor_pick;
      donor_epoch <= epoch[slot_index(donor_pick)];
    end
  end

  always_ff @(posedge clk) begin
    if (send_second || send_complete || send_export || send_decline) begin
      msg_kind <= kind;
      msg_slot <= slot;
      msg_epoch <= send_second ? donor_epoch : (send_decline ? 2'd0 : epoch[slot_index(slot)]);
    end
  end

endmodule
