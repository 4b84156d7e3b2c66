// ----------------------------------------------------------------------------
// zfp_eru.sv: elimination and reciprocal unit
// ----------------------------------------------------------------------------

module zfp_eru (
  input  logic        clk,
  input  logic        rst_n,

  // subband
  input  logic        start,
  input  logic [4:0]  users,
  input  logic [2:0]  size_groups,

  // Gram entries
  input  logic        zin_valid,
  input  logic        zin_kind,
  input  logic [3:0]  zin_index,
  input  logic [31:0] zin_data,

  // band write
  output logic        band_valid,
  output logic [5:0]  band_addr,
  output logic [31:0] band_data,
  input  logic        band_ready,

  // status
  output logic [4:0]  steps_done,
  output logic        pivot_flag,
  output logic        busy
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int              PW          = 33;
  localparam logic [3:0]      LAST_PHASE  = 4'd14;
  localparam logic [15:0]     SEED_SLOPE  = 16'd30840;
  localparam logic [PW-1:0]   SEED_BASE   = 33'd1515814911;
  localparam logic [PW-1:0]   NR_TWO      = 33'd1073741824;
  localparam logic [PW-1:0]   BOOTH_BIAS  = 33'h155560000;
  localparam logic [14:0]     R_MAX       = 15'h7FFF;

  localparam logic [3:0]      OP_NONE     = 4'd0;
  localparam logic [3:0]      OP_L_I      = 4'd1;
  localparam logic [3:0]      OP_L_Q      = 4'd2;
  localparam logic [3:0]      OP_S_I      = 4'd3;
  localparam logic [3:0]      OP_S_Q      = 4'd4;
  localparam logic [3:0]      OP_D_I      = 4'd5;
  localparam logic [3:0]      OP_D_Q      = 4'd6;
  localparam logic [3:0]      OP_SEED     = 4'd7;
  localparam logic [3:0]      OP_MX0      = 4'd8;
  localparam logic [3:0]      OP_X0E      = 4'd9;
  localparam logic [3:0]      OP_X_I      = 4'd10;
  localparam logic [3:0]      OP_X_Q      = 4'd11;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [4:0]         size;
  logic [4:0]         real_limit;
  logic               running;
  logic               active;
  logic [3:0]         phase;
  logic [4:0]         step;
  logic [4:0]         next_step;
  logic               launch;
  logic               advance;
  logic               inputs_ready;
  logic [3:0]         encode_phase;
  logic               issue;
  logic [3:0]         next_op;

  logic               step_real;
  logic               step_l_zero;
  logic               step_s_ops;
  logic               step_x_ops;

  logic [15:0]        a_slot [4];
  logic [15:0]        c_slot_i [4];
  logic [15:0]        c_slot_q [4];
  logic [3:0]         a_valid;
  logic [3:0]         c_valid;

  logic signed [15:0] a_step;
  logic [15:0]        c_step_i;
  logic [15:0]        c_step_q;
  logic [15:0]        l_cur_i;
  logic [15:0]        l_cur_q;
  logic [15:0]        l_prev_i;
  logic [15:0]        l_prev_q;
  logic [14:0]        r_prev;
  logic [14:0]        r_prev2;
  logic [14:0]        r_prev3;
  logic [15:0]        d;
  logic [14:0]        m;
  logic [3:0]         n;
  logic               bad;
  logic [14:0]        x0;

  logic [15:0]        a_operand;
  logic               negate;
  logic [7:0]         booth_one;
  logic [7:0]         booth_two;
  logic [7:0]         booth_neg;
  logic [3:0]         op_s1;
  logic [3:0]         op_s2;
  logic [3:0]         op_p;
  logic               x_stage;
  logic               add_pivot;
  logic               add_product;
  logic               add_seed;
  logic               add_nr;
  logic               round_short;

  logic [7:0]         b_select;
  logic [16:0]        b_operand;
  logic [17:0]        b_single;
  logic [17:0]        b_double;
  logic [PW-1:0]      rows [9];
  logic [PW-1:0]      tree1 [6];
  logic [PW-1:0]      tree2 [4];
  logic [PW-1:0]      tree3 [3];
  logic [PW-1:0]      tree4 [2];
  logic [PW-1:0]      sum_vector;
  logic [PW-1:0]      carry_vector;
  logic [PW-1:0]      addend;
  logic [PW-1:0]      merge_sum;
  logic [PW-1:0]      merge_carry;
  logic [PW-1:0]      product;

  logic [21:0]        round_base;
  logic               round_half;
  logic               round_sticky;
  logic               round_up;
  logic [22:0]        rounded;
  logic [15:0]        rounded_sat;
  logic [17:0]        x_sum;
  logic [18:0]        x_total;
  logic [15:0]        x1;
  logic [14:0]        r_scaled;
  logic [14:0]        r_new;
  logic [3:0]         lead_zeros;

  logic [15:0]        s_hold_i;
  logic [15:0]        s_hold_q;
  logic [15:0]        x_hold;
  logic               s_pend;
  logic               x_pend;
  logic               x_older;
  logic               pick_x;
  logic               accept;

  // ==========================================================================
  // Carry-save and rounding functions
  // ==========================================================================

  function automatic logic [PW-1:0] csa_sum(input logic [PW-1:0] x,
                                            input logic [PW-1:0] y,
                                            input logic [PW-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [PW-1:0] csa_carry(input logic [PW-1:0] x,
                                              input logic [PW-1:0] y,
                                              input logic [PW-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [15:0] sat16(input logic [22:0] value);
    if (value[22:15] == {8{value[22]}})
      return value[15:0];
    return value[22] ? 16'h8000 : 16'h7FFF;
  endfunction

  function automatic logic [3:0] scheduled_op(input logic [3:0] p,
                                              input logic       s_ops,
                                              input logic       x_ops);
    case (p)
      4'd0:    return OP_L_I;
      4'd1:    return OP_L_Q;
      4'd2:    return s_ops ? OP_S_I : OP_NONE;
      4'd3:    return OP_D_I;
      4'd4:    return OP_D_Q;
      4'd5:    return s_ops ? OP_S_Q : OP_NONE;
      4'd8:    return OP_SEED;
      4'd10:   return OP_MX0;
      4'd12:   return OP_X0E;
      4'd13:   return x_ops ? OP_X_I : OP_NONE;
      4'd14:   return x_ops ? OP_X_Q : OP_NONE;
      default: return OP_NONE;
    endcase
  endfunction

  // ==========================================================================
  // Gram entry slots
  // ==========================================================================

  // Index i and i+4 share a slot. The sequencer sends i+4 only after step i
  // has started, and a launch copies its slot into the step registers.
  always_ff @(posedge clk) begin
    if (zin_valid && !zin_kind)
      a_slot[zin_index[1:0]] <= zin_data[15:0];
  end

  always_ff @(posedge clk) begin
    if (zin_valid && zin_kind) begin
      c_slot_i[zin_index[1:0]] <= zin_data[15:0];
      c_slot_q[zin_index[1:0]] <= zin_data[31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= '0;
      c_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (start || (launch && next_step[1:0] == 2'(k))) begin
          a_valid[k] <= 1'b0;
          c_valid[k] <= 1'b0;
        end
        if (zin_valid && !zin_kind && zin_index[1:0] == 2'(k))
          a_valid[k] <= 1'b1;
        if (zin_valid && zin_kind && zin_index[1:0] == 2'(k))
          c_valid[k] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Step control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start) begin
      size       <= {size_groups, 2'b00};
      real_limit <= (users < {size_groups, 2'b00}) ? users : {size_groups, 2'b00};
    end
  end

  assign next_step    = step + 5'd1;
  assign inputs_ready = (next_step >= real_limit)
                     || (a_valid[next_step[1:0]] && (next_step == 5'd0 || c_valid[next_step[1:0]]));

  // Steps run to N+1 so that s_(N-1) and x_(N-1) leave through the same path.
  assign launch = running
               && (!active || phase == LAST_PHASE)
               && next_step <= size + 5'd1
               && !s_pend
               && inputs_ready;

  // Hold phase 12 while x is unread. x_(i-2) lands after step i+1 may have
  // started, and its hold register has a single entry.
  assign advance = active && !(phase == 4'd12 && step_x_ops && x_pend);

  assign encode_phase = (!active || phase == LAST_PHASE) ? 4'd0
                      : advance                          ? phase + 4'd1
                      :                                    phase;
  assign issue   = launch || (advance && phase != LAST_PHASE);
  assign next_op = issue ? scheduled_op(encode_phase, step_s_ops, step_x_ops) : OP_NONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      active  <= 1'b0;
      phase   <= 4'd0;
      step    <= 5'h1F;
    end else if (start) begin
      running <= 1'b1;
      active  <= 1'b0;
      phase   <= 4'd0;
      step    <= 5'h1F;
    end else if (launch) begin
      active  <= 1'b1;
      phase   <= 4'd0;
      step    <= next_step;
    end else if (active) begin
      if (phase == LAST_PHASE) begin
        active <= 1'b0;
        if (step == size + 5'd1)
          running <= 1'b0;
      end else if (advance) begin
        phase <= phase + 4'd1;
      end
    end
  end

  // Step 0 has no c. It is cleared so that four-state simulation does not
  // carry an unknown product into d_0.
  always_ff @(posedge clk) begin
    if (launch) begin
      step_real   <= next_step < real_limit;
      step_l_zero <= next_step >= real_limit || next_step == 5'd0;
      step_s_ops  <= next_step >= 5'd2 && next_step <= size;
      step_x_ops  <= next_step >= 5'd2;
      a_step      <= a_slot[next_step[1:0]];
      c_step_i    <= (next_step == 5'd0) ? 16'd0 : c_slot_i[next_step[1:0]];
      c_step_q    <= (next_step == 5'd0) ? 16'd0 : c_slot_q[next_step[1:0]];
      l_prev_i    <= l_cur_i;
      l_prev_q    <= l_cur_q;
    end
  end

  // ==========================================================================
  // Multiplier, operand A encode
  // ==========================================================================

  always_comb begin
    case (encode_phase)
      4'd0:          a_operand = c_slot_i[next_step[1:0]];
      4'd1, 4'd4:    a_operand = c_step_q;
      4'd3:          a_operand = c_step_i;
      4'd2, 4'd13:   a_operand = l_prev_i;
      4'd5, 4'd14:   a_operand = l_prev_q;
      4'd8:          a_operand = SEED_SLOPE;
      4'd10:         a_operand = {1'b0, m};
      4'd12:         a_operand = {1'b0, x0};
      default:       a_operand = 16'd0;
    endcase
  end

  assign negate = encode_phase != 4'd0
               && encode_phase != 4'd1
               && encode_phase != 4'd12;

  // radix-4 booth digits, negated for subtracted products
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      logic high;
      logic mid;
      logic low;
      high = a_operand[2*j+1];
      mid  = a_operand[2*j];
      low  = (j == 0) ? 1'b0 : a_operand[2*j-1];
      booth_one[j] <= mid ^ low;
      booth_two[j] <= (high & !mid & !low) | (!high & mid & low);
      booth_neg[j] <= high ^ negate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_s1   <= OP_NONE;
      op_s2   <= OP_NONE;
      op_p    <= OP_NONE;
      x_stage <= 1'b0;
    end else if (start) begin
      op_s1   <= OP_NONE;
      op_s2   <= OP_NONE;
      op_p    <= OP_NONE;
      x_stage <= 1'b0;
    end else begin
      op_s1   <= next_op;
      op_s2   <= op_s1;
      op_p    <= op_s2;
      x_stage <= op_p == OP_X_Q;
    end
  end

  // ==========================================================================
  // Multiplier, stage 1: partial products to carry-save
  // ==========================================================================

  // operand B select, decoded one stage early
  always_ff @(posedge clk) begin
    b_select[0] <= next_op == OP_L_I || next_op == OP_L_Q || next_op == OP_S_I || next_op == OP_S_Q;
    b_select[1] <= next_op == OP_D_I;
    b_select[2] <= next_op == OP_D_Q;
    b_select[3] <= next_op == OP_SEED;
    b_select[4] <= next_op == OP_MX0;
    b_select[5] <= next_op == OP_X0E;
    b_select[6] <= next_op == OP_X_I;
    b_select[7] <= next_op == OP_X_Q;
  end

  assign b_operand = ({17{b_select[0]}} & {2'b00, r_prev})
                   | ({17{b_select[1]}} & {l_cur_i[15], l_cur_i})
                   | ({17{b_select[2]}} & {l_cur_q[15], l_cur_q})
                   | ({17{b_select[3]}} & {2'b00, m})
                   | ({17{b_select[4]}} & {2'b00, product[29:15]})
                   | ({17{b_select[5]}} & product[30:14])
                   | ({17{b_select[6]}} & {s_hold_i[15], s_hold_i})
                   | ({17{b_select[7]}} & {s_hold_q[15], s_hold_q});

  assign b_single = {b_operand[16], b_operand};
  assign b_double = {b_operand, 1'b0};

  // Each row is kept 18 bits wide with its sign bit inverted, and BOOTH_BIAS
  // removes the 2^17 that the inversion adds to every row. The +1 of a negated
  // row sits in the gap below the next row.
  for (genvar j = 0; j < 8; j++) begin : g_row
    logic [17:0] magnitude;
    logic [17:0] signed_row;
    logic [PW-1:0] carry_in;
    assign magnitude  = ({18{booth_one[j]}} & b_single) | ({18{booth_two[j]}} & b_double);
    assign signed_row = magnitude ^ {18{booth_neg[j]}};
    if (j == 0) begin : g_first
      assign carry_in = '0;
    end else begin : g_next
      assign carry_in = PW'(booth_neg[j-1]) << (2*j - 2);
    end
    assign rows[j] = (PW'({!signed_row[17], signed_row[16:0]}) << (2*j)) | carry_in;
  end

  assign rows[8] = BOOTH_BIAS | (PW'(booth_neg[7]) << 14);

  // 9 to 2 carry-save tree
  assign tree1[0] = csa_sum  (rows[0], rows[1], rows[2]);
  assign tree1[1] = csa_carry(rows[0], rows[1], rows[2]);
  assign tree1[2] = csa_sum  (rows[3], rows[4], rows[5]);
  assign tree1[3] = csa_carry(rows[3], rows[4], rows[5]);
  assign tree1[4] = csa_sum  (rows[6], rows[7], rows[8]);
  assign tree1[5] = csa_carry(rows[6], rows[7], rows[8]);

  assign tree2[0] = csa_sum  (tree1[0], tree1[1], tree1[2]);
  assign tree2[1] = csa_carry(tree1[0], tree1[1], tree1[2]);
  assign tree2[2] = csa_sum  (tree1[3], tree1[4], tree1[5]);
  assign tree2[3] = csa_carry(tree1[3], tree1[4], tree1[5]);

  assign tree3[0] = csa_sum  (tree2[0], tree2[1], tree2[2]);
  assign tree3[1] = csa_carry(tree2[0], tree2[1], tree2[2]);
  assign tree3[2] = tree2[3];

  assign tree4[0] = csa_sum  (tree3[0], tree3[1], tree3[2]);
  assign tree4[1] = csa_carry(tree3[0], tree3[1], tree3[2]);

  always_ff @(posedge clk) begin
    sum_vector   <= tree4[0];
    carry_vector <= tree4[1];
  end

  // ==========================================================================
  // Multiplier, stage 2: addend and carry-propagate add
  // ==========================================================================

  always_ff @(posedge clk) begin
    add_pivot   <= op_s1 == OP_D_I;
    add_product <= op_s1 == OP_D_Q || op_s1 == OP_X_Q;
    add_seed    <= op_s1 == OP_SEED;
    add_nr      <= op_s1 == OP_MX0;
    round_short <= op_s2 == OP_L_I || op_s2 == OP_L_Q;
  end

  assign addend = ({PW{add_pivot}}   & PW'({{2{a_step[15]}}, a_step, 15'd0}))
                | ({PW{add_product}} & product)
                | ({PW{add_seed}}    & SEED_BASE)
                | ({PW{add_nr}}      & NR_TWO);

  assign merge_sum   = csa_sum  (sum_vector, carry_vector, addend);
  assign merge_carry = csa_carry(sum_vector, carry_vector, addend);

  always_ff @(posedge clk) begin
    product <= merge_sum + merge_carry;
  end

  // ==========================================================================
  // Rounding of l, d, s and x
  // ==========================================================================

  always_comb begin
    if (round_short) begin
      round_base   = product[32:11];
      round_half   = product[10];
      round_sticky = |product[9:0];
    end else begin
      round_base   = {{4{product[32]}}, product[32:15]};
      round_half   = product[14];
      round_sticky = |product[13:0];
    end
  end

  assign round_up    = round_half && (!product[32] || round_sticky);
  assign rounded     = {round_base[21], round_base} + {22'd0, round_up};
  assign rounded_sat = sat16(rounded);

  always_ff @(posedge clk) begin
    case (op_p)
      OP_L_I:  l_cur_i  <= step_l_zero ? 16'd0 : rounded_sat;
      OP_L_Q:  l_cur_q  <= step_l_zero ? 16'd0 : rounded_sat;
      OP_S_I:  s_hold_i <= rounded_sat;
      OP_S_Q:  s_hold_q <= rounded_sat;
      OP_D_Q:  d        <= rounded_sat;
      OP_X_Q:  x_sum    <= rounded[17:0];
      default: ;
    endcase
  end

  assign x_total = {4'd0, r_prev3} + {x_sum[17], x_sum};

  always_ff @(posedge clk) begin
    if (x_stage)
      x_hold <= sat16({{4{x_total[18]}}, x_total});
  end

  // ==========================================================================
  // Reciprocal: normalize, seed, denormalize
  // ==========================================================================

  always_comb begin
    lead_zeros = 4'd14;
    for (int k = 0; k < 15; k++) begin
      if (d[k])
        lead_zeros = 4'(14 - k);
    end
  end

  always_ff @(posedge clk) begin
    m   <= d[14:0] << lead_zeros;
    n   <= lead_zeros;
    bad <= d[15] || d == 16'd0;
  end

  // x0 = 46258 - floor(30840 m / 2^15) comes out of the multiplier as
  // (46259 * 2^15 - 1 - 30840 m) / 2^15, which folds the floor into the add.
  always_ff @(posedge clk) begin
    if (op_p == OP_SEED)
      x0 <= product[29:15];
  end

  // x1 stays within 16327..32654 for every normalized m, so a left shift by
  // two or more always saturates.
  assign x1 = product[30:15];

  always_comb begin
    case (n)
      4'd0:    r_scaled = 15'((x1 + 16'd4) >> 3);
      4'd1:    r_scaled = 15'((x1 + 16'd2) >> 2);
      4'd2:    r_scaled = 15'((x1 + 16'd1) >> 1);
      4'd3:    r_scaled = x1[15] ? R_MAX : x1[14:0];
      4'd4:    r_scaled = (x1[15:14] != 2'b00) ? R_MAX : {x1[13:0], 1'b0};
      default: r_scaled = R_MAX;
    endcase
  end

  assign r_new = !step_real ? 15'd0
               : bad        ? R_MAX
               :              r_scaled;

  always_ff @(posedge clk) begin
    if (op_p == OP_X0E) begin
      r_prev  <= r_new;
      r_prev2 <= r_prev;
      r_prev3 <= r_prev2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pivot_flag <= 1'b0;
    else if (start)
      pivot_flag <= 1'b0;
    else if (op_p == OP_X0E && step_real && bad)
      pivot_flag <= 1'b1;
  end

  // ==========================================================================
  // Band write
  // ==========================================================================

  // s_(i-1) goes to entry 2i-3 during step i. x entries are written in order,
  // so the next one is always entry 2 steps_done.
  assign band_valid = s_pend || x_pend;
  assign pick_x     = x_pend && (!s_pend || x_older);
  assign band_addr  = pick_x ? {steps_done, 1'b0} : {step, 1'b0} - 6'd3;
  assign band_data  = pick_x ? {16'd0, x_hold} : {s_hold_q, s_hold_i};
  assign accept     = band_valid && band_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_pend     <= 1'b0;
      x_pend     <= 1'b0;
      x_older    <= 1'b0;
      steps_done <= 5'd0;
    end else if (start) begin
      s_pend     <= 1'b0;
      x_pend     <= 1'b0;
      x_older    <= 1'b0;
      steps_done <= 5'd0;
    end else begin
      if (accept && !pick_x)
        s_pend <= 1'b0;
      if (accept && pick_x) begin
        x_pend     <= 1'b0;
        steps_done <= (steps_done + 5'd1 == size) ? 5'd16 : steps_done + 5'd1;
      end
      if (op_p == OP_S_Q) begin
        s_pend  <= 1'b1;
        x_older <= x_pend;
      end
      if (x_stage) begin
        x_pend  <= 1'b1;
        x_older <= !s_pend;
      end
    end
  end

  assign busy = running
             || op_s1 != OP_NONE
             || op_s2 != OP_NONE
             || op_p != OP_NONE
             || x_stage
             || s_pend
             || x_pend;

endmodule
