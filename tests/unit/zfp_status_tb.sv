// ----------------------------------------------------------------------------
// zfp_status_tb.sv: unit bench for interrupt causes and counters
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module zfp_status_tb;

  `include "periph_check.svh"

  logic        clk = 1'b0;
  logic        clk_ctrl = 1'b0;
  logic        rst_n = 1'b0;
  logic        done_event = 1'b0;
  logic [7:0]  done_tag = '0;
  logic        drop_event = 1'b0;
  logic        pivot_event = 1'b0;
  logic        busy = 1'b0;
  logic        in_full = 1'b0;
  logic        out_pending = 1'b0;
  logic [2:0]  irq_clear = '0;
  logic [2:0]  irq_status;
  logic [15:0] done_count;
  logic [15:0] drop_count;
  logic [7:0]  last_tag;
  logic [7:0]  pivot_tag;
  logic [2:0]  status;

  zfp_status dut (.*);

  // control clock at half rate, rising edges aligned
  always #0.5085 clk = !clk;
  always @(posedge clk) clk_ctrl <= !clk_ctrl;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic [2:0]  model_irq = '0;
  logic [15:0] model_done = '0;
  logic [15:0] model_drop = '0;
  logic [7:0]  model_last = '0;
  logic [7:0]  model_pivot = '0;
  logic [2:0]  model_status = '0;
  logic [2:0]  clear_seen = '0;
  logic        reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen) begin
      check("irq_status", irq_status, model_irq);
      check("done_count", done_count, model_done);
      check("drop_count", drop_count, model_drop);
      check("last_tag", last_tag, model_last);
      check("pivot_tag", pivot_tag, model_pivot);
      check("status", status, model_status);
    end

    if (!rst_n) begin
      reset_seen   = 1'b1;
      model_irq    = '0;
      model_done   = '0;
      model_drop   = '0;
      model_last   = '0;
      model_pivot  = '0;
      model_status = '0;
      clear_seen   = '0;
    end else begin
      // a W1C acts once per write, on its first core edge, and loses to an event
      for (int i = 0; i < 3; i++)
        if (irq_clear[i] && !clear_seen[i])
          model_irq[i] = 1'b0;
      clear_seen = irq_clear;
      if (done_event) begin
        model_irq[0] = 1'b1;
        model_done++;
        model_last = done_tag;
      end
      if (drop_event) begin
        model_irq[1] = 1'b1;
        model_drop++;
      end
      if (pivot_event) begin
        model_irq[2] = 1'b1;
        model_pivot = done_tag;
      end
      model_status = {out_pending, in_full, busy};
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  // one core cycle of events, inputs change 0.1 ns after the edge
  task automatic events(input logic done, input logic drop, input logic pivot, input logic [7:0] tag);
    done_event  = done;
    drop_event  = drop;
    pivot_event = pivot;
    done_tag    = tag;
    @(posedge clk);
    #0.1;
    done_event  = 1'b0;
    drop_event  = 1'b0;
    pivot_event = 1'b0;
  endtask

  // W1C pulse as zfp_csr drives it: one control cycle from a control edge
  task automatic clear_bits(input logic [2:0] bits);
    @(posedge clk_ctrl);
    #0.1 irq_clear = bits;
    @(posedge clk_ctrl);
    #0.1 irq_clear = 3'b000;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic set_all();
    events(1'b1, 1'b1, 1'b1, 8'h5a);
    core_cycles(2);
  endtask

  // Event at a core offset from the clear pulse's first core edge:
  // -1 is the cycle before, 0 the same cycle, 1 and 2 the cycles after.
  task automatic clear_against_event(input int offset, input logic [2:0] bits, input logic [2:0] want);
    set_all();
    if (offset < 0) begin
      @(posedge clk_ctrl);
      #0.1;
      core_cycles(1);
      events(bits[0], bits[1], bits[2], 8'(offset + 8'h40));
      irq_clear = bits;
      core_cycles(2);
      irq_clear = 3'b000;
    end else begin
      @(posedge clk_ctrl);
      #0.1 irq_clear = bits;
      core_cycles(offset);
      events(bits[0], bits[1], bits[2], 8'(offset + 8'h40));
      if (offset < 2)
        core_cycles(1 - offset);
      irq_clear = 3'b000;
    end
    core_cycles(3);
    check("w1c_outcome", irq_status, want);
  endtask

  task automatic core_reset(input int cycles);
    #0.3 rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.2 rst_n = 1'b1;
    #0.1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (4) @(posedge clk);
    #0.2 rst_n = 1'b1;
    core_cycles(2);

    // single events and levels
    events(1'b1, 1'b0, 1'b0, 8'h11);
    events(1'b0, 1'b1, 1'b0, 8'h12);
    events(1'b1, 1'b0, 1'b1, 8'h13);
    busy = 1'b1;
    core_cycles(1);
    in_full = 1'b1;
    out_pending = 1'b1;
    core_cycles(1);
    busy = 1'b0;
    core_cycles(2);

    // back to back, and done with drop in one cycle
    repeat (5) events(1'b1, 1'b1, 1'b0, 8'($urandom));
    events(1'b0, 1'b1, 1'b0, 8'h00);
    events(1'b0, 1'b1, 1'b0, 8'h00);
    core_cycles(2);
    check("both_counted", {done_count, drop_count}, {16'd7, 16'd8});

    // W1C of each bit, then all
    for (int i = 0; i < 3; i++) begin
      set_all();
      clear_bits(3'(1 << i));
      core_cycles(2);
      check("w1c_single", irq_status, 3'b111 & ~3'(1 << i));
    end
    clear_bits(3'b111);
    core_cycles(2);
    check("w1c_all", irq_status, 3'b000);

    // W1C against an event before, in and after the clear's core edges
    clear_against_event(-1, 3'b011, 3'b100);
    clear_against_event(0, 3'b001, 3'b111);
    clear_against_event(0, 3'b100, 3'b111);
    clear_against_event(1, 3'b110, 3'b111);
    clear_against_event(2, 3'b111, 3'b111);

    // a clear held high clears once
    set_all();
    @(posedge clk_ctrl);
    #0.1 irq_clear = 3'b111;
    core_cycles(3);
    events(1'b1, 1'b1, 1'b1, 8'h77);
    core_cycles(4);
    irq_clear = 3'b000;
    core_cycles(2);
    check("held_clear_once", irq_status, 3'b111);

    // random events and clears on both clock phases
    for (int n = 0; n < 400; n++) begin
      if ($urandom_range(3, 0) == 0) begin
        fork
          clear_bits(3'($urandom));
          events($urandom_range(1, 0), $urandom_range(1, 0), $urandom_range(1, 0), 8'($urandom));
        join
      end else begin
        events($urandom_range(1, 0), $urandom_range(1, 0), $urandom_range(1, 0), 8'($urandom));
        busy        = $urandom_range(1, 0);
        in_full     = $urandom_range(1, 0);
        out_pending = $urandom_range(1, 0);
      end
    end

    // counters wrap at 2^16
    core_reset(2);
    repeat (65537) events(1'b1, 1'b1, 1'b0, 8'h99);
    core_cycles(2);
    check("wrap", {done_count, drop_count}, {16'd1, 16'd1});

    // core reset in mid-activity, event in the first cycle after release
    fork
      repeat (20) events(1'b1, 1'b1, 1'b1, 8'($urandom));
      begin
        core_cycles(7);
        core_reset(3);
      end
    join
    events(1'b1, 1'b0, 1'b0, 8'hab);
    core_reset(1);
    core_cycles(1);
    check("after_reset", {irq_status, done_count, drop_count, last_tag, pivot_tag}, '0);
    events(1'b1, 1'b1, 1'b1, 8'hcd);
    core_cycles(1);
    check("first_after_reset", {irq_status, done_count, drop_count, last_tag, pivot_tag},
          {3'b111, 16'd1, 16'd1, 8'hcd, 8'hcd});

    finish_bench("zfp_status");
  end

  initial begin
    #1ms;
    $display("FAIL watchdog");
    error_count++;
    finish_bench("zfp_status");
  end

endmodule
