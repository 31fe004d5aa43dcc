// Frame and slot control

module frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_test_enable,

  // frame slots and loading
  output logic        alloc_valid,
  output logic [1:0]  alloc_msg_slot,
  output logic [1:0]  alloc_sym_slot,
  input  logic        alloc_take,
  input  logic        load_valid,
  output logic        load_ready,
  input  logic [1:0]  load_msg_slot,
  input  logic [4:0]  load_column,
  input  logic        frame_loaded,
  input  logic [1:0]  frame_loaded_msg_slot,
  input  logic        frame_dropped,
  input  logic [1:0]  frame_dropped_msg_slot,
  input  logic        sym_slot_free,
  input  logic [1:0]  sym_slot_free_slot,

  // unloading
  input  logic        unload_ready,
  output logic        unload_valid,
  output logic [4:0]  unload_column,
  output logic [1:0]  unload_sym_slot,
  output logic        unload_fail,
  output logic        unload_blank,

  // output port, watched for the frame counters
  input  logic        dec_valid,
  input  logic        dec_ready,
  input  logic        dec_last,

  // configuration and counters
  input  logic [1:0]  config_offset,
  input  logic [3:0]  config_max_iter,
  input  logic        config_early_stop,
  output logic [31:0] count_frames_out,
  output logic [31:0] count_frames_failed,
  output logic [31:0] count_frames_dropped,
  output logic [31:0] count_iterations,
  input  logic [1:0]  status_clear,
  output logic [1:0]  status_flags,

  // message memory
  output logic        phase,
  output logic        access_valid,
  output logic        access_load,
  output logic [5:0]  access_address,
  output logic        write_valid,
  output logic [5:0]  write_address,

  // permutation table, C2
  output logic [2:0]  table_row,
  output logic [4:0]  table_column,

  // check lanes
  output logic [6:1]  clk_stage,
  output logic        clk_state,
  output logic [1:0]  clk_rnew,
  output logic [15:0] clk_rold,
  output logic        rnew_context,
  output logic [4:0]  rnew_column,
  output logic        rnew_zero,
  output logic [1:0]  rnew_offset,
  output logic        total_flush,
  output logic        rold_bank,
  output logic [4:0]  rold_column,
  output logic        rold_zero,
  output logic [1:0]  rold_offset,
  output logic        update_first,
  output logic [4:0]  update_column,
  output logic        writeback_context,
  input  logic [63:0] sign_changed,
  input  logic [63:0] parity,

  // check memories
  output logic        sign_read_valid,
  output logic [6:0]  sign_read_address,
  output logic [1:0]  sign_read_macro,
  output logic        sign_write_valid,
  output logic [6:0]  sign_write_address,
  output logic [1:0]  sign_write_macro,
  output logic        minima_write_valid,
  output logic [6:0]  minima_write_address,
  output logic        minima_read_valid,
  output logic [6:0]  minima_read_address
);

  localparam logic [3:0] LAST_PAIR = 4'd15;
  localparam logic [2:0] LAST_LAYER = 3'd5;
  localparam logic [2:0] LAST_GROUP = 3'd7;
  localparam logic [4:0] LAST_COLUMN = 5'd31;
  localparam int         STAGES = 8;

  typedef struct packed {
    logic       context_id;
    logic [1:0] frame;
    logic [4:0] column;
    logic [2:0] row;
    logic [2:0] layer;
    logic       rnew_zero;
    logic       rold_zero;
    logic       flush;
    logic       bank;
    logic [1:0] offset;
    logic       first;
    logic       last;
  } beat_info_t;

  // frame slots
  logic [3:0]  msg_used;
  logic [2:0]  sym_used;
  logic [3:0]  msg_taken;
  logic [2:0]  sym_taken;
  logic [3:0]  msg_free;
  logic [2:0]  sym_free;
  logic [1:0]  lowest_msg;
  logic [1:0]  lowest_sym;

  // frame order
  logic [2:0]  order_tail;
  logic [2:0]  order_start;
  logic [2:0]  order_head;
  logic [1:0]  order_msg [4];
  logic [1:0]  order_sym [4];
  logic [3:0]  slot_loaded;
  logic [3:0]  slot_blank;
  logic [1:0]  start_frame;
  logic        order_waiting;
  logic        frame_start;
  logic        frame_skip;
  logic        start_context;
  logic [3:0]  frame_done;
  logic        frame_fail [4];
  logic [3:0]  frame_iterations [4];

  // decoding contexts
  logic [1:0]  context_start;
  logic [1:0]  context_slot_start;
  logic [1:0]  context_slot_finish;
  logic [1:0]  context_change;
  logic [1:0]  context_end;
  logic [1:0]  context_active;
  logic [1:0]  context_ready;
  logic [1:0]  context_frame [2];
  logic [1:0]  context_offset [2];
  logic [2:0]  context_layer [2];
  logic [2:0]  context_row [2];
  logic [1:0]  context_rnew_zero;
  logic [1:0]  context_rold_zero;
  logic [1:0]  context_flush;
  logic [1:0]  context_fail;
  logic [3:0]  context_iterations [2];
  logic        finished_context;
  logic        flush_finished;
  logic [1:0]  finished_frame;

  // issue
  logic        load_pending;
  logic        unload_active;
  logic        unload_pending;
  logic        memory_pair;
  logic        next_context;
  logic        next_ready;
  logic        slot_begin;
  logic        beat_pair;
  logic        begin_now;
  logic        finish_now;
  logic        load_even;
  logic        load_odd;
  logic        unload_even;
  logic        unload_odd;
  logic [3:0]  issue_pair;
  logic [5:0]  beat_address;
  logic [5:0]  load_address;
  logic [5:0]  unload_address;
  logic [5:0]  even_address;
  logic [5:0]  odd_address;
  logic [5:0]  pair_address;
  logic        pair_beat;
  logic        pair_load;
  logic        pair_unload;
  logic        slot_active;
  logic [3:0]  c0_pair;
  logic        c0_beat;
  logic        c0_unload;
  logic [4:0]  unload_next;
  logic [1:0]  head_frame;
  logic        unload_finish;

  // slot being issued
  logic        clk_slot;
  logic        slot_context;
  logic        slot_bank;
  logic [1:0]  slot_frame;
  logic [1:0]  slot_offset;
  logic [2:0]  slot_row;
  logic [2:0]  slot_layer;
  logic        slot_rnew_zero;
  logic        slot_rold_zero;
  logic        slot_flush;

  // beat pipeline
  beat_info_t  beat_issue;
  beat_info_t  beat [1:STAGES];
  logic [STAGES:1] beat_valid;
  logic        change_any;
  logic        parity_any;
  logic        slot_end;

  // unload pipeline
  logic        unload_issued;
  logic [4:0]  unload_issued_column;
  logic [1:0]  unload_issued_sym;
  logic        unload_issued_fail;
  logic        unload_issued_blank;
  logic [3:0]  unload_issued_iterations;

  // minima write-back and prefetch
  logic        writeback_active;
  logic [2:0]  writeback_group;
  logic [2:0]  writeback_layer;
  logic        prefetch_launch;
  logic        prefetch_active;
  logic [2:0]  prefetch_group;
  logic        prefetch_context;
  logic [2:0]  prefetch_layer;
  logic        prefetch_bank;
  logic [2:0]  fill_valid;
  logic [2:0]  fill_group [3];
  logic [2:0]  fill_bank;

  // frame counters
  logic        report_fail [2];
  logic [3:0]  report_iterations [2];
  logic        report_write;
  logic        report_read;
  logic        output_first;
  logic        frame_offered;
  logic        clk_frames_out;
  logic        clk_frames_failed;
  logic        clk_frames_dropped;
  logic        clk_iterations;

  // Frame slots

  // Offer the lowest free slots and hold the offer until it is taken
  assign msg_taken = alloc_take ? 4'b0001 << alloc_msg_slot : 4'b0000;
  assign sym_taken = alloc_take ? 3'b001 << alloc_sym_slot : 3'b000;
  assign msg_free = ~(msg_used | msg_taken);
  assign sym_free = ~(sym_used | sym_taken);

  always_comb begin
    lowest_msg = 2'd3;
    for (int slot = 2; slot >= 0; slot--)
      if (msg_free[slot])
        lowest_msg = 2'(slot);
  end

  always_comb begin
    lowest_sym = 2'd2;
    for (int slot = 1; slot >= 0; slot--)
      if (sym_free[slot])
        lowest_sym = 2'(slot);
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      alloc_valid <= 1'b1;
      alloc_msg_slot <= 2'd0;
      alloc_sym_slot <= 2'd0;
    end else if (!alloc_valid || alloc_take) begin
      alloc_valid <= (msg_free != 4'b0000) && (sym_free != 3'b000);
      alloc_msg_slot <= lowest_msg;
      alloc_sym_slot <= lowest_sym;
    end

  // Free a message slot after its unload and a symbol slot after its recovery. A dropped frame keeps both until
  // its blank frame has been sent in its turn.
  always_ff @(posedge clk)
    if (!rst_n) begin
      msg_used <= 4'b0000;
      sym_used <= 3'b000;
    end else begin
      msg_used <= (msg_used | msg_taken)
                & ~(unload_finish ? 4'b0001 << head_frame : 4'b0000);
      sym_used <= (sym_used | sym_taken)
                & ~(sym_slot_free ? 3'b001 << sym_slot_free_slot : 3'b000);
    end

  // Frame order

  // Queue each frame in the order of its first accepted beat, when it takes its slots
  always_ff @(posedge clk)
    if (alloc_take) begin
      order_msg[order_tail[1:0]] <= alloc_msg_slot;
      order_sym[order_tail[1:0]] <= alloc_sym_slot;
    end

  // Mark each message slot loaded or dropped, from the time that it is taken again
  always_ff @(posedge clk)
    if (!rst_n) begin
      slot_loaded <= 4'b0000;
      slot_blank <= 4'b0000;
    end else begin
      slot_loaded <= (slot_loaded | (frame_loaded ? 4'b0001 << frame_loaded_msg_slot : 4'b0000)) & ~msg_taken;
      slot_blank <= (slot_blank | (frame_dropped ? 4'b0001 << frame_dropped_msg_slot : 4'b0000)) & ~msg_taken;
    end

  // Start the oldest frame once it is loaded, in a free context, context 0 first. A dropped frame in that place
  // skips decoding and is marked done and failed at once, so that the frames behind it keep their order.
  assign start_frame = order_msg[order_start[1:0]];
  assign order_waiting = order_start != order_tail;
  assign start_context = context_active[0];
  assign frame_start = order_waiting && slot_loaded[start_frame] && !(context_active[0] && context_active[1]);
  assign frame_skip = order_waiting && slot_blank[start_frame];
  assign context_start = frame_start ? (start_context ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk)
    if (!rst_n) begin
      order_tail <= 3'd0;
      order_start <= 3'd0;
      order_head <= 3'd0;
    end else begin
      order_tail <= order_tail + 3'(alloc_take);
      order_start <= order_start + 3'(frame_start || frame_skip);
      order_head <= order_head + 3'(unload_finish);
    end

  // Record each frame's result when its flush has been issued, and a dropped frame's when it is skipped
  assign finished_context = context_slot_finish[1];
  assign flush_finished = (context_slot_finish & context_flush) != 2'b00;
  assign finished_frame = context_frame[finished_context];

  always_ff @(posedge clk)
    if (!rst_n)
      frame_done <= 4'b0000;
    else
      frame_done <= (frame_done
                     | (flush_finished ? 4'b0001 << finished_frame : 4'b0000)
                     | (frame_skip ? 4'b0001 << start_frame : 4'b0000))
                  & ~(unload_finish ? 4'b0001 << head_frame : 4'b0000);

  for (genvar slot = 0; slot < 4; slot++) begin : gen_result
    always_ff @(posedge clk)
      if (frame_skip && (start_frame == 2'(slot))) begin
        frame_fail[slot] <= 1'b1;
        frame_iterations[slot] <= 4'd0;
      end else if (flush_finished && (finished_frame == 2'(slot))) begin
        frame_fail[slot] <= context_fail[finished_context];
        frame_iterations[slot] <= context_iterations[finished_context];
      end
  end

  // Decoding contexts

  for (genvar index = 0; index < 2; index++) begin : gen_context
    decode_context u_context (
      .clk                 (clk),
      .rst_n               (rst_n),
      .clock_test_enable   (clock_test_enable),
      .decide              (phase),
      .start               (context_start[index]),
      .start_frame         (start_frame),
      .config_offset       (config_offset),
      .config_max_iter     (config_max_iter),
      .config_early_stop   (config_early_stop),
      .slot_start          (context_slot_start[index]),
      .slot_finish         (context_slot_finish[index]),
      .sign_change         (context_change[index]),
      .slot_end            (context_end[index]),
      .slot_end_last_layer (beat[STAGES].layer == LAST_LAYER),
      .slot_end_parity     (parity_any),
      .active              (context_active[index]),
      .ready               (context_ready[index]),
      .frame               (context_frame[index]),
      .offset              (context_offset[index]),
      .layer               (context_layer[index]),
      .row                 (context_row[index]),
      .rnew_zero           (context_rnew_zero[index]),
      .rold_zero           (context_rold_zero[index]),
      .flush               (context_flush[index]),
      .fail                (context_fail[index]),
      .iterations          (context_iterations[index])
    );

    assign context_slot_start[index] = begin_now && (next_context == index[0]);
    assign context_slot_finish[index] = finish_now && (slot_context == index[0]);
    assign context_change[index] = beat_valid[4] && !beat[4].flush && change_any && (beat[4].context_id == index[0]);
    assign context_end[index] = slot_end && (beat[STAGES].context_id == index[0]);
  end

  // Issue

  // Prefer the other context, so that two decoding frames alternate slots
  assign next_context = context_ready[!slot_context] ? !slot_context : slot_context;
  assign next_ready = context_ready[0] || context_ready[1];

  // Drop the load that is transferred in this cycle
  assign load_pending = load_valid && !load_ready;
  assign head_frame = order_msg[order_head[1:0]];
  assign unload_active = (order_head != order_start) && frame_done[head_frame];

  // Skip the pair after an unload in an odd cycle, because its column count advances only at the end of that cycle
  assign unload_pending = unload_active && unload_ready && !c0_unload;

  // Give the pair to memory operations first, then to the beats of a slot
  assign memory_pair = load_pending || unload_pending;
  assign slot_begin = !slot_active && next_ready;
  assign beat_pair = !memory_pair && (slot_active || next_ready);
  assign begin_now = phase && beat_pair && slot_begin;
  assign finish_now = phase && beat_pair && slot_active && (c0_pair == LAST_PAIR - 4'd1);

  // Put each operation in the cycle of its column parity
  assign load_even = load_pending && !load_column[0];
  assign load_odd = load_pending && load_column[0];
  assign unload_even = unload_pending && !unload_next[0] && !load_even;
  assign unload_odd = unload_pending && unload_next[0] && !load_odd;

  assign issue_pair = slot_begin ? 4'd0 : c0_pair + 4'd1;
  assign beat_address = {slot_begin ? context_frame[next_context] : slot_frame, issue_pair};
  assign load_address = {load_msg_slot, load_column[4:1]};
  assign unload_address = {head_frame, unload_next[4:1]};
  assign even_address = load_even ? load_address : unload_even ? unload_address : beat_address;
  assign odd_address = load_odd ? load_address : unload_odd ? unload_address : beat_address;

  // Request the read slot of the next cycle, deciding each pair in the odd cycle before it
  assign access_valid = phase ? (beat_pair || load_even || unload_even) : (pair_beat || pair_load || pair_unload);
  assign access_load = phase ? load_even : pair_load;
  assign access_address = phase ? even_address : pair_address;

  always_ff @(posedge clk)
    pair_address <= odd_address;

  // Count cycle parity and issue the two halves of each pair
  always_ff @(posedge clk)
    if (!rst_n) begin
      phase <= 1'b0;
      c0_beat <= 1'b0;
      load_ready <= 1'b0;
      c0_unload <= 1'b0;
      pair_beat <= 1'b0;
      pair_load <= 1'b0;
      pair_unload <= 1'b0;
      slot_active <= 1'b0;
      c0_pair <= 4'd0;
    end else begin
      phase <= !phase;
      if (phase) begin
        c0_beat <= beat_pair;
        load_ready <= load_even;
        c0_unload <= unload_even;
        pair_beat <= beat_pair;
        pair_load <= load_odd;
        pair_unload <= unload_odd;
        if (beat_pair) begin
          slot_active <= issue_pair != LAST_PAIR;
          c0_pair <= issue_pair;
        end
      end else begin
        c0_beat <= pair_beat;
        load_ready <= pair_load;
        c0_unload <= pair_unload;
      end
    end

  // Take the next slot of the chosen context
  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (begin_now || !rst_n),
    .test_enable (clock_test_enable),
    .gated_clk   (clk_slot)
  );

  always_ff @(posedge clk_slot)
    if (!rst_n) begin
      slot_context <= 1'b1;
      slot_bank <= 1'b0;
    end else begin
      slot_context <= next_context;
      slot_bank <= !slot_bank;
    end

  always_ff @(posedge clk_slot) begin
    slot_frame <= context_frame[next_context];
    slot_offset <= context_offset[next_context];
    slot_row <= context_row[next_context];
    slot_layer <= context_layer[next_context];
    slot_rnew_zero <= context_rnew_zero[next_context];
    slot_rold_zero <= context_rold_zero[next_context];
    slot_flush <= context_flush[next_context];
  end

  // Beat pipeline

  // Describe the beat at the macro pins in C0
  assign beat_issue = '{
    context_id: slot_context,
    frame:      slot_frame,
    column:     {c0_pair, phase},
    row:        slot_row,
    layer:      slot_layer,
    rnew_zero:  slot_rnew_zero,
    rold_zero:  slot_rold_zero,
    flush:      slot_flush,
    bank:       slot_bank,
    offset:     slot_offset,
    first:      (c0_pair == 4'd0) && !phase,
    last:       (c0_pair == LAST_PAIR) && phase
  };

  // Move the beat through C1 to C8
  always_ff @(posedge clk)
    if (!rst_n)
      beat_valid <= '0;
    else
      beat_valid <= {beat_valid[STAGES-1:1], c0_beat};

  always_ff @(posedge clk) begin
    beat[1] <= beat_issue;
    for (int stage = 2; stage <= STAGES; stage++)
      beat[stage] <= beat[stage-1];
  end

  // R_new magnitude in C1
  assign rnew_context = beat[1].context_id;
  assign rnew_column = beat[1].column;
  assign rnew_zero = beat[1].rnew_zero;
  assign rnew_offset = beat[1].offset;

  // L, table address and sign memory read in C2
  assign total_flush = beat[2].flush;
  assign table_row = beat[2].row;
  assign table_column = beat[2].column;
  assign sign_read_valid = beat_valid[2] && !beat[2].flush;
  assign sign_read_address = {beat[2].context_id, beat[2].layer[0], beat[2].column};
  assign sign_read_macro = beat[2].layer[2:1];

  // Collect the sign changes of the lanes in C3
  always_ff @(posedge clk)
    change_any <= sign_changed != 64'd0;

  // R_old magnitude in C4
  assign rold_bank = beat[4].bank;
  assign rold_column = beat[4].column;
  assign rold_zero = beat[4].rold_zero;
  assign rold_offset = beat[4].offset;

  // Check update and memory write registers in C6
  assign update_first = beat[6].first;
  assign update_column = beat[6].column;
  assign write_valid = beat_valid[6];
  assign write_address = {beat[6].frame, beat[6].column[4:1]};
  assign sign_write_valid = beat_valid[6] && !beat[6].flush;
  assign sign_write_address = {beat[6].context_id, beat[6].layer[0], beat[6].column};
  assign sign_write_macro = beat[6].layer[2:1];

  // Collect the parity of the slot's final state in C7
  always_ff @(posedge clk)
    parity_any <= parity != 64'd0;

  // End the slot in C8
  assign slot_end = beat_valid[STAGES] && beat[STAGES].last && !beat[STAGES].flush;

  // Clock each lane stage only with an operation in it
  // The read register also takes the words of an unload.
  for (genvar stage = 1; stage <= 6; stage++) begin : gen_stage_gate
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (beat_valid[stage] || ((stage == 1) && unload_issued)),
      .test_enable (clock_test_enable),
      .gated_clk   (clk_stage[stage])
    );
  end

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (beat_valid[6]),
    .test_enable (clock_test_enable),
    .gated_clk   (clk_state)
  );

  for (genvar index = 0; index < 2; index++) begin : gen_rnew_gate
    clock_gate u_rnew_gate (
      .clk         (clk),
      .enable      (beat_valid[7] && beat[7].last && !beat[7].flush && (beat[7].context_id == index[0])),
      .test_enable (clock_test_enable),
      .gated_clk   (clk_rnew[index])
    );
  end

  // Minima write-back and prefetch

  // Write the slot's final state back, eight lanes a cycle
  always_ff @(posedge clk)
    if (!rst_n) begin
      writeback_active <= 1'b0;
      writeback_group <= 3'd0;
    end else if (slot_end) begin
      writeback_active <= 1'b1;
      writeback_group <= 3'd0;
    end else if (writeback_active) begin
      writeback_active <= writeback_group != LAST_GROUP;
      writeback_group <= writeback_group + 3'd1;
    end

  always_ff @(posedge clk)
    if (slot_end) begin
      writeback_context <= beat[STAGES].context_id;
      writeback_layer <= beat[STAGES].layer;
    end

  assign minima_write_valid = writeback_active;
  assign minima_write_address = {writeback_context, writeback_layer, writeback_group};

  // Prefetch the R_old state of the next slot, from the other context if it decodes, else from this one.
  // The guess can only miss for a new frame or a flush, and neither reads R_old.
  always_ff @(posedge clk)
    if (!rst_n)
      prefetch_launch <= 1'b0;
    else
      prefetch_launch <= begin_now;

  always_ff @(posedge clk)
    if (!rst_n) begin
      prefetch_active <= 1'b0;
      prefetch_group <= 3'd0;
    end else if (prefetch_launch) begin
      prefetch_active <= 1'b1;
      prefetch_group <= 3'd0;
    end else if (prefetch_active) begin
      prefetch_active <= prefetch_group != LAST_GROUP;
      prefetch_group <= prefetch_group + 3'd1;
    end

  always_ff @(posedge clk)
    if (prefetch_launch) begin
      prefetch_context <= context_active[!slot_context] ? !slot_context : slot_context;
      prefetch_layer <= context_active[!slot_context] ? context_layer[!slot_context] : context_layer[slot_context];
      prefetch_bank <= !slot_bank;
    end

  assign minima_read_valid = prefetch_active;
  assign minima_read_address = {prefetch_context, prefetch_layer, prefetch_group};

  // Fill the lanes' R_old bank three cycles after each read
  always_ff @(posedge clk)
    if (!rst_n)
      fill_valid <= 3'b000;
    else
      fill_valid <= {fill_valid[1:0], prefetch_active};

  always_ff @(posedge clk) begin
    fill_group[0] <= prefetch_group;
    fill_group[1] <= fill_group[0];
    fill_group[2] <= fill_group[1];
    fill_bank <= {fill_bank[1:0], prefetch_bank};
  end

  for (genvar bank = 0; bank < 2; bank++) begin : gen_rold_bank
    for (genvar group = 0; group < 8; group++) begin : gen_rold_group
      clock_gate u_rold_gate (
        .clk         (clk),
        .enable      (fill_valid[2] && (fill_bank[2] == bank[0]) && (fill_group[2] == group[2:0])),
        .test_enable (clock_test_enable),
        .gated_clk   (clk_rold[8*bank+group])
      );
    end
  end

  // Unload

  // Read columns 0 to 31 of the oldest frame, then free its slot
  assign unload_finish = c0_unload && (unload_next == LAST_COLUMN);

  always_ff @(posedge clk)
    if (!rst_n)
      unload_next <= 5'd0;
    else if (c0_unload)
      unload_next <= unload_next + 5'd1;

  // Deliver the column two cycles after its read, from the read register
  always_ff @(posedge clk)
    if (!rst_n) begin
      unload_issued <= 1'b0;
      unload_valid <= 1'b0;
    end else begin
      unload_issued <= c0_unload;
      unload_valid <= unload_issued;
    end

  always_ff @(posedge clk) begin
    unload_issued_column <= unload_next;
    unload_issued_sym <= order_sym[order_head[1:0]];
    unload_issued_fail <= frame_fail[head_frame];
    unload_issued_blank <= slot_blank[head_frame];
    unload_issued_iterations <= frame_iterations[head_frame];
    unload_column <= unload_issued_column;
    unload_sym_slot <= unload_issued_sym;
    unload_fail <= unload_issued_fail;
    unload_blank <= unload_issued_blank;
  end

  // Counters

  // Keep each unloaded frame's result until its first output beat is offered
  always_ff @(posedge clk)
    if (unload_issued && (unload_issued_column == 5'd0)) begin
      report_fail[report_write] <= unload_issued_fail;
      report_iterations[report_write] <= unload_issued_iterations;
    end

  assign frame_offered = dec_valid && output_first;

  always_ff @(posedge clk)
    if (!rst_n) begin
      report_write <= 1'b0;
      report_read <= 1'b0;
      output_first <= 1'b1;
    end else begin
      if (unload_issued && (unload_issued_column == 5'd0))
        report_write <= !report_write;
      if (frame_offered)
        report_read <= !report_read;
      if (frame_offered)
        output_first <= 1'b0;
      else if (dec_valid && dec_ready && dec_last)
        output_first <= 1'b1;
    end

  clock_gate u_frames_out_gate (
    .clk         (clk),
    .enable      (frame_offered || !rst_n),
    .test_enable (clock_test_enable),
    .gated_clk   (clk_frames_out)
  );

  clock_gate u_frames_failed_gate (
    .clk         (clk),
    .enable      ((frame_offered && report_fail[report_read]) || !rst_n),
    .test_enable (clock_test_enable),
    .gated_clk   (clk_frames_failed)
  );

  clock_gate u_frames_dropped_gate (
    .clk         (clk),
    .enable      (frame_dropped || !rst_n),
    .test_enable (clock_test_enable),
    .gated_clk   (clk_frames_dropped)
  );

  clock_gate u_iterations_gate (
    .clk         (clk),
    .enable      (frame_offered || !rst_n),
    .test_enable (clock_test_enable),
    .gated_clk   (clk_iterations)
  );

  always_ff @(posedge clk_frames_out)
    if (!rst_n)
      count_frames_out <= 32'd0;
    else
      count_frames_out <= count_frames_out + 32'd1;

  always_ff @(posedge clk_frames_failed)
    if (!rst_n)
      count_frames_failed <= 32'd0;
    else
      count_frames_failed <= count_frames_failed + 32'd1;

  always_ff @(posedge clk_frames_dropped)
    if (!rst_n)
      count_frames_dropped <= 32'd0;
    else
      count_frames_dropped <= count_frames_dropped + 32'd1;

  always_ff @(posedge clk_iterations)
    if (!rst_n)
      count_iterations <= 32'd0;
    else
      count_iterations <= count_iterations + 32'(report_iterations[report_read]);

  // Set a STATUS flag with each count of FRAMES_DROPPED or FRAMES_FAILED
  // A clear request from the AXI domain lasts one AXI cycle, two clk edges. Only the first of them clears, so an
  // event at the first edge is not cleared again at the second.
  logic status_clear_seen;
  logic [1:0] status_events;

  assign status_events = {frame_offered && report_fail[report_read], frame_dropped};

  always_ff @(posedge clk)
    status_clear_seen <= |status_clear;

  always_ff @(posedge clk)
    if (!rst_n)
      status_flags <= 2'b00;
    else
      status_flags <= status_events | (status_flags & ~(status_clear & {2{!status_clear_seen}}));

endmodule
