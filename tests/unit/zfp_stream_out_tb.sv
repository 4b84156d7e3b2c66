// ----------------------------------------------------------------------------
// zfp_stream_out_tb.sv: unit bench for the weight FIFO and stream
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module zfp_stream_out_tb;

  `include "periph_check.svh"

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         push = 1'b0;
  logic [127:0] push_data = '0;
  logic [15:0]  push_user = '0;
  logic         push_last = 1'b0;
  logic         push_pivot = 1'b0;
  logic [3:0]   free_count;
  logic         wt_tvalid;
  logic         wt_tready = 1'b0;
  logic [127:0] wt_tdata;
  logic [15:0]  wt_tuser;
  logic         wt_tlast;
  logic         done_event;
  logic [7:0]   done_tag;
  logic         pivot_event;
  logic         empty;

  zfp_stream_out dut (.*);

  always #0.5085 clk = !clk;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic [145:0] queue [$];
  logic [145:0] head;
  logic         reset_seen = 1'b0;
  logic         hold_expected = 1'b0;
  logic [144:0] hold_value;
  logic         done_expected = 1'b0;
  logic         pivot_expected = 1'b0;
  logic [7:0]   tag_expected;
  logic         gate_expected;
  logic         gate_checked;
  int           beats_out = 0;
  int           subbands_out = 0;
  int           pushes = 0;

  always @(posedge clk) begin
    // gate state for this edge, from the values before it
    gate_expected = !empty || push || !rst_n || scan_en;
    gate_checked  = reset_seen;

    if (reset_seen) begin
      check("free_count", free_count, 8 - queue.size());
      check("empty", empty, queue.size() == 0);
      check("done_event", done_event, done_expected);
      check("pivot_event", pivot_event, pivot_expected);
      if (done_expected)
        check("done_tag", done_tag, tag_expected);
      if (hold_expected && rst_n) begin
        check("valid_held", wt_tvalid, 1'b1);
        check("data_held", {wt_tlast, wt_tuser, wt_tdata}, hold_value);
      end
      if (!rst_n)
        check("valid_in_reset", wt_tvalid, 1'b0);
      check("no_overflow", push && queue.size() == 8 && !(wt_tvalid && wt_tready), 1'b0);
    end

    done_expected  = 1'b0;
    pivot_expected = 1'b0;
    hold_expected  = wt_tvalid && !wt_tready;
    hold_value     = {wt_tlast, wt_tuser, wt_tdata};

    if (!rst_n) begin
      reset_seen = 1'b1;
      queue.delete();
    end else begin
      if (wt_tvalid && wt_tready) begin
        head = queue.pop_front();
        check("beat", {wt_tlast, wt_tuser, wt_tdata}, head[144:0]);
        beats_out++;
        if (wt_tlast) begin
          done_expected  = 1'b1;
          pivot_expected = head[145];
          tag_expected   = head[135:128];
          subbands_out++;
        end
      end
      if (push) begin
        queue.push_back({push_pivot, push_last, push_user, push_data});
        pushes++;
      end
    end

    #0.01;
    if (gate_checked)
      check("gate", dut.fifo_clk, gate_expected);
  end

  // ==========================================================================
  // Producer and consumer
  // ==========================================================================

  int push_percent = 100;
  int ready_percent = 100;
  int stall_at_last = 0;

  // pushes only what free_count allows, counting the push in flight
  task automatic send_subband(input logic [7:0] tag, input int beats, input logic pivot);
    int i;
    i = 0;
    while (i < beats) begin
      @(posedge clk);
      if (int'(free_count) - int'(push) > 0 && $urandom_range(99, 0) < push_percent) begin
        #0.1;
        push       = 1'b1;
        push_data  = {$urandom, $urandom, $urandom, $urandom};
        push_user  = {i == 0, 3'd0, 4'($urandom), tag};
        push_last  = i == beats - 1;
        push_pivot = pivot;
        i++;
      end else begin
        #0.1 push = 1'b0;
      end
    end
    @(posedge clk);
    #0.1 push = 1'b0;
  endtask

  always @(posedge clk) begin
    #0.1;
    if (stall_at_last > 0 && wt_tvalid && wt_tlast) begin
      wt_tready = 1'b0;
      stall_at_last--;
      if (stall_at_last == 0)
        wt_tready = 1'b1;
    end else begin
      wt_tready = $urandom_range(99, 0) < ready_percent;
    end
  end

  task automatic wait_empty();
    int limit;
    limit = 0;
    while (queue.size() > 0 && limit < 5000) begin
      @(posedge clk);
      limit++;
    end
    repeat (3) @(posedge clk);
  endtask

  task automatic core_reset(input int cycles);
    #0.3 rst_n = 1'b0;
    #0.01;
    check("valid_at_assert", wt_tvalid, 1'b0);
    repeat (cycles) @(posedge clk);
    #0.2 rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int start_beats;

    repeat (3) @(posedge clk);
    #0.2 rst_n = 1'b1;
    @(posedge clk);
    check("free_after_reset", free_count, 4'd8);
    check("valid_after_reset", wt_tvalid, 1'b0);

    // first subband straight after reset, full rate both sides
    send_subband(8'h01, 64, 1'b0);
    wait_empty();

    // full rate: one beat a cycle once the pipe has filled
    fork
      send_subband(8'h02, 256, 1'b1);
      begin
        repeat (10) @(posedge clk);
        start_beats = beats_out;
        repeat (100) @(posedge clk);
        check("full_rate", beats_out - start_beats, 100);
      end
    join
    wait_empty();

    // stalls on the consumer, FIFO full, pivot flags
    ready_percent = 30;
    send_subband(8'h03, 128, 1'b1);
    send_subband(8'h04, 64, 1'b0);
    wait_empty();
    ready_percent = 0;
    send_subband(8'h05, 8, 1'b1);
    repeat (20) @(posedge clk);
    check("full_holds", free_count, 4'd0);
    ready_percent = 100;
    wait_empty();

    // wt_tready low across the last beat, gate must stay open
    stall_at_last = 12;
    send_subband(8'h06, 64, 1'b0);
    wait_empty();
    stall_at_last = 0;

    // idle gap, gate closed
    repeat (20) @(posedge clk);
    check("idle_closed", dut.fifo_clk === 1'b0 && empty, 1'b1);
    send_subband(8'h07, 64, 1'b1);
    wait_empty();

    // random both sides
    push_percent  = 60;
    ready_percent = 70;
    for (int n = 0; n < 12; n++)
      send_subband(8'(8'h10 + n), 64 * $urandom_range(4, 1), $urandom_range(1, 0));
    wait_empty();

    // core reset in mid-frame, then a new frame
    fork
      send_subband(8'h20, 256, 1'b0);
      begin
        repeat (90) @(posedge clk);
        core_reset(3);
      end
    join
    wait_empty();
    send_subband(8'h21, 64, 1'b1);
    wait_empty();

    // reset while full and stalled
    ready_percent = 0;
    send_subband(8'h22, 8, 1'b0);
    core_reset(2);
    ready_percent = 100;
    @(posedge clk);
    check("free_after_full_reset", free_count, 4'd8);
    send_subband(8'h23, 64, 1'b1);
    wait_empty();

    // scan enable opens the gate
    #0.1 scan_en = 1'b1;
    repeat (3) @(posedge clk);
    #0.1 scan_en = 1'b0;
    repeat (3) @(posedge clk);

    check("subbands", subbands_out >= 18, 1'b1);
    finish_bench("zfp_stream_out");
  end

  initial begin
    #1ms;
    $display("FAIL watchdog");
    error_count++;
    finish_bench("zfp_stream_out");
  end

endmodule
