// LDPC decoder top level

module ldpc_decoder (
  input  logic        clk,
  input  logic        rst_n,

  // symbol input, west
  input  logic [31:0] sym_data,
  input  logic        sym_valid,
  input  logic        sym_last,
  output logic        sym_ready,

  // decoded output, east
  output logic [63:0] dec_data,
  output logic        dec_valid,
  output logic        dec_last,
  output logic        dec_fail,
  input  logic        dec_ready,

  // AXI4-Lite control, south
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets and test controls
  logic          core_reset_n;
  logic          ready_reset_n;
  logic          axi_reset_n;
  logic          clock_test_enable;
  logic          core_reset_active;

  // front end
  logic          alloc_valid;
  logic [1:0]    alloc_msg_slot;
  logic [1:0]    alloc_sym_slot;
  logic          alloc_take;
  logic          column_taken;
  logic          beat_arrived;
  logic          beat_valid;
  logic          beat_first;
  logic          beat_drop;
  logic [1:0]    beat_msg_slot;
  logic [1:0]    beat_sym_slot;
  logic [31:0]   beat_data;
  logic [19:0]   symbol_copy;
  logic          demap_valid;
  logic          demap_first;
  logic          demap_drop;
  logic [1:0]    demap_msg_slot;
  logic [47:0]   demap_llr;
  logic          load_valid;
  logic          load_ready;
  logic [1:0]    load_msg_slot;
  logic [4:0]    load_column;
  logic [447:0]  load_llr;
  logic [63:0]   load_hd;
  logic          frame_loaded;
  logic [1:0]    frame_loaded_msg_slot;
  logic          frame_dropped;
  logic [1:0]    frame_dropped_msg_slot;

  // back end
  logic          unload_ready;
  logic          unload_valid;
  logic [4:0]    unload_column;
  logic [1:0]    unload_sym_slot;
  logic          unload_fail;
  logic          unload_blank;
  logic          symrd_valid;
  logic [7:0]    symrd_address;
  logic          symrd_ready;
  logic [63:0]   symrd_data;
  logic          symrd_data_valid;
  logic          sym_slot_free;
  logic [1:0]    sym_slot_free_slot;
  logic          piece_valid;
  logic          piece_ready;
  logic [63:0]   piece_data;
  logic [6:0]    piece_length;
  logic          piece_last;
  logic          piece_fail;

  // configuration and counters
  logic [1:0]    config_offset;
  logic [3:0]    config_max_iter;
  logic          config_early_stop;
  logic [31:0]   count_frames_out;
  logic [31:0]   count_frames_failed;
  logic [31:0]   count_frames_dropped;
  logic [1:0]    status_clear;
  logic [1:0]    status_flags;
  logic [31:0]   count_iterations;

  // decoder core
  logic          phase;
  logic          access_valid;
  logic          access_load;
  logic [5:0]    access_address;
  logic          write_valid;
  logic [5:0]    write_address;
  logic [447:0]  read_q;
  logic [63:0]   read_h;
  logic [2:0]    table_row;
  logic [4:0]    table_column;
  logic [11:0]   table_entry;
  logic [6:1]    clk_stage;
  logic          clk_state;
  logic [1:0]    clk_rnew;
  logic [15:0]   clk_rold;
  logic          rnew_context;
  logic [4:0]    rnew_column;
  logic          rnew_zero;
  logic [1:0]    rnew_offset;
  logic          total_flush;
  logic          rold_bank;
  logic [4:0]    rold_column;
  logic          rold_zero;
  logic [1:0]    rold_offset;
  logic          update_first;
  logic [4:0]    update_column;
  logic          writeback_context;
  logic [447:0]  lane_total;
  logic [447:0]  lane_permuted;
  logic [447:0]  lane_message;
  logic [63:0]   lane_decision;
  logic [63:0]   lane_sign_changed;
  logic [63:0]   lane_parity;
  logic [63:0]   lane_message_sign;
  logic [1023:0] lane_writeback_state;
  logic          sign_read_valid;
  logic [6:0]    sign_read_address;
  logic [1:0]    sign_read_macro;
  logic [63:0]   sign_word;
  logic          sign_write_valid;
  logic [6:0]    sign_write_address;
  logic [1:0]    sign_write_macro;
  logic          minima_write_valid;
  logic [6:0]    minima_write_address;
  logic          minima_read_valid;
  logic [6:0]    minima_read_address;
  logic [127:0]  prefetch_state;

  // Synchronize each reset to its clock
  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_reset_n),
    .rst_port_n (ready_reset_n)
  );

  reset_sync u_axi_reset_sync (
    .clk        (s_axi_aclk),
    .rst_in_n   (s_axi_aresetn),
    .test_mode  (test_mode),
    .rst_out_n  (axi_reset_n),
    .rst_port_n ()
  );

  // Open every clock gate in test mode and during scan shift
  assign clock_test_enable = test_mode | scan_en;

  // Report the core reset to the AXI domain from the synchronizer's register, so counter reads return zero at once
  assign core_reset_active = !core_reset_n;

  // Leave the scan chains to the layout, which stitches them
  assign scan_out = 16'd0;

  // Take symbols, demap them and store the copies
  sym_in u_sym_in (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .ready_reset_n     (ready_reset_n),
    .clock_test_enable (clock_test_enable),
    .sym_data          (sym_data),
    .sym_valid         (sym_valid),
    .sym_last          (sym_last),
    .sym_ready         (sym_ready),
    .alloc_valid       (alloc_valid),
    .alloc_msg_slot    (alloc_msg_slot),
    .alloc_sym_slot    (alloc_sym_slot),
    .alloc_take        (alloc_take),
    .column_taken      (column_taken),
    .beat_arrived      (beat_arrived),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_drop         (beat_drop),
    .beat_msg_slot     (beat_msg_slot),
    .beat_sym_slot     (beat_sym_slot),
    .beat_data         (beat_data)
  );

  demapper u_demapper (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .clock_test_enable (clock_test_enable),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_drop      (beat_drop),
    .beat_msg_slot  (beat_msg_slot),
    .beat_data      (beat_data),
    .symbol_copy    (symbol_copy),
    .demap_valid    (demap_valid),
    .demap_first    (demap_first),
    .demap_drop     (demap_drop),
    .demap_msg_slot (demap_msg_slot),
    .demap_llr      (demap_llr)
  );

  llr_pack u_llr_pack (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .clock_test_enable      (clock_test_enable),
    .demap_valid            (demap_valid),
    .demap_first            (demap_first),
    .demap_drop             (demap_drop),
    .demap_msg_slot         (demap_msg_slot),
    .demap_llr              (demap_llr),
    .load_valid             (load_valid),
    .load_ready             (load_ready),
    .load_msg_slot          (load_msg_slot),
    .load_column            (load_column),
    .load_llr               (load_llr),
    .load_hd                (load_hd),
    .column_taken           (column_taken),
    .frame_loaded           (frame_loaded),
    .frame_loaded_msg_slot  (frame_loaded_msg_slot),
    .frame_dropped          (frame_dropped),
    .frame_dropped_msg_slot (frame_dropped_msg_slot)
  );

  sym_store u_sym_store (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .clock_test_enable (clock_test_enable),
    .beat_arrived      (beat_arrived),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_drop         (beat_drop),
    .beat_sym_slot     (beat_sym_slot),
    .symbol_copy       (symbol_copy),
    .symrd_valid       (symrd_valid),
    .symrd_address     (symrd_address),
    .symrd_ready       (symrd_ready),
    .symrd_data        (symrd_data),
    .symrd_data_valid  (symrd_data_valid)
  );

  // Schedule frames, slots and memory operations
  frame_ctrl u_frame_ctrl (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .clock_test_enable      (clock_test_enable),
    .alloc_valid            (alloc_valid),
    .alloc_msg_slot         (alloc_msg_slot),
    .alloc_sym_slot         (alloc_sym_slot),
    .alloc_take             (alloc_take),
    .load_valid             (load_valid),
    .load_ready             (load_ready),
    .load_msg_slot          (load_msg_slot),
    .load_column            (load_column),
    .frame_loaded           (frame_loaded),
    .frame_loaded_msg_slot  (frame_loaded_msg_slot),
    .frame_dropped          (frame_dropped),
    .frame_dropped_msg_slot (frame_dropped_msg_slot),
    .sym_slot_free          (sym_slot_free),
    .sym_slot_free_slot     (sym_slot_free_slot),
    .unload_ready           (unload_ready),
    .unload_valid           (unload_valid),
    .unload_column          (unload_column),
    .unload_sym_slot        (unload_sym_slot),
    .unload_fail            (unload_fail),
    .unload_blank           (unload_blank),
    .dec_valid              (dec_valid),
    .dec_ready              (dec_ready),
    .dec_last               (dec_last),
    .config_offset          (config_offset),
    .config_max_iter        (config_max_iter),
    .config_early_stop      (config_early_stop),
    .count_frames_out       (count_frames_out),
    .count_frames_failed    (count_frames_failed),
    .count_frames_dropped   (count_frames_dropped),
    .count_iterations       (count_iterations),
    .status_clear           (status_clear),
    .status_flags           (status_flags),
    .phase                  (phase),
    .access_valid           (access_valid),
    .access_load            (access_load),
    .access_address         (access_address),
    .write_valid            (write_valid),
    .write_address          (write_address),
    .table_row              (table_row),
    .table_column           (table_column),
    .clk_stage              (clk_stage),
    .clk_state              (clk_state),
    .clk_rnew               (clk_rnew),
    .clk_rold               (clk_rold),
    .rnew_context           (rnew_context),
    .rnew_column            (rnew_column),
    .rnew_zero              (rnew_zero),
    .rnew_offset            (rnew_offset),
    .total_flush            (total_flush),
    .rold_bank              (rold_bank),
    .rold_column            (rold_column),
    .rold_zero              (rold_zero),
    .rold_offset            (rold_offset),
    .update_first           (update_first),
    .update_column          (update_column),
    .writeback_context      (writeback_context),
    .sign_changed           (lane_sign_changed),
    .parity                 (lane_parity),
    .sign_read_valid        (sign_read_valid),
    .sign_read_address      (sign_read_address),
    .sign_read_macro        (sign_read_macro),
    .sign_write_valid       (sign_write_valid),
    .sign_write_address     (sign_write_address),
    .sign_write_macro       (sign_write_macro),
    .minima_write_valid     (minima_write_valid),
    .minima_write_address   (minima_write_address),
    .minima_read_valid      (minima_read_valid),
    .minima_read_address    (minima_read_address)
  );

  // Hold the messages of four frames
  msg_mem u_msg_mem (
    .clk            (clk),
    .clk_stage      (clk_stage),
    .rst_n          (core_reset_n),
    .phase          (phase),
    .access_valid   (access_valid),
    .access_load    (access_load),
    .access_address (access_address),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .load_llr       (load_llr),
    .load_hd        (load_hd),
    .write_q        (lane_message),
    .write_h        (lane_decision),
    .read_q         (read_q),
    .read_h         (read_h)
  );

  // Permute each column into the next layer
  perm_table u_perm_table (
    .clk_entry (clk_stage[2]),
    .row      (table_row),
    .column   (table_column),
    .entry    (table_entry)
  );

  perm_net u_perm_net (
    .clk_multiply (clk_stage[3]),
    .clk_swap     (clk_stage[4]),
    .total    (lane_total),
    .entry    (table_entry),
    .permuted (lane_permuted)
  );

  // Update the checks, one lane for each check of a layer
  for (genvar lane = 0; lane < 64; lane++) begin : gen_lane
    check_lane u_check_lane (
      .clk_stage         (clk_stage),
      .clk_state         (clk_state),
      .clk_rnew          (clk_rnew),
      .clk_rold          ({clk_rold[8 + lane/8], clk_rold[lane/8]}),
      .rnew_context      (rnew_context),
      .rnew_column       (rnew_column),
      .rnew_zero         (rnew_zero),
      .rnew_offset       (rnew_offset),
      .read_q            (read_q[7*lane +: 7]),
      .read_h            (read_h[lane]),
      .total_flush       (total_flush),
      .total             (lane_total[7*lane +: 7]),
      .sign_changed      (lane_sign_changed[lane]),
      .rold_bank         (rold_bank),
      .rold_column       (rold_column),
      .rold_zero         (rold_zero),
      .rold_offset       (rold_offset),
      .permuted          (lane_permuted[7*lane +: 7]),
      .old_sign          (sign_word[lane]),
      .message           (lane_message[7*lane +: 7]),
      .decision          (lane_decision[lane]),
      .update_first      (update_first),
      .update_column     (update_column),
      .parity            (lane_parity[lane]),
      .prefetch_state    (prefetch_state[16*(lane%8) +: 16]),
      .writeback_context (writeback_context),
      .writeback_state   (lane_writeback_state[16*lane +: 16])
    );

    assign lane_message_sign[lane] = lane_message[7*lane+6];
  end

  // Keep the check state of both contexts
  check_mem u_check_mem (
    .clk                  (clk),
    .clk_stage            (clk_stage),
    .rst_n                (core_reset_n),
    .clock_test_enable    (clock_test_enable),
    .sign_read_valid      (sign_read_valid),
    .sign_read_address    (sign_read_address),
    .sign_read_macro      (sign_read_macro),
    .sign_word            (sign_word),
    .sign_write_valid     (sign_write_valid),
    .sign_write_address   (sign_write_address),
    .sign_write_macro     (sign_write_macro),
    .sign_write_data      (lane_message_sign),
    .minima_write_valid   (minima_write_valid),
    .minima_write_address (minima_write_address),
    .writeback_states     (lane_writeback_state),
    .minima_read_valid    (minima_read_valid),
    .minima_read_address  (minima_read_address),
    .prefetch_state       (prefetch_state)
  );

  // Recover the uncoded bits and send the frame
  recovery u_recovery (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .clock_test_enable  (clock_test_enable),
    .unload_ready       (unload_ready),
    .unload_valid       (unload_valid),
    .unload_column      (unload_column),
    .unload_hd          (read_h),
    .unload_sym_slot    (unload_sym_slot),
    .unload_fail        (unload_fail),
    .unload_blank       (unload_blank),
    .symrd_valid        (symrd_valid),
    .symrd_address      (symrd_address),
    .symrd_ready        (symrd_ready),
    .symrd_data         (symrd_data),
    .symrd_data_valid   (symrd_data_valid),
    .sym_slot_free      (sym_slot_free),
    .sym_slot_free_slot (sym_slot_free_slot),
    .piece_valid        (piece_valid),
    .piece_ready        (piece_ready),
    .piece_data         (piece_data),
    .piece_length       (piece_length),
    .piece_last         (piece_last),
    .piece_fail         (piece_fail)
  );

  dec_out u_dec_out (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .clock_test_enable (clock_test_enable),
    .piece_valid       (piece_valid),
    .piece_ready       (piece_ready),
    .piece_data        (piece_data),
    .piece_length      (piece_length),
    .piece_last        (piece_last),
    .piece_fail        (piece_fail),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid),
    .dec_last          (dec_last),
    .dec_fail          (dec_fail),
    .dec_ready         (dec_ready)
  );

  // Serve the control registers and the counters
  axi_regs u_axi_regs (
    .s_axi_aclk           (s_axi_aclk),
    .rst_n                (axi_reset_n),
    .clock_test_enable    (clock_test_enable),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .config_offset        (config_offset),
    .config_max_iter      (config_max_iter),
    .config_early_stop    (config_early_stop),
    .count_frames_out     (count_frames_out),
    .count_frames_failed  (count_frames_failed),
    .count_frames_dropped (count_frames_dropped),
    .count_iterations     (count_iterations),
    .core_reset_active    (core_reset_active),
    .status_clear         (status_clear),
    .status_flags         (status_flags)
  );

endmodule
