// ----------------------------------------------------------------------------
// zfp_reset_sync.sv: two-stage reset synchronizer
// ----------------------------------------------------------------------------

module zfp_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic first_qn;

  // Stage two is preset rather than cleared, so its QN is rst_n itself and
  // no inverter sits between or after the two stages.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_async_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_async_n),
    .QN     (rst_n)
  );

endmodule
