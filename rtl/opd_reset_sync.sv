// =============================================================================
// opd_reset_sync.sv    Reset synchronizer, asynchronous assert
// =============================================================================

module opd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage_1_n;

  // Stage 1 is cleared by the reset, so its QN is 1 in reset and 0 after
  DFFASRHQNx1_ASAP7_75t_R u_stage_1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (stage_1_n)
  );

  // Stage 2 is set by the reset, so its QN is the active-low output
  DFFASRHQNx1_ASAP7_75t_R u_stage_2 (
    .CLK    (clk),
    .D      (stage_1_n),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (rst_n_out)
  );

endmodule
