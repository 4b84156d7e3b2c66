// ----------------------------------------------------------------------------
// zfp_mem.sv: channel and matrix SRAMs with read capture
// ----------------------------------------------------------------------------

module zfp_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // compute buffer
  input  logic         chan_buf,

  // broadcast source read, pipeline stage 1
  input  logic         b_rd_en,
  input  logic [1:0]   b_rd_mac,
  input  logic [7:0]   b_rd_addr,

  // lane operand read, pipeline stage 4
  input  logic         a_rd_en,
  input  logic [1:0]   a_rd_mac,
  input  logic [7:0]   a_rd_addr,

  // matrix write from the write queue
  input  logic         wr_en,
  input  logic         wr_mat,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  // channel copy into u_mat1, pipeline stage 6
  input  logic         copy_en,
  input  logic [7:0]   copy_addr,

  // channel stream write
  input  logic         st_we,
  input  logic         st_buf,
  input  logic [7:0]   st_addr,
  input  logic [127:0] st_data,

  output logic [127:0] b_word,
  output logic [127:0] a_word
);

  // ==========================================================================
  // Macro codes
  // ==========================================================================

  localparam logic [1:0] MAC_CHAN = 2'd0;
  localparam logic [1:0] MAC_MAT0 = 2'd2;
  localparam logic [1:0] MAC_MAT1 = 2'd3;

  logic [127:0] chan0_rdata;
  logic [127:0] chan1_rdata;
  logic [127:0] mat0_rdata;
  logic [127:0] mat1_rdata;

  // ==========================================================================
  // Channel buffers
  // ==========================================================================

  logic       b_chan;
  logic       a_chan;
  logic       chan0_rd;
  logic       chan1_rd;
  logic       chan0_wr;
  logic       chan1_wr;
  logic [7:0] chan_rd_addr;

  assign b_chan       = b_rd_en && b_rd_mac == MAC_CHAN;
  assign a_chan       = a_rd_en && a_rd_mac == MAC_CHAN;
  assign chan_rd_addr = b_chan ? b_rd_addr : a_rd_addr;
  assign chan0_rd     = (b_chan || a_chan) && !chan_buf;
  assign chan1_rd     = (b_chan || a_chan) && chan_buf;
  assign chan0_wr     = st_we && !st_buf;
  assign chan1_wr     = st_we && st_buf;

  zfp_sram u_chan0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (chan0_rd || chan0_wr),
    .we      (chan0_wr),
    .addr    (chan0_wr ? st_addr : chan_rd_addr),
    .wdata   (st_data),
    .rdata   (chan0_rdata)
  );

  zfp_sram u_chan1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (chan1_rd || chan1_wr),
    .we      (chan1_wr),
    .addr    (chan1_wr ? st_addr : chan_rd_addr),
    .wdata   (st_data),
    .rdata   (chan1_rdata)
  );

  // ==========================================================================
  // Matrix stores
  // ==========================================================================

  logic       mat0_rd;
  logic       mat0_wr;
  logic [7:0] mat0_addr;
  logic       mat1_rd;
  logic       mat1_wr;
  logic       mat1_queue_wr;
  logic [7:0] mat1_addr;

  assign mat0_rd   = (b_rd_en && b_rd_mac == MAC_MAT0) || (a_rd_en && a_rd_mac == MAC_MAT0);
  assign mat0_wr   = wr_en && !wr_mat;
  assign mat0_addr = mat0_wr ? wr_addr : (b_rd_en && b_rd_mac == MAC_MAT0) ? b_rd_addr : a_rd_addr;

  zfp_sram u_mat0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (mat0_rd || mat0_wr),
    .we      (mat0_wr),
    .addr    (mat0_addr),
    .wdata   (wr_data),
    .rdata   (mat0_rdata)
  );

  assign mat1_rd       = (b_rd_en && b_rd_mac == MAC_MAT1) || (a_rd_en && a_rd_mac == MAC_MAT1);
  assign mat1_queue_wr = wr_en && wr_mat;
  assign mat1_wr       = mat1_queue_wr || copy_en;
  assign mat1_addr     = copy_en ? copy_addr : mat1_queue_wr ? wr_addr : (b_rd_en && b_rd_mac == MAC_MAT1) ? b_rd_addr : a_rd_addr;

  zfp_sram u_mat1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (mat1_rd || mat1_wr),
    .we      (mat1_wr),
    .addr    (mat1_addr),
    .wdata   (copy_en ? a_word : wr_data),
    .rdata   (mat1_rdata)
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  logic       gclk;
  logic       b_pending;
  logic       a_pending;
  logic [1:0] b_source;
  logic [1:0] a_source;
  logic [1:0] b_source_d;
  logic [1:0] a_source_d;

  // Source codes name the macro itself, so a change of compute buffer
  // between a read and its capture does not matter.
  assign b_source = b_rd_mac == MAC_CHAN ? {1'b0, chan_buf} : b_rd_mac;
  assign a_source = a_rd_mac == MAC_CHAN ? {1'b0, chan_buf} : a_rd_mac;

  zfp_clock_gate u_gate (
    .clk     (clk),
    .enable  (b_rd_en | a_rd_en | b_pending | a_pending | !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk)
    if (!rst_n) begin
      b_pending  <= 1'b0;
      a_pending  <= 1'b0;
      b_source_d <= 2'd0;
      a_source_d <= 2'd0;
    end else begin
      b_pending  <= b_rd_en;
      a_pending  <= a_rd_en;
      b_source_d <= b_source;
      a_source_d <= a_source;
    end

  logic [127:0] b_rdata;
  logic [127:0] a_rdata;

  always_comb
    case (b_source_d)
      2'd0:    b_rdata = chan0_rdata;
      2'd1:    b_rdata = chan1_rdata;
      2'd2:    b_rdata = mat0_rdata;
      default: b_rdata = mat1_rdata;
    endcase

  always_comb
    case (a_source_d)
      2'd0:    a_rdata = chan0_rdata;
      2'd1:    a_rdata = chan1_rdata;
      2'd2:    a_rdata = mat0_rdata;
      default: a_rdata = mat1_rdata;
    endcase

  always_ff @(posedge gclk)
    if (b_pending)
      b_word <= b_rdata;

  always_ff @(posedge gclk)
    if (a_pending)
      a_word <= a_rdata;

endmodule
