// ----------------------------------------------------------------------------
// zfp_regfile.sv: 64-entry register file, four reads, two writes
// ----------------------------------------------------------------------------

module zfp_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        w0_en,
  input  logic [5:0]  w0_addr,
  input  logic [31:0] w0_data,
  input  logic        w1_en,
  input  logic [5:0]  w1_addr,
  input  logic [31:0] w1_data,

  input  logic        r0_en,
  input  logic [5:0]  r0_addr,
  output logic [31:0] r0_data,
  input  logic        r1_en,
  input  logic [5:0]  r1_addr,
  output logic [31:0] r1_data,
  input  logic        r2_en,
  input  logic [5:0]  r2_addr,
  output logic [31:0] r2_data,
  input  logic        r3_en,
  input  logic [5:0]  r3_addr,
  output logic [31:0] r3_data
);

  logic [31:0] entry [64];
  logic        store_clk;
  logic        read_clk;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  zfp_clock_gate u_store_gate (
    .clk     (clk),
    .enable  (w0_en | w1_en | !rst_n),
    .scan_en (scan_en),
    .gclk    (store_clk)
  );

  zfp_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (r0_en | r1_en | r2_en | r3_en | !rst_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // ==========================================================================
  // Storage
  // ==========================================================================

  // W1 wins when both ports address one entry. The sequencer never does this.
  always_ff @(posedge store_clk)
    for (int e = 0; e < 64; e++)
      if (w1_en && w1_addr == 6'(e))
        entry[e] <= w1_data;
      else if (w0_en && w0_addr == 6'(e))
        entry[e] <= w0_data;

  // ==========================================================================
  // Registered reads
  // ==========================================================================

  // A read in the cycle of a write to the same entry returns the old value.
  always_ff @(posedge read_clk) begin
    if (r0_en)
      r0_data <= entry[r0_addr];
    if (r1_en)
      r1_data <= entry[r1_addr];
    if (r2_en)
      r2_data <= entry[r2_addr];
    if (r3_en)
      r3_data <= entry[r3_addr];
  end

endmodule
