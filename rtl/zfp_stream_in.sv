// ----------------------------------------------------------------------------
// zfp_stream_in.sv: channel stream intake and buffer control
// ----------------------------------------------------------------------------

module zfp_stream_in (
  input  logic         clk,
  input  logic         rst_n,

  // channel stream
  input  logic         ch_tvalid,
  output logic         ch_tready,
  input  logic [127:0] ch_tdata,
  input  logic [15:0]  ch_tuser,
  input  logic         ch_tlast,

  // channel buffer write
  output logic         chan_we,
  output logic         chan_wbuf,
  output logic [7:0]   chan_waddr,
  output logic [127:0] chan_wdata,

  // committed subband
  output logic         sb_valid,
  output logic         sb_buf,
  output logic [7:0]   sb_tag,
  output logic [4:0]   sb_users,
  output logic [1:0]   sb_terms,
  input  logic         sb_release,

  // events and status
  output logic         drop_event,
  output logic         in_full,
  output logic         write_active
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic         accept;
  logic         commit;
  logic         drop;

  logic [1:0]   buffer_busy;
  logic [1:0]   buffer_committed;
  logic         write_pointer;
  logic         read_pointer;

  logic         packet_open;
  logic         overrun;
  logic [7:0]   accept_count;
  logic [1:0]   last_group;
  logic [4:0]   packet_users;
  logic         packet_invalid;
  logic         first_invalid;
  logic         invalid_now;
  logic         packet_ok;
  logic         at_last_index;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [14:0]  beat_user;
  logic [7:0]   beat_index;
  logic         beat_first;
  logic         beat_write;
  logic         beat_commit;
  logic         beat_buffer;

  logic [3:0]   entry_keep;
  logic         chan_commit;

  logic [7:0]   buffer_tag   [2];
  logic [4:0]   buffer_users [2];
  logic [1:0]   buffer_terms [2];

  // ==========================================================================
  // Buffer state
  // ==========================================================================

  assign ch_tready = !buffer_busy[write_pointer] && rst_n;
  assign accept    = ch_tvalid && ch_tready;

  // A buffer is busy from the accepted TLAST of its packet, so the next beat
  // already sees the other buffer, and committed once its last beat is written.
  always_ff @(posedge clk)
    if (!rst_n) begin
      buffer_busy      <= 2'b00;
      buffer_committed <= 2'b00;
      write_pointer    <= 1'b0;
      read_pointer     <= 1'b0;
    end else begin
      if (sb_release) begin
        buffer_busy[read_pointer]      <= 1'b0;
        buffer_committed[read_pointer] <= 1'b0;
        read_pointer                   <= !read_pointer;
      end
      if (commit) begin
        buffer_busy[write_pointer] <= 1'b1;
        write_pointer              <= !write_pointer;
      end
      if (chan_commit)
        buffer_committed[chan_wbuf] <= 1'b1;
    end

  // ==========================================================================
  // Packet tracking at the port
  // ==========================================================================

  // range check of the first beat, one cycle after it is accepted
  assign first_invalid = beat_user[12:8] < 5'd4 || beat_user[12:8] > 5'd16 || beat_user[14:13] == 2'd0;
  assign invalid_now   = beat_valid && beat_first ? first_invalid : packet_invalid;

  // Before the first beat's fields are loaded the count is below 63, so a
  // stale last_group can never match.
  assign at_last_index = accept_count == {last_group, 6'h3f};
  assign packet_ok     = !overrun && !invalid_now;

  assign commit = accept && ch_tlast && at_last_index && packet_ok;
  assign drop   = accept && ch_tlast && !(at_last_index && packet_ok);

  always_ff @(posedge clk)
    if (!rst_n) begin
      packet_open  <= 1'b0;
      overrun      <= 1'b0;
      accept_count <= 8'd0;
    end else if (accept) begin
      if (ch_tlast) begin
        packet_open  <= 1'b0;
        overrun      <= 1'b0;
        accept_count <= 8'd0;
      end else begin
        packet_open  <= 1'b1;
        accept_count <= accept_count + 8'd1;
        if (at_last_index)
          overrun <= 1'b1;
      end
    end

  // packet fields from the first beat
  always_ff @(posedge clk)
    if (beat_valid && beat_first) begin
      packet_invalid <= first_invalid;
      packet_users   <= beat_user[12:8];
      last_group     <= 2'(({1'b0, beat_user[12:8]} - 6'd1) >> 2);
    end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  always_ff @(posedge clk)
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;

  always_ff @(posedge clk)
    if (accept) begin
      beat_data   <= ch_tdata;
      beat_user   <= ch_tuser[14:0];
      beat_index  <= accept_count;
      beat_first  <= !packet_open;
      beat_write  <= !packet_open || packet_ok;
      beat_commit <= commit;
      beat_buffer <= write_pointer;
    end

  always_ff @(posedge clk)
    if (!rst_n)
      drop_event <= 1'b0;
    else
      drop_event <= drop;

  // ==========================================================================
  // Buffer write registers
  // ==========================================================================

  // entries of users K and above in the last group
  always_comb
    for (int c = 0; c < 4; c++)
      entry_keep[c] = beat_first || {1'b0, beat_index[7:6], 2'(c)} < packet_users;

  always_ff @(posedge clk)
    if (!rst_n) begin
      chan_we     <= 1'b0;
      chan_commit <= 1'b0;
    end else begin
      chan_we     <= beat_valid && beat_write && !(beat_first && first_invalid);
      chan_commit <= beat_valid && beat_commit;
    end

  always_ff @(posedge clk)
    if (beat_valid) begin
      chan_wbuf  <= beat_buffer;
      chan_waddr <= beat_index;
      for (int c = 0; c < 4; c++)
        chan_wdata[32*c +: 32] <= entry_keep[c] ? beat_data[32*c +: 32] : 32'd0;
    end

  assign write_active = chan_we;

  // ==========================================================================
  // Committed subband
  // ==========================================================================

  always_ff @(posedge clk)
    if (beat_valid && beat_first) begin
      buffer_tag[beat_buffer]   <= beat_user[7:0];
      buffer_users[beat_buffer] <= beat_user[12:8];
      buffer_terms[beat_buffer] <= beat_user[14:13];
    end

  assign sb_valid = buffer_committed[read_pointer];
  assign sb_buf   = read_pointer;
  assign sb_tag   = buffer_tag[read_pointer];
  assign sb_users = buffer_users[read_pointer];
  assign sb_terms = buffer_terms[read_pointer];
  assign in_full  = buffer_committed[0] && buffer_committed[1];

endmodule
