// The twelve flight slots. Each bank's update (L5) is steered to its slot here, and the slot's
// context, offset and word-done flag are picked for the bank's match record and word release.
module flight_slots (
    input              clk,
    input              reset_n,
    input              scan_en,

    // issue
    output     [11:0]  request,
    output     [11:0]  request_bank,
    output     [287:0] slot_node,
    output     [95:0]  slot_byte,
    input      [11:0]  grant0,
    input      [11:0]  grant1,

    // update, bank 0
    input              result_valid0,
    input      [3:0]   result_slot0,
    input              result_hit0,
    input              result_next_line0,
    input              result_cancel0,
    input      [23:0]  result_node0,
    output     [5:0]   result_context0,
    output     [31:0]  result_offset0,

    // update, bank 1
    input              result_valid1,
    input      [3:0]   result_slot1,
    input              result_hit1,
    input              result_next_line1,
    input              result_cancel1,
    input      [23:0]  result_node1,
    output     [5:0]   result_context1,
    output     [31:0]  result_offset1,

    // words walked
    output     [1:0]   word_done,

    // word fetch
    output     [11:0]  fetch_request,
    output     [95:0]  fetch_address,
    input      [11:0]  fetch_grant,
    input      [11:0]  word_arrival,
    input      [127:0] word_data,

    // words written
    input              event_valid,
    input      [5:0]   event_context,
    input              event_ending,
    input      [4:0]   event_length,

    // load
    input              load_valid,
    input      [3:0]   load_slot,
    input      [5:0]   load_context,
    input      [23:0]  load_node,
    input      [31:0]  load_offset,
    input      [2:0]   load_ahead,
    input              load_end_seen,
    input      [4:0]   load_end_length,
    input              load_staged,
    input      [127:0] load_word,

    // write-back
    input      [11:0]  writeback,
    output     [11:0]  slot_empty,
    output     [11:0]  slot_leaving,
    output     [11:0]  slot_leave_end,
    output     [71:0]  slot_context,
    output     [383:0] slot_offset,

    // rotation
    input              walk_enable,
    input      [11:0]  rotate,
    input              rotation_hold,
    input              handover_ready,
    output     [11:0]  slot_handover,
    output     [11:0]  slot_seasoned,
    output     [11:0]  slot_rotating,

    // state for the issue check
    output     [11:0]  slot_active,
    output     [11:0]  slot_byte_ready
);

    wire [11:0] slot_word_done;

    // the loader's held word, in a cycle without a fetch arrival
    wire [127:0] slot_word_data = load_staged ? load_word : word_data;

    genvar slot;
    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : slots
            wire from_bank0 = result_valid0 & (result_slot0 == slot);
            wire from_bank1 = result_valid1 & (result_slot1 == slot);

            flight_slot u_slot (
                .clk              (clk),
                .reset_n          (reset_n),
                .scan_en          (scan_en),
                .request          (request[slot]),
                .grant            (grant0[slot] | grant1[slot]),
                .result_valid     (from_bank0 | from_bank1),
                .result_hit       (from_bank1 ? result_hit1 : result_hit0),
                .result_next_line (from_bank1 ? result_next_line1 : result_next_line0),
                .result_cancel    (from_bank1 ? result_cancel1 : result_cancel0),
                .result_node      (from_bank1 ? result_node1 : result_node0),
                .word_done        (slot_word_done[slot]),
                .fetch_request    (fetch_request[slot]),
                .fetch_address    (fetch_address[8 * slot +: 8]),
                .fetch_grant      (fetch_grant[slot]),
                .word_arrival     (word_arrival[slot]),
                .word_data        (slot_word_data),
                .event_valid      (event_valid),
                .event_context    (event_context),
                .event_ending     (event_ending),
                .event_length     (event_length),
                .load             (load_valid & (load_slot == slot)),
                .load_context     (load_context),
                .load_node        (load_node),
                .load_offset      (load_offset),
                .load_ahead       (load_ahead),
                .load_end_seen    (load_end_seen),
                .load_end_length  (load_end_length),
                .writeback        (writeback[slot]),
                .empty            (slot_empty[slot]),
                .leaving          (slot_leaving[slot]),
                .leave_end        (slot_leave_end[slot]),
                .walk_enable      (walk_enable),
                .rotate           (rotate[slot]),
                .rotation_hold    (rotation_hold),
                .handover_ready   (handover_ready),
                .handover         (slot_handover[slot]),
                .seasoned         (slot_seasoned[slot]),
                .rotating         (slot_rotating[slot]),
                .flow_context     (slot_context[6 * slot +: 6]),
                .node             (slot_node[24 * slot +: 24]),
                .offset           (slot_offset[32 * slot +: 32]),
                .current_byte     (slot_byte[8 * slot +: 8]),
                .byte_ready       (slot_byte_ready[slot]),
                .active           (slot_active[slot])
            );

            assign request_bank[slot] = slot_node[24 * slot];
        end
    endgenerate

    // per-bank view of the slot in L5
    assign result_context0 = slot_context[6 * result_slot0 +: 6];
    assign result_context1 = slot_context[6 * result_slot1 +: 6];
    assign result_offset0 = slot_offset[32 * result_slot0 +: 32];
    assign result_offset1 = slot_offset[32 * result_slot1 +: 32];
    assign word_done = {result_valid1 & slot_word_done[result_slot1],
                        result_valid0 & slot_word_done[result_slot0]};

endmodule
