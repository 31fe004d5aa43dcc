// Symbol input

module sym_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_reset_n,
  input  logic        clock_test_enable,

  // west edge
  input  logic [31:0] sym_data,
  input  logic        sym_valid,
  input  logic        sym_last,
  output logic        sym_ready,

  // frame slots
  input  logic        alloc_valid,
  input  logic [1:0]  alloc_msg_slot,
  input  logic [1:0]  alloc_sym_slot,
  output logic        alloc_take,

  // column write done by llr_pack
  input  logic        column_taken,

  // beat to the demapper and sym_store
  output logic        beat_arrived,
  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_drop,
  output logic [1:0]  beat_msg_slot,
  output logic [1:0]  beat_sym_slot,
  output logic [31:0] beat_data
);

  localparam logic [7:0] FINAL_BEAT = 8'd255;
  localparam logic [2:0] COLUMN_END = 3'd7;

  logic        clk_input;
  logic        clk_data;
  logic        clk_count;
  logic        ready;
  logic        captured;
  logic        input_valid;
  logic        input_last;
  logic [7:0]  count;
  logic        discarding;
  logic        pending;
  logic        column_busy;
  logic [1:0]  frame_msg_slot;
  logic [1:0]  frame_sym_slot;

  logic        current;
  logic        final_beat;
  logic        frame_end;
  logic [7:0]  count_next;
  logic        discarding_next;
  logic        column_busy_next;
  logic        slot_offered;
  logic        start_next;
  logic        final_next;
  logic        start_soon;
  logic        column_end_next;
  logic        column_near_next;
  logic        column_end_soon;
  logic        ready_next;

  // Capture the pins while sym_ready is high, and hold the beat otherwise
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (clock_test_enable),
    .gated_clk   (clk_input)
  );

  always_ff @(posedge clk_input) begin
    input_valid <= sym_valid;
    input_last <= sym_last;
  end

  // Take the data pins only with a beat
  // The pins carry anything while sym_valid is low, and it would toggle through the demapper for nothing.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (ready && sym_valid),
    .test_enable (clock_test_enable),
    .gated_clk   (clk_data)
  );

  always_ff @(posedge clk_data)
    beat_data <= sym_data;

  always_ff @(posedge clk)
    if (!rst_n)
      captured <= 1'b0;
    else
      captured <= ready;

  // ready_reset_n equals rst_n but comes from the synchronizer by a select of its own, off the core's reset net
  assign sym_ready = ready && ready_reset_n;

  // Process the new beat, or the first beat of a frame that waits for its slots
  assign beat_arrived = captured && input_valid;
  assign current = beat_arrived || pending;
  assign beat_first = count == 8'd0;
  assign beat_valid = current && !discarding && (!beat_first || alloc_valid);
  assign alloc_take = beat_valid && beat_first;
  assign final_beat = count == FINAL_BEAT;
  assign frame_end = input_last || final_beat;
  assign beat_drop = input_last != final_beat;
  assign beat_msg_slot = beat_first ? alloc_msg_slot : frame_msg_slot;
  assign beat_sym_slot = beat_first ? alloc_sym_slot : frame_sym_slot;

  always_ff @(posedge clk)
    if (alloc_take) begin
      frame_msg_slot <= alloc_msg_slot;
      frame_sym_slot <= alloc_sym_slot;
    end

  // Count the beats of the frame
  assign count_next = !beat_valid ? count : frame_end ? 8'd0 : count + 8'd1;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (beat_valid || !rst_n),
    .test_enable (clock_test_enable),
    .gated_clk   (clk_count)
  );

  always_ff @(posedge clk_count)
    if (!rst_n)
      count <= 8'd0;
    else
      count <= count_next;

  // Discard the beats after a 256th beat without sym_last, up to the next sym_last
  assign discarding_next = discarding ? !(beat_arrived && input_last) : beat_valid && final_beat && !input_last;

  // Keep a completed column until llr_pack has written it
  assign column_busy_next = (column_busy && !column_taken) || (beat_valid && (count[2:0] == COLUMN_END) && !beat_drop);

  always_ff @(posedge clk)
    if (!rst_n) begin
      discarding <= 1'b0;
      pending <= 1'b0;
      column_busy <= 1'b0;
    end else begin
      discarding <= discarding_next;
      pending <= current && !discarding && beat_first && !alloc_valid;
      column_busy <= column_busy_next;
    end

  // Decide sym_ready for the next cycle. A beat may still arrive in this cycle, and the one after it may
  // start a frame or end a column, so sym_ready falls when the slots are not offered or the column not written.
  // A beat that starts a frame after an early sym_last is not foreseen: it waits in the input register.
  // The next count is compared through the present one, with beat_valid selecting late.
  assign slot_offered = alloc_valid && !alloc_take;
  assign start_next = (beat_valid ? frame_end : beat_first) && !discarding_next;
  assign final_next = beat_valid ? !frame_end && (count == FINAL_BEAT - 8'd1) : final_beat;
  assign start_soon = start_next || (ready && final_next && !discarding_next);
  assign column_end_next = beat_valid ? !frame_end && (count[2:0] == COLUMN_END - 3'd1) : (count[2:0] == COLUMN_END);
  assign column_near_next = beat_valid ? !frame_end && (count[2:0] == COLUMN_END - 3'd2) : (count[2:0] == COLUMN_END - 3'd1);
  assign column_end_soon = column_end_next || (ready && column_near_next);
  assign ready_next = (slot_offered || !start_soon) && !(column_end_soon && column_busy_next);

  always_ff @(posedge clk)
    if (!rst_n)
      ready <= 1'b1;
    else
      ready <= ready_next;

endmodule
