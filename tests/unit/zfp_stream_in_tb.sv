// ----------------------------------------------------------------------------
// zfp_stream_in_tb.sv: unit bench for the channel stream intake
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module zfp_stream_in_tb;

  `include "periph_check.svh"

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ch_tvalid = 1'b0;
  logic         ch_tready;
  logic [127:0] ch_tdata = '0;
  logic [15:0]  ch_tuser = '0;
  logic         ch_tlast = 1'b0;
  logic         chan_we;
  logic         chan_wbuf;
  logic [7:0]   chan_waddr;
  logic [127:0] chan_wdata;
  logic         sb_valid;
  logic         sb_buf;
  logic [7:0]   sb_tag;
  logic [4:0]   sb_users;
  logic [1:0]   sb_terms;
  logic         sb_release = 1'b0;
  logic         drop_event;
  logic         in_full;
  logic         write_active;

  zfp_stream_in dut (.*);

  always #0.5085 clk = !clk;

  // ==========================================================================
  // Channel buffers
  // ==========================================================================

  logic [127:0] buffer_memory [2][256];

  always @(posedge clk)
    if (chan_we)
      buffer_memory[chan_wbuf][chan_waddr] <= chan_wdata;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic [127:0] packet_data [$];
  logic [15:0]  packet_first_user;
  logic [7:0]   expected_tag [$];
  logic [4:0]   expected_users [$];
  logic [1:0]   expected_terms [$];
  logic         expected_buffer [$];
  logic [127:0] expected_beats [$];
  int           held = 0;
  int           visible = 0;
  int           visible_at [$];
  logic         commit_buffer = 1'b0;
  logic         visible_buffer [2];
  logic         drop_expected = 1'b0;
  int           drops_seen = 0;
  int           drops_expected = 0;
  int           commits = 0;
  longint       cycle = 0;
  logic         reset_seen = 1'b0;

  function automatic logic [127:0] masked(input logic [127:0] beat, input int index, input int users);
    logic [127:0] result;
    result = beat;
    for (int c = 0; c < 4; c++)
      if (4 * (index / 64) + c >= users)
        result[32*c +: 32] = '0;
    return result;
  endfunction

  task automatic end_of_packet();
    int users;
    int terms;
    int groups;
    users  = packet_first_user[12:8];
    terms  = packet_first_user[14:13];
    groups = (users + 3) / 4;
    if (users >= 4 && users <= 16 && terms != 0 && packet_data.size() == 64 * groups) begin
      expected_tag.push_back(packet_first_user[7:0]);
      expected_users.push_back(users);
      expected_terms.push_back(terms);
      expected_buffer.push_back(commit_buffer);
      foreach (packet_data[i])
        expected_beats.push_back(masked(packet_data[i], i, users));
      visible_at.push_back(cycle + 3);
      commit_buffer = !commit_buffer;
      held++;
      commits++;
    end else begin
      drop_expected = 1'b1;
      drops_expected++;
    end
    packet_data.delete();
  endtask

  // ==========================================================================
  // Sequencer model
  // ==========================================================================

  typedef enum {SEQ_IDLE, SEQ_BUSY, SEQ_RELEASE} seq_state_t;

  seq_state_t seq_state = SEQ_IDLE;
  int         seq_delay = 0;
  int         seq_hold_max = 12;
  int         read_buffer = 0;

  task automatic serve_subband();
    int beats;
    check("sb_spurious", expected_tag.size() == 0, 1'b0);
    if (expected_tag.size() == 0)
      return;
    check("sb_buf", sb_buf, expected_buffer.pop_front());
    check("sb_tag", sb_tag, expected_tag.pop_front());
    check("sb_users", sb_users, expected_users[0]);
    check("sb_terms", sb_terms, expected_terms.pop_front());
    beats = 64 * ((expected_users.pop_front() + 3) / 4);
    for (int i = 0; i < beats; i++)
      check("buffer_data", buffer_memory[sb_buf][i], expected_beats.pop_front());
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;

    // visibility of committed subbands
    while (visible_at.size() > 0 && visible_at[0] <= cycle) begin
      void'(visible_at.pop_front());
      visible++;
    end

    // outputs against the model, once reset has acted
    if (reset_seen) begin
      check("ready", ch_tready, rst_n && held < 2);
      check("sb_valid", sb_valid, visible > 0);
      check("in_full", in_full, visible == 2);
      check("drop_event", drop_event, drop_expected);
      check("write_active", write_active, chan_we);
      if (chan_we) begin
        check("write_target", visible == 2 || (visible == 1 && chan_wbuf == read_buffer), 1'b0);
    end
      if (drop_event)
        drops_seen++;
    end
    drop_expected = 1'b0;

    if (!rst_n) begin
      reset_seen = 1'b1;
      packet_data.delete();
      expected_tag.delete();
      expected_users.delete();
      expected_terms.delete();
      expected_buffer.delete();
      expected_beats.delete();
      visible_at.delete();
      held          = 0;
      visible       = 0;
      commit_buffer = 1'b0;
      read_buffer   = 0;
      seq_state     = SEQ_IDLE;
      sb_release   <= 1'b0;
    end else begin
      // accepted beat
      if (ch_tvalid && ch_tready) begin
        if (packet_data.size() == 0)
          packet_first_user = ch_tuser;
        packet_data.push_back(ch_tdata);
        if (ch_tlast)
          end_of_packet();
      end

      // sequencer
      case (seq_state)
        SEQ_IDLE:
          if (sb_valid) begin
            serve_subband();
            seq_delay = $urandom_range(seq_hold_max, 0);
            seq_state = SEQ_BUSY;
          end
        SEQ_BUSY:
          if (seq_delay == 0) begin
            sb_release <= 1'b1;
            seq_state = SEQ_RELEASE;
          end else begin
            seq_delay--;
          end
        SEQ_RELEASE: begin
          sb_release <= 1'b0;
          held--;
          visible--;
          read_buffer = 1 - read_buffer;
          seq_state = SEQ_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Source
  // ==========================================================================

  int gap_max = 0;

  // inputs change 0.1 ns after the edge, handshakes are read at the edge
  task automatic send_beat(input logic [127:0] data, input logic [15:0] user, input logic last);
    int   gap;
    logic taken;
    gap = $urandom_range(gap_max, 0);
    if (gap_max > 0 && $urandom_range(3, 0) != 0)
      gap = 0;
    ch_tvalid = 1'b0;
    repeat (gap) begin
      @(posedge clk);
      #0.1;
    end
    ch_tvalid = 1'b1;
    ch_tdata  = data;
    ch_tuser  = user;
    ch_tlast  = last;
    do begin
      @(posedge clk);
      taken = ch_tready;
      #0.1;
    end while (!taken);
    ch_tvalid = 1'b0;
  endtask

  // Length is the beat count; user and terms go into the first beat only,
  // later beats carry random TUSER.
  task automatic send_packet(input int users, input int terms, input int length, input logic [7:0] tag);
    logic [15:0] user;
    for (int i = 0; i < length; i++) begin
      user = (i == 0) ? {1'b0, 2'(terms), 5'(users), tag} : 16'($urandom);
      send_beat({$urandom, $urandom, $urandom, $urandom}, user, i == length - 1);
    end
  endtask

  task automatic send_good(input int users, input int terms);
    send_packet(users, terms, 64 * ((users + 3) / 4), 8'($urandom));
  endtask

  task automatic idle(input int cycles);
    ch_tvalid = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic wait_drained();
    int limit;
    limit = 0;
    while ((held > 0 || expected_tag.size() > 0) && limit < 2000) begin
      @(posedge clk);
      limit++;
    end
    repeat (4) @(posedge clk);
    #0.1;
  endtask

  // asynchronous assertion between edges, release after some cycles
  task automatic core_reset(input int cycles);
    #0.3 rst_n = 1'b0;
    #0.01;
    check("ready_at_assert", ch_tready, 1'b0);
    repeat (cycles) @(posedge clk);
    #0.2 rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // source valid during reset, first beat in the first cycle after release
    ch_tvalid = 1'b1;
    ch_tdata  = {4{32'h1357_9bdf}};
    ch_tuser  = {1'b0, 2'd2, 5'd16, 8'h11};
    repeat (4) @(posedge clk);
    #0.2 rst_n = 1'b1;
    @(posedge clk);
    check("ready_after_reset", ch_tready, 1'b1);
    check("first_beat_taken", ch_tvalid && ch_tready, 1'b1);
    #0.1;
    for (int i = 1; i < 256; i++)
      send_beat({$urandom, $urandom, $urandom, $urandom}, 16'($urandom), i == 255);

    // every user count, back to back, slow sequencer fills both buffers
    seq_hold_max = 300;
    for (int users = 4; users <= 16; users++)
      send_good(users, 1 + users % 3);
    wait_drained();
    seq_hold_max = 12;

    // malformed packets back to back with good ones
    send_packet(16, 2, 1, 8'h21);
    send_good(5, 1);
    send_packet(4, 1, 63, 8'h22);
    send_packet(4, 1, 65, 8'h23);
    send_good(4, 3);
    send_packet(9, 2, 191, 8'h24);
    send_packet(16, 3, 256 + 300, 8'h25);
    send_good(16, 2);
    send_packet(3, 1, 64, 8'h26);
    send_packet(0, 2, 64, 8'h27);
    send_packet(17, 2, 320, 8'h28);
    send_packet(17, 2, 64, 8'h2b);
    send_packet(21, 1, 128, 8'h2c);
    send_packet(16, 2, 512, 8'h2d);
    send_packet(6, 3, 128 + 256, 8'h2e);
    send_packet(31, 1, 64, 8'h29);
    send_packet(8, 0, 128, 8'h2a);
    send_good(13, 3);
    wait_drained();

    // resets in mid-transfer
    fork
      send_good(16, 2);
      begin
        repeat (100) @(posedge clk);
        core_reset(3);
      end
    join
    idle(2);
    send_good(8, 1);
    seq_hold_max = 400;
    send_good(12, 2);
    send_good(12, 2);
    fork
      send_good(12, 2);
      begin
        repeat (40) @(posedge clk);
        core_reset(2);
      end
    join
    seq_hold_max = 12;
    wait_drained();
    fork
      send_good(4, 1);
      begin
        wait (ch_tvalid && ch_tready && ch_tlast);
        @(posedge clk);
        core_reset(1);
      end
    join
    wait_drained();

    // random traffic with gaps
    gap_max = 4;
    for (int n = 0; n < 60; n++) begin
      int kind;
      int users;
      kind  = $urandom_range(9, 0);
      users = $urandom_range(16, 4);
      case (kind)
        0:       send_packet(users, 2, $urandom_range(64 * ((users + 3) / 4) - 1, 1), 8'(n));
        1:       send_packet(users, 2, 64 * ((users + 3) / 4) + $urandom_range(70, 1), 8'(n));
        2:       send_packet($urandom_range(1, 0) ? $urandom_range(3, 0) : $urandom_range(31, 17), 1, 64, 8'(n));
        3:       send_packet(users, 0, 64 * ((users + 3) / 4), 8'(n));
        default: send_good(users, $urandom_range(3, 1));
      endcase
      if (n == 30)
        fork
          core_reset(2);
        join_none
    end
    idle(1);
    wait_drained();

    check("drop_count", drops_seen, drops_expected);
    check("commits_seen", commits >= 40, 1'b1);
    finish_bench("zfp_stream_in");
  end

  initial begin
    #2ms;
    $display("FAIL watchdog");
    error_count++;
    finish_bench("zfp_stream_in");
  end

endmodule
