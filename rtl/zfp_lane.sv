// ----------------------------------------------------------------------------
// zfp_lane.sv: complex multiply-accumulate lane with store unit
// ----------------------------------------------------------------------------

module zfp_lane #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [1:0]   in_mode,
  input  logic         in_conj_a,
  input  logic         in_conj_b,
  input  logic [1:0]   in_shift,
  input  logic         in_negate,
  input  logic [1:0]   in_ident,
  input  logic         in_diag,
  input  logic [1:0]   in_diag_lane,
  input  logic [127:0] a_word,
  input  logic [31:0]  b_rf,

  output logic         out_valid,
  output logic [31:0]  out_res,
  output logic [31:0]  out_plain
);

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [1:0] MODE_BROADCAST = 2'd0;
  localparam logic [1:0] MODE_PACKED0   = 2'd1;
  localparam logic [1:0] MODE_PACKED1   = 2'd2;
  localparam logic [1:0] MODE_PACKED2   = 2'd3;

  localparam logic [1:0] SHIFT_GRAM    = 2'd0;
  localparam logic [1:0] SHIFT_INNER   = 2'd1;
  localparam logic [1:0] SHIFT_SERIES  = 2'd2;

  localparam logic [1:0] IDENT_NONE = 2'd0;
  localparam logic [1:0] IDENT_14   = 2'd1;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gclk;
  logic v6;
  logic v7;
  logic v8;
  logic v9;
  logic v10;

  zfp_clock_gate u_gate (
    .clk     (clk),
    .enable  (in_valid | v6 | v7 | v8 | v9 | v10 | out_valid | !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Operand select
  // ==========================================================================

  logic [1:0]  a_select;
  logic [1:0]  b_select;
  logic [31:0] a_entry;
  logic [31:0] b_entry;

  // Lane 0 forms Z(4b+3, 4b+3) in the second packed pass.
  always_comb begin
    a_select = 2'(INDEX);
    b_select = 2'd0;
    case (in_mode)
      MODE_PACKED0: b_select = 2'd0;
      MODE_PACKED1: begin
        b_select = INDEX == 0 ? 2'd3 : 2'd1;
        a_select = INDEX == 0 ? 2'd3 : 2'(INDEX);
      end
      MODE_PACKED2: b_select = 2'd2;
      default:      b_select = 2'd0;
    endcase
  end

  assign a_entry = a_word[32*a_select +: 32];
  assign b_entry = in_mode == MODE_BROADCAST ? b_rf : a_word[32*b_select +: 32];

  // ==========================================================================
  // Stage 6: operands
  // ==========================================================================

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic               first6;
  logic               last6;
  logic [1:0]         conj6;
  logic [5:0]         store6;
  logic               diag_here;

  assign diag_here = in_diag && in_diag_lane == 2'(INDEX);

  always_ff @(posedge gclk)
    if (!rst_n)
      v6 <= 1'b0;
    else
      v6 <= in_valid;

  always_ff @(posedge gclk)
    if (in_valid) begin
      a_re   <= a_entry[15:0];
      a_im   <= a_entry[31:16];
      b_re   <= b_entry[15:0];
      b_im   <= b_entry[31:16];
      first6 <= in_first;
      last6  <= in_last;
      conj6  <= {in_conj_a, in_conj_b};
      store6 <= {in_shift, in_negate, in_ident, diag_here};
    end

  // ==========================================================================
  // Stage 7: products in carry-save form
  // ==========================================================================

  // Radix-4 Booth rows of x * y, negated when asked by flipping every digit,
  // sign-extended to 33 bits and reduced by a four-level carry-save tree. The
  // two halves sum to the product modulo 2^33, which is exact for the complex
  // sums of stage 8.
  function automatic logic [65:0] booth_product(input logic signed [15:0] x, input logic signed [15:0] y, input logic minus);
    logic [32:0] row [9];
    logic [32:0] level1 [6];
    logic [32:0] level2 [4];
    logic [32:0] level3 [3];
    logic [16:0] multiple;
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic        negative;
    row[8] = 33'd0;
    for (int k = 0; k < 8; k++) begin
      digit    = {y[2*k+1], y[2*k], k == 0 ? 1'b0 : y[2*k-1]};
      one      = digit[1] ^ digit[0];
      two      = digit == 3'b011 || digit == 3'b100;
      negative = digit[2] ^ minus;
      multiple = one ? 17'(x) : two ? {x, 1'b0} : 17'd0;
      row[k]   = (negative ? ~33'(signed'(multiple)) : 33'(signed'(multiple))) << (2 * k);
      row[8][2*k] = negative;
    end
    for (int t = 0; t < 3; t++) begin
      level1[2*t]   = row[3*t] ^ row[3*t+1] ^ row[3*t+2];
      level1[2*t+1] = ((row[3*t] & row[3*t+1]) | (row[3*t] & row[3*t+2]) | (row[3*t+1] & row[3*t+2])) << 1;
    end
    for (int t = 0; t < 2; t++) begin
      level2[2*t]   = level1[3*t] ^ level1[3*t+1] ^ level1[3*t+2];
      level2[2*t+1] = ((level1[3*t] & level1[3*t+1]) | (level1[3*t] & level1[3*t+2]) | (level1[3*t+1] & level1[3*t+2])) << 1;
    end
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];
    return {level3[0] ^ level3[1] ^ level3[2], ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1};
  endfunction

  logic [65:0] cs_rr;
  logic [65:0] cs_ii;
  logic [65:0] cs_ri;
  logic [65:0] cs_ir;
  logic        first7;
  logic        last7;
  logic [5:0]  store7;
  logic        minus_ii;
  logic        minus_ri;
  logic        minus_ir;

  // Conjugates enter as signs of whole products, so a Q part of -32768 is
  // never negated on its own.
  assign minus_ii = conj6[1] == conj6[0];
  assign minus_ri = conj6[0];
  assign minus_ir = conj6[1];

  always_ff @(posedge gclk)
    if (!rst_n)
      v7 <= 1'b0;
    else
      v7 <= v6;

  always_ff @(posedge gclk)
    if (v6) begin
      cs_rr  <= booth_product(a_re, b_re, 1'b0);
      cs_ii  <= booth_product(a_im, b_im, minus_ii);
      cs_ri  <= booth_product(a_re, b_im, minus_ri);
      cs_ir  <= booth_product(a_im, b_re, minus_ir);
      first7 <= first6;
      last7  <= last6;
      store7 <= store6;
    end

  // ==========================================================================
  // Stage 8: complex sum
  // ==========================================================================

  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic               first8;
  logic               last8;
  logic [5:0]         store8;

  always_ff @(posedge gclk)
    if (!rst_n)
      v8 <= 1'b0;
    else
      v8 <= v7;

  always_ff @(posedge gclk)
    if (v7) begin
      sum_re <= cs_rr[65:33] + cs_rr[32:0] + cs_ii[65:33] + cs_ii[32:0];
      sum_im <= cs_ri[65:33] + cs_ri[32:0] + cs_ir[65:33] + cs_ir[32:0];
      first8 <= first7;
      last8  <= last7;
      store8 <= store7;
    end

  // ==========================================================================
  // Stage 9: accumulate
  // ==========================================================================

  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic [5:0]         store9;

  always_ff @(posedge gclk)
    if (!rst_n)
      v9 <= 1'b0;
    else
      v9 <= v8 && last8;

  always_ff @(posedge gclk)
    if (v8) begin
      acc_re  <= first8 ? 40'(sum_re) : acc_re + 40'(sum_re);
      acc_im  <= first8 ? 40'(sum_im) : acc_im + 40'(sum_im);
      store9  <= store8;
    end

  // ==========================================================================
  // Stage 10: round to nearest, ties away from zero
  // ==========================================================================

  logic signed [28:0] quotient_re;
  logic signed [28:0] quotient_im;
  logic [1:0]         guard_re;
  logic [1:0]         guard_im;
  logic               round_up_re;
  logic               round_up_im;
  logic signed [28:0] scaled_re;
  logic signed [28:0] scaled_im;
  logic [3:0]         store10;

  // Quotient, half bit and sticky bit
  always_comb
    case (store9[5:4])
      SHIFT_GRAM: begin
        quotient_re = 29'(acc_re >>> 21);
        quotient_im = 29'(acc_im >>> 21);
        guard_re    = {acc_re[20], |acc_re[19:0]};
        guard_im    = {acc_im[20], |acc_im[19:0]};
      end
      SHIFT_INNER: begin
        quotient_re = 29'(acc_re >>> 12);
        quotient_im = 29'(acc_im >>> 12);
        guard_re    = {acc_re[11], |acc_re[10:0]};
        guard_im    = {acc_im[11], |acc_im[10:0]};
      end
      SHIFT_SERIES: begin
        quotient_re = 29'(acc_re >>> 14);
        quotient_im = 29'(acc_im >>> 14);
        guard_re    = {acc_re[13], |acc_re[12:0]};
        guard_im    = {acc_im[13], |acc_im[12:0]};
      end
      default: begin
        quotient_re = 29'(acc_re >>> 15);
        quotient_im = 29'(acc_im >>> 15);
        guard_re    = {acc_re[14], |acc_re[13:0]};
        guard_im    = {acc_im[14], |acc_im[13:0]};
      end
    endcase

  // The floor quotient is incremented above the half, and at exactly the half
  // only for a sum that is not negative, so no 40-bit bias add is needed.
  assign round_up_re = guard_re[1] && (!acc_re[39] || guard_re[0]);
  assign round_up_im = guard_im[1] && (!acc_im[39] || guard_im[0]);

  always_ff @(posedge gclk)
    if (!rst_n)
      v10 <= 1'b0;
    else
      v10 <= v9;

  always_ff @(posedge gclk)
    if (v9) begin
      scaled_re <= quotient_re + 29'(round_up_re);
      scaled_im <= quotient_im + 29'(round_up_im);
      store10   <= store9[3:0];
    end

  // ==========================================================================
  // Stage 11: negate, identity, saturate
  // ==========================================================================

  logic signed [29:0] flip_re;
  logic signed [29:0] flip_im;
  logic signed [29:0] ident_re;
  logic signed [29:0] total_re;
  logic signed [29:0] total_im;

  function automatic logic [15:0] saturate(input logic signed [29:0] x);
    if (x > 30'sd32767)
      return 16'h7fff;
    if (x < -30'sd32768)
      return 16'h8000;
    return x[15:0];
  endfunction

  // Negation is the one's complement plus a carry in, so each part needs a
  // single adder ahead of the saturation.
  assign flip_re  = store10[3] ? ~30'(scaled_re) : 30'(scaled_re);
  assign flip_im  = store10[3] ? ~30'(scaled_im) : 30'(scaled_im);
  assign ident_re = !store10[0] || store10[2:1] == IDENT_NONE ? 30'sd0 : store10[2:1] == IDENT_14 ? 30'sd16384 : 30'sd32768;
  assign total_re = flip_re + ident_re + 30'(store10[3]);
  assign total_im = flip_im + 30'(store10[3]);

  always_ff @(posedge gclk)
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= v10;

  always_ff @(posedge gclk)
    if (v10) begin
      out_res   <= {saturate(total_im), saturate(total_re)};
      out_plain <= {saturate(30'(scaled_im)), saturate(30'(scaled_re))};
    end

endmodule
