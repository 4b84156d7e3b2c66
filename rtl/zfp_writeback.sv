// ----------------------------------------------------------------------------
// zfp_writeback.sv: lane results to tiles, SRAMs and stream
// ----------------------------------------------------------------------------

module zfp_writeback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // output descriptors from the sequencer
  input  logic         desc_push,
  input  logic [28:0]  desc_data,
  output logic [3:0]   desc_count,
  output logic         wb_idle,

  // lane results
  input  logic         result_valid,
  input  logic [127:0] result_res,
  input  logic [127:0] result_plain,

  // register file write port 1 and read ports 1 to 3
  output logic         w1_en,
  output logic [5:0]   w1_addr,
  output logic [31:0]  w1_data,
  output logic         r1_en,
  output logic [5:0]   r1_addr,
  input  logic [31:0]  r1_data,
  output logic         r2_en,
  output logic [5:0]   r2_addr,
  input  logic [31:0]  r2_data,
  output logic         r3_en,
  output logic [5:0]   r3_addr,
  input  logic [31:0]  r3_data,

  // elimination unit
  input  logic         band_valid,
  input  logic [5:0]   band_addr,
  input  logic [31:0]  band_data,
  output logic         band_ready,
  output logic         zin_valid,
  output logic         zin_kind,
  output logic [3:0]   zin_index,
  output logic [31:0]  zin_data,

  // matrix writes and the reads they must avoid
  output logic         wr_en,
  output logic         wr_mat,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,
  input  logic         b_rd_en,
  input  logic [1:0]   b_rd_mac,
  input  logic         a_rd_en,
  input  logic [1:0]   a_rd_mac,
  input  logic         copy_en,

  // weight stream
  input  logic [7:0]   out_tag,
  input  logic [4:0]   out_users,
  input  logic [1:0]   out_terms,
  input  logic         out_pivot,
  output logic         push,
  output logic [127:0] push_data,
  output logic [15:0]  push_user,
  output logic         push_last,
  output logic         push_pivot
);

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [1:0] MAC_MAT0 = 2'd2;
  localparam logic [1:0] MAC_MAT1 = 2'd3;

  localparam logic [2:0] WB_SRAM   = 3'd1;
  localparam logic [2:0] WB_SRAM2  = 3'd2;
  localparam logic [2:0] WB_GRAM   = 3'd3;
  localparam logic [2:0] WB_TILE   = 3'd4;
  localparam logic [2:0] WB_STREAM = 3'd5;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gclk;

  zfp_clock_gate u_gate (
    .clk     (clk),
    .enable  (desc_push | desc_count != 4'd0 | !wb_idle | band_valid | !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  logic [28:0] desc_slot [8];
  logic [2:0]  desc_head;
  logic [2:0]  desc_tail;
  logic [28:0] head;

  always_ff @(posedge gclk)
    if (!rst_n) begin
      desc_head  <= 3'd0;
      desc_tail  <= 3'd0;
      desc_count <= 4'd0;
    end else begin
      if (desc_push)
        desc_tail <= desc_tail + 3'd1;
      if (result_valid)
        desc_head <= desc_head + 3'd1;
      desc_count <= desc_count + {3'd0, desc_push} - {3'd0, result_valid};
    end

  always_ff @(posedge gclk)
    if (desc_push)
      desc_slot[desc_tail] <= desc_data;

  // The head is registered and reloaded every cycle, so the decode of a result
  // starts from flip-flops. A descriptor is written at least twelve cycles
  // before its result arrives.
  always_ff @(posedge gclk)
    head <= desc_slot[result_valid ? desc_head + 3'd1 : desc_head];

  logic [2:0] head_kind;
  logic [1:0] head_mac;
  logic [7:0] head_addr;
  logic [7:0] head_aux;
  logic [1:0] head_pattern;
  logic [1:0] head_sub;
  logic       head_buf;
  logic       head_done;
  logic       head_first;
  logic       head_final;

  assign {head_kind, head_mac, head_addr, head_aux, head_pattern, head_sub, head_buf, head_done, head_first, head_final} = head;

  // ==========================================================================
  // Mirror of the Gram entries
  // ==========================================================================

  logic [127:0] mirror;

  always_comb
    for (int c = 0; c < 4; c++) begin
      mirror[32*c +: 16]      = result_plain[32*c +: 16];
      mirror[32*c + 16 +: 16] = result_plain[32*c + 16 +: 16] == 16'h8000 ? 16'h7fff : 16'h0000 - result_plain[32*c + 16 +: 16];
    end

  // ==========================================================================
  // Tile writer
  // ==========================================================================

  logic         tile_active;
  logic [2:0]   tile_step;
  logic         tile_gram;
  logic [1:0]   tile_pattern;
  logic [1:0]   tile_sub;
  logic         tile_buf;
  logic         tile_done;
  logic [7:0]   tile_aux;
  logic [127:0] tile_value;
  logic [127:0] tile_mirror;
  logic [3:0]   item_entry;
  logic [1:0]   item_lane;
  logic         item_mirror;
  logic         item_last;
  logic         tile_load;

  assign tile_load = result_valid && (head_kind == WB_GRAM || head_kind == WB_TILE);

  // Entry e = 4r + c of a tile holds row r, column c.
  always_comb begin
    item_entry  = 4'd0;
    item_lane   = 2'd0;
    item_mirror = 1'b0;
    item_last   = 1'b0;
    if (!tile_gram || tile_pattern == 2'd3) begin
      item_lane  = tile_step[1:0];
      item_entry = tile_gram ? {tile_step[1:0], tile_sub} : {tile_sub, tile_step[1:0]};
      item_last  = tile_step == 3'd3;
    end else
      case ({tile_pattern[1:0], tile_step})
        5'b00_000: {item_entry, item_lane, item_mirror} = {4'd0,  2'd0, 1'b0};
        5'b00_001: {item_entry, item_lane, item_mirror} = {4'd4,  2'd1, 1'b0};
        5'b00_010: {item_entry, item_lane, item_mirror} = {4'd8,  2'd2, 1'b0};
        5'b00_011: {item_entry, item_lane, item_mirror} = {4'd12, 2'd3, 1'b0};
        5'b00_100: {item_entry, item_lane, item_mirror} = {4'd1,  2'd1, 1'b1};
        5'b00_101: {item_entry, item_lane, item_mirror} = {4'd2,  2'd2, 1'b1};
        5'b00_110: {item_entry, item_lane, item_mirror, item_last} = {4'd3, 2'd3, 1'b1, 1'b1};
        5'b01_000: {item_entry, item_lane, item_mirror} = {4'd5,  2'd1, 1'b0};
        5'b01_001: {item_entry, item_lane, item_mirror} = {4'd9,  2'd2, 1'b0};
        5'b01_010: {item_entry, item_lane, item_mirror} = {4'd13, 2'd3, 1'b0};
        5'b01_011: {item_entry, item_lane, item_mirror} = {4'd6,  2'd2, 1'b1};
        5'b01_100: {item_entry, item_lane, item_mirror} = {4'd7,  2'd3, 1'b1};
        5'b01_101: {item_entry, item_lane, item_mirror, item_last} = {4'd15, 2'd0, 1'b0, 1'b1};
        5'b10_000: {item_entry, item_lane, item_mirror} = {4'd10, 2'd2, 1'b0};
        5'b10_001: {item_entry, item_lane, item_mirror} = {4'd14, 2'd3, 1'b0};
        5'b10_010: {item_entry, item_lane, item_mirror, item_last} = {4'd11, 2'd3, 1'b1, 1'b1};
        default:   item_last = 1'b1;
      endcase
  end

  logic readout_start;

  // The read-out takes its parameters now, because the next output may load
  // the tile writer in this same cycle.
  assign readout_start = tile_active && item_last && tile_done;

  always_ff @(posedge gclk)
    if (!rst_n) begin
      tile_active <= 1'b0;
      tile_step   <= 3'd0;
    end else begin
      if (tile_load) begin
        tile_active <= 1'b1;
        tile_step   <= 3'd0;
      end else if (tile_active) begin
        tile_step <= tile_step + 3'd1;
        if (item_last)
          tile_active <= 1'b0;
      end
    end

  always_ff @(posedge gclk)
    if (tile_load) begin
      tile_gram    <= head_kind == WB_GRAM;
      tile_pattern <= head_pattern;
      tile_sub     <= head_sub;
      tile_buf     <= head_buf;
      tile_done    <= head_done;
      tile_aux     <= head_aux;
      tile_value   <= head_kind == WB_GRAM ? result_plain : result_res;
      tile_mirror  <= mirror;
    end

  // ==========================================================================
  // Register file write port 1
  // ==========================================================================

  logic [31:0] item_value;
  logic [3:0]  item_row;
  logic [3:0]  item_col;

  assign item_value = item_mirror ? tile_mirror[32*item_lane +: 32] : tile_value[32*item_lane +: 32];
  assign band_ready = !tile_active;

  // The port is registered, so every write lands one cycle after its choice.
  always_ff @(posedge gclk)
    if (!rst_n)
      w1_en <= 1'b0;
    else
      w1_en <= tile_active || band_valid;

  always_ff @(posedge gclk)
    if (tile_active || band_valid) begin
      w1_addr <= tile_active ? {1'b1, tile_buf, item_entry} : band_addr;
      w1_data <= tile_active ? item_value : band_data;
    end

  // Diagonal and first sub-diagonal of the Gram go to the elimination unit.
  assign item_row  = {tile_aux[5:4], item_entry[3:2]};
  assign item_col  = {tile_aux[1:0], item_entry[1:0]};
  assign zin_valid = tile_active && tile_gram && !item_mirror && (item_row == item_col || item_row == item_col + 4'd1);
  assign zin_kind  = item_row != item_col;
  assign zin_index = item_row;
  assign zin_data  = item_value;

  // ==========================================================================
  // Tile read-out
  // ==========================================================================

  logic        readout_active;
  logic [1:0]  readout_word;
  logic [1:0]  readout_step;
  logic        readout_rows;
  logic        readout_buf;
  logic [7:0]  readout_base;
  logic        readout_mat;
  logic [95:0] readout_hold;
  logic        readout_push;
  logic [5:0]  readout_entry [4];

  always_comb
    for (int k = 0; k < 4; k++)
      readout_entry[k] = readout_rows ? {1'b1, readout_buf, readout_word, 2'(k)} : {1'b1, readout_buf, 2'(k), readout_word};

  // Step 3 waits for the last tile entry to pass the write register.
  assign r1_en   = readout_active && (readout_step == 2'd0 || readout_step == 2'd1);
  assign r1_addr = readout_step == 2'd0 ? readout_entry[0] : readout_entry[3];
  assign r2_en   = readout_active && readout_step == 2'd0;
  assign r2_addr = readout_entry[1];
  assign r3_en   = readout_active && readout_step == 2'd0;
  assign r3_addr = readout_entry[2];

  logic queue_room;
  logic direct_push;
  logic second_push;

  assign readout_push = readout_active && readout_step == 2'd2 && queue_room && !direct_push && !second_push;

  always_ff @(posedge gclk)
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_word   <= 2'd0;
      readout_step   <= 2'd0;
    end else if (readout_start) begin
      readout_active <= 1'b1;
      readout_word   <= 2'd0;
      readout_step   <= 2'd3;
    end else if (readout_active) begin
      if (readout_step != 2'd2)
        readout_step <= readout_step + 2'd1;
      else if (readout_push) begin
        readout_step <= 2'd0;
        readout_word <= readout_word + 2'd1;
        if (readout_word == 2'd3)
          readout_active <= 1'b0;
      end
    end

  always_ff @(posedge gclk)
    if (readout_start) begin
      readout_rows <= tile_gram;
      readout_buf  <= tile_buf;
      readout_base <= tile_aux;
      readout_mat  <= !tile_gram;
    end

  always_ff @(posedge gclk)
    if (readout_active && readout_step == 2'd1)
      readout_hold <= {r3_data, r2_data, r1_data};

  // ==========================================================================
  // Write queue
  // ==========================================================================

  logic         second_pending;
  logic         second_mat;
  logic [7:0]   second_addr;
  logic [127:0] second_data;

  assign direct_push = result_valid && (head_kind == WB_SRAM || head_kind == WB_SRAM2 || head_kind == WB_GRAM && head_pattern == 2'd3);
  assign second_push = second_pending;

  always_ff @(posedge gclk)
    if (!rst_n)
      second_pending <= 1'b0;
    else
      second_pending <= result_valid && head_kind == WB_SRAM2;

  always_ff @(posedge gclk)
    if (result_valid && head_kind == WB_SRAM2) begin
      second_mat  <= head_mac == MAC_MAT1;
      second_addr <= head_aux;
      second_data <= result_plain;
    end

  logic         push_any;
  logic         push_mat;
  logic [7:0]   push_addr;
  logic [127:0] push_word;

  always_comb begin
    push_any  = direct_push || second_push || readout_push;
    push_mat  = readout_mat;
    push_addr = readout_base + {4'd0, readout_word, 2'b00};
    push_word = {r1_data, readout_hold};
    if (second_push) begin
      push_mat  = second_mat;
      push_addr = second_addr;
      push_word = second_data;
    end
    if (direct_push) begin
      push_mat  = head_kind != WB_GRAM && head_mac == MAC_MAT1;
      push_addr = head_addr;
      push_word = head_kind == WB_GRAM ? mirror : result_res;
    end
  end

  logic [1:0]   queue_count;
  logic         queue_mat  [2];
  logic [7:0]   queue_addr [2];
  logic [127:0] queue_data [2];
  logic         pop;
  logic         head_free;
  logic [1:0]   queue_head_mac;
  logic [1:0]   after_pop;

  // A write waits while a read of its macro is under way in this cycle.
  assign queue_head_mac = queue_mat[0] ? MAC_MAT1 : MAC_MAT0;
  assign head_free      = !(b_rd_en && b_rd_mac == queue_head_mac) && !(a_rd_en && a_rd_mac == queue_head_mac) && !(copy_en && queue_mat[0]);
  assign pop        = queue_count != 2'd0 && head_free;
  assign after_pop  = queue_count - {1'b0, pop};
  assign queue_room = after_pop != 2'd2;

  always_ff @(posedge gclk)
    if (!rst_n)
      queue_count <= 2'd0;
    else
      queue_count <= after_pop + {1'b0, push_any};

  always_ff @(posedge gclk) begin
    if (pop) begin
      queue_mat[0]  <= queue_mat[1];
      queue_addr[0] <= queue_addr[1];
      queue_data[0] <= queue_data[1];
    end
    if (push_any) begin
      queue_mat[after_pop[0]]  <= push_mat;
      queue_addr[after_pop[0]] <= push_addr;
      queue_data[after_pop[0]] <= push_word;
    end
  end

  assign wr_en   = pop;
  assign wr_mat  = queue_mat[0];
  assign wr_addr = queue_addr[0];
  assign wr_data = queue_data[0];

  // ==========================================================================
  // Weight stream
  // ==========================================================================

  assign push       = result_valid && head_kind == WB_STREAM;
  assign push_data  = result_res;
  assign push_user  = {head_first, out_terms, out_users, out_tag};
  assign push_last  = head_final;
  assign push_pivot = out_pivot;

  assign wb_idle = !tile_active && !w1_en && !readout_active && queue_count == 2'd0 && !second_pending;

endmodule
