// AXI4-Lite registers

module axi_regs (
  input  logic        s_axi_aclk,
  input  logic        rst_n,
  input  logic        clock_test_enable,

  // AXI4-Lite slave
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

  // CONFIG fields
  output logic [1:0]  config_offset,
  output logic [3:0]  config_max_iter,
  output logic        config_early_stop,

  // counters of the core domain
  input  logic [31:0] count_frames_out,
  input  logic [31:0] count_frames_failed,
  input  logic [31:0] count_frames_dropped,
  input  logic [31:0] count_iterations,
  input  logic        core_reset_active,

  // STATUS flags of the core domain
  output logic [1:0]  status_clear,
  input  logic [1:0]  status_flags
);

  localparam logic [7:0] CONFIG_OFFSET = 8'h00;
  localparam logic [7:0] STATUS_OFFSET = 8'h04;
  localparam logic [7:0] FRAMES_OUT_OFFSET = 8'h10;
  localparam logic [7:0] FRAMES_FAILED_OFFSET = 8'h14;
  localparam logic [7:0] FRAMES_DROPPED_OFFSET = 8'h18;
  localparam logic [7:0] ITERATIONS_OFFSET = 8'h1C;

  logic        clk_data;
  logic        clk_read;
  logic        address_held;
  logic        address_config;
  logic        address_status;
  logic        data_held;
  logic [6:0]  data_fields;
  logic [2:0]  data_strobes;
  logic        bvalid;
  logic        rvalid;
  logic        address_take;
  logic        data_take;
  logic        write_now;
  logic        write_config;
  logic        write_status;
  logic [6:0]  write_fields;
  logic [2:0]  write_strobes;
  logic        read_take;
  logic [31:0] read_value;
  logic        read_listed;
  logic        write_error;
  logic        read_error;

  // Accept each write channel once, and neither again until the response is taken
  assign s_axi_awready = !address_held && !bvalid && rst_n;
  assign s_axi_wready = !data_held && !bvalid && rst_n;
  assign address_take = s_axi_awvalid && s_axi_awready;
  assign data_take = s_axi_wvalid && s_axi_wready;

  // Write at the edge where the second channel is accepted
  assign write_now = (address_take || address_held) && (data_take || data_held);
  assign write_config = address_take ? (s_axi_awaddr == CONFIG_OFFSET) : address_config;
  assign write_status = address_take ? (s_axi_awaddr == STATUS_OFFSET) : address_status;
  assign write_fields = data_take ? {s_axi_wdata[16], s_axi_wdata[11:8], s_axi_wdata[1:0]} : data_fields;
  assign write_strobes = data_take ? s_axi_wstrb[2:0] : data_strobes;

  always_ff @(posedge s_axi_aclk)
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      address_held <= (address_held || address_take) && !write_now;
      data_held <= (data_held || data_take) && !write_now;
      bvalid <= write_now || (bvalid && !s_axi_bready);
    end

  always_ff @(posedge s_axi_aclk)
    if (address_take) begin
      address_config <= s_axi_awaddr == CONFIG_OFFSET;
      address_status <= s_axi_awaddr == STATUS_OFFSET;
    end

  clock_gate u_data_gate (
    .clk         (s_axi_aclk),
    .enable      (data_take),
    .test_enable (clock_test_enable),
    .gated_clk   (clk_data)
  );

  always_ff @(posedge clk_data) begin
    data_fields <= {s_axi_wdata[16], s_axi_wdata[11:8], s_axi_wdata[1:0]};
    data_strobes <= s_axi_wstrb[2:0];
  end

  // Change the CONFIG bytes that the strobes select
  always_ff @(posedge s_axi_aclk)
    if (!rst_n) begin
      config_offset <= 2'd1;
      config_max_iter <= 4'd6;
      config_early_stop <= 1'b1;
    end else if (write_now && write_config) begin
      if (write_strobes[0])
        config_offset <= write_fields[1:0];
      if (write_strobes[1])
        config_max_iter <= write_fields[5:2];
      if (write_strobes[2])
        config_early_stop <= write_fields[6];
    end

  // Request the STATUS bits that a write clears for the next AXI cycle
  // The flags live in the core domain, which acts on the request's first clk edge. A new write is not accepted
  // before the response is taken, so a request never lasts two AXI cycles in a row.
  always_ff @(posedge s_axi_aclk)
    status_clear <= {2{write_now && write_status && write_strobes[0]}} & write_fields[1:0];

  // Answer SLVERR to a write anywhere but CONFIG and STATUS
  always_ff @(posedge s_axi_aclk)
    if (!rst_n)
      write_error <= 1'b0;
    else if (write_now)
      write_error <= !(write_config || write_status);

  assign s_axi_bvalid = bvalid && rst_n;
  assign s_axi_bresp = {write_error, 1'b0};

  // Read at the edge where the address is accepted, so a CONFIG write at that edge is not yet seen
  assign s_axi_arready = !rvalid && rst_n;
  assign read_take = s_axi_arvalid && s_axi_arready;

  always_comb begin
    read_listed = 1'b1;
    case (s_axi_araddr)
      CONFIG_OFFSET:         read_value = {15'd0, config_early_stop, 4'd0, config_max_iter, 6'd0, config_offset};
      STATUS_OFFSET:         read_value = core_reset_active ? 32'd0 : {30'd0, status_flags};
      FRAMES_OUT_OFFSET:     read_value = core_reset_active ? 32'd0 : count_frames_out;
      FRAMES_FAILED_OFFSET:  read_value = core_reset_active ? 32'd0 : count_frames_failed;
      FRAMES_DROPPED_OFFSET: read_value = core_reset_active ? 32'd0 : count_frames_dropped;
      ITERATIONS_OFFSET:     read_value = core_reset_active ? 32'd0 : count_iterations;
      default: begin
        read_value = 32'd0;
        read_listed = 1'b0;
      end
    endcase
  end

  clock_gate u_read_gate (
    .clk         (s_axi_aclk),
    .enable      (read_take),
    .test_enable (clock_test_enable),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk_read)
    s_axi_rdata <= read_value;

  always_ff @(posedge s_axi_aclk)
    if (!rst_n)
      rvalid <= 1'b0;
    else
      rvalid <= read_take || (rvalid && !s_axi_rready);

  // Answer SLVERR to a read outside the map
  always_ff @(posedge s_axi_aclk)
    if (!rst_n)
      read_error <= 1'b0;
    else if (read_take)
      read_error <= !read_listed;

  assign s_axi_rvalid = rvalid && rst_n;
  assign s_axi_rresp = {read_error, 1'b0};

endmodule
