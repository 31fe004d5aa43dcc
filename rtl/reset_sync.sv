// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_port_n
);

  logic sync_first;
  logic sync_q;

  // Synchronize the pin when it asserts and when it releases, so that the output changes only at edges of clk
  always_ff @(posedge clk) begin
    sync_first <= rst_in_n;
    sync_q <= sync_first;
  end

  logic sync_n;
  logic test_reset;
  logic functional_reset;

  assign sync_n = !sync_q;

  // Select the pin in test mode and the second stage otherwise, through kit cells. Synthesis keeps the
  // instances, so case analysis on test_mode cuts every path from the pin to the output in functional mode.
  AND2x2_ASAP7_75t_R u_bypass (
    .A (test_mode),
    .B (rst_in_n),
    .Y (test_reset)
  );

  NOR2xp33_ASAP7_75t_R u_select (
    .A (test_mode),
    .B (sync_n),
    .Y (functional_reset)
  );

  assign rst_out_n = functional_reset | test_reset;

  // Give an output port's handshake a select of its own
  // The reset net fans out through buffers over the whole core, and a handshake masked from it reaches its pin
  // late in the cycle. This select reads the same stage and drives the port's mask alone.
  logic functional_port_reset;

  NOR2xp33_ASAP7_75t_R u_select_port (
    .A (test_mode),
    .B (sync_n),
    .Y (functional_port_reset)
  );

  assign rst_port_n = functional_port_reset | test_reset;

endmodule
