// LLR column packer

module llr_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clock_test_enable,

  // LLRs from the demapper
  input  logic         demap_valid,
  input  logic         demap_first,
  input  logic         demap_drop,
  input  logic [1:0]   demap_msg_slot,
  input  logic [47:0]  demap_llr,

  // column write to the message memory
  output logic         load_valid,
  input  logic         load_ready,
  output logic [1:0]   load_msg_slot,
  output logic [4:0]   load_column,
  output logic [447:0] load_llr,
  output logic [63:0]  load_hd,
  output logic         column_taken,

  // frame events
  output logic         frame_loaded,
  output logic [1:0]   frame_loaded_msg_slot,
  output logic         frame_dropped,
  output logic [1:0]   frame_dropped_msg_slot
);

  localparam int         ROWS = 8;
  localparam logic [4:0] LAST_COLUMN = 5'd31;

  logic              clk_position;
  logic              clk_column;
  logic [7:0]        position;
  logic [7:0]        beat_position;
  logic [2:0]        row;
  logic              column_complete;
  logic [47:0]       assembly [ROWS-1];
  logic [6*64-1:0]   column_llr;

  // Count the beats of the frame, from 0 at its first beat
  assign beat_position = demap_first ? 8'd0 : position;
  assign row = beat_position[2:0];

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (demap_valid),
    .test_enable (clock_test_enable),
    .gated_clk   (clk_position)
  );

  always_ff @(posedge clk_position)
    position <= beat_position + 8'd1;

  // Collect beats 0 to 6 of a column, eight LLRs a row
  for (genvar index = 0; index < ROWS - 1; index++) begin : gen_row
    logic clk_row;
    logic [47:0] row_llr;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (demap_valid && (row == 3'(index))),
      .test_enable (clock_test_enable),
      .gated_clk   (clk_row)
    );

    always_ff @(posedge clk_row)
      row_llr <= demap_llr;

    assign assembly[index] = row_llr;
  end

  // Move the column to the write register with its last beat, unless the frame is dropped there
  // Each row's slice of the column register has a clock gate of its own, with the same enable, beside that row's
  // gate. A slice then hangs on a gate with as many flops as the row's, so the tree clocks both at one depth;
  // one gate for the whole column put its 384 flops a buffer level below the rows and every copy needed hold
  // buffers.
  assign column_complete = demap_valid && (row == 3'(ROWS - 1)) && !demap_drop;

  for (genvar index = 0; index < ROWS - 1; index++) begin : gen_column
    logic clk_column_row;

    clock_gate u_column_gate (
      .clk         (clk),
      .enable      (column_complete),
      .test_enable (clock_test_enable),
      .gated_clk   (clk_column_row)
    );

    always_ff @(posedge clk_column_row)
      column_llr[48*index +: 48] <= assembly[index];
  end

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_complete),
    .test_enable (clock_test_enable),
    .gated_clk   (clk_column)
  );

  always_ff @(posedge clk_column) begin
    column_llr[48*(ROWS-1) +: 48] <= demap_llr;
    load_column <= beat_position[7:3];
    load_msg_slot <= demap_msg_slot;
  end

  // Hold the request until frame_ctrl writes it
  assign column_taken = load_valid && load_ready;

  always_ff @(posedge clk)
    if (!rst_n)
      load_valid <= 1'b0;
    else
      load_valid <= column_complete || (load_valid && !load_ready);

  // Sign-extend the LLRs, the hard decision is the sign
  always_comb
    for (int lane = 0; lane < 64; lane++) begin
      load_llr[7*lane +: 7] = {column_llr[6*lane+5], column_llr[6*lane +: 6]};
      load_hd[lane] = column_llr[6*lane+5];
    end

  // Report a frame loaded after its last column was written, or dropped
  always_ff @(posedge clk)
    if (!rst_n) begin
      frame_loaded <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      frame_loaded <= column_taken && (load_column == LAST_COLUMN);
      frame_dropped <= demap_valid && demap_drop;
    end

  always_ff @(posedge clk) begin
    if (column_taken)
      frame_loaded_msg_slot <= load_msg_slot;
    if (demap_valid && demap_drop)
      frame_dropped_msg_slot <= demap_msg_slot;
  end

endmodule
