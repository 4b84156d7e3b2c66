// ----------------------------------------------------------------------------
// zfp_csr_tb.sv: unit bench for the AXI4-Lite control registers
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module zfp_csr_tb;

  `include "periph_check.svh"

  // ==========================================================================
  // Clocks, resets and the two blocks
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_ctrl = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ctrl_n = 1'b0;

  always #0.5085 clk_core = !clk_core;
  always @(posedge clk_core) clk_ctrl <= !clk_ctrl;

  logic        ctl_awvalid = 1'b0;
  logic        ctl_awready;
  logic [11:0] ctl_awaddr = '0;
  logic        ctl_wvalid = 1'b0;
  logic        ctl_wready;
  logic [31:0] ctl_wdata = '0;
  logic [3:0]  ctl_wstrb = '0;
  logic        ctl_bvalid;
  logic        ctl_bready = 1'b0;
  logic [1:0]  ctl_bresp;
  logic        ctl_arvalid = 1'b0;
  logic        ctl_arready;
  logic [11:0] ctl_araddr = '0;
  logic        ctl_rvalid;
  logic        ctl_rready = 1'b0;
  logic [31:0] ctl_rdata;
  logic [1:0]  ctl_rresp;
  logic        ctl_irq;

  logic        done_event = 1'b0;
  logic [7:0]  done_tag = '0;
  logic        drop_event = 1'b0;
  logic        pivot_event = 1'b0;
  logic [2:0]  core_levels = '0;
  logic [2:0]  irq_status;
  logic [15:0] done_count;
  logic [15:0] drop_count;
  logic [7:0]  last_tag;
  logic [7:0]  pivot_tag;
  logic [2:0]  status;
  logic        enable;
  logic [2:0]  irq_clear;

  zfp_status u_status (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .done_event  (done_event),
    .done_tag    (done_tag),
    .drop_event  (drop_event),
    .pivot_event (pivot_event),
    .busy        (core_levels[0]),
    .in_full     (core_levels[1]),
    .out_pending (core_levels[2]),
    .irq_clear   (irq_clear),
    .irq_status  (irq_status),
    .done_count  (done_count),
    .drop_count  (drop_count),
    .last_tag    (last_tag),
    .pivot_tag   (pivot_tag),
    .status      (status)
  );

  zfp_csr dut (
    .clk         (clk_ctrl),
    .rst_n       (rst_ctrl_n),
    .core_reset  (!rst_core_n),
    .*
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic        model_enable = 1'b0;
  logic [2:0]  model_irq_enable = '0;
  logic        irq_expected = 1'b0;
  logic        bvalid_before = 1'b0;
  logic        reset_seen = 1'b0;
  logic [11:0] pending_address;
  logic [31:0] pending_data;
  logic [3:0]  pending_strobe;
  int          address_taken = 0;
  int          data_taken = 0;
  int          wait_cycles = 0;
  logic [31:0] read_expected [$];
  int          reads_done = 0;
  int          writes_done = 0;

  function automatic logic [31:0] register_value(input logic [11:0] address);
    case (address[11:2])
      10'd0:   return 32'h5A46_0001;
      10'd1:   return {31'd0, model_enable};
      10'd2:   return {28'd0, !rst_core_n, status};
      10'd3:   return {29'd0, irq_status};
      10'd4:   return {29'd0, model_irq_enable};
      10'd5:   return {16'd0, done_count};
      10'd6:   return {16'd0, drop_count};
      10'd7:   return {16'd0, pivot_tag, last_tag};
      default: return 32'd0;
    endcase
  endfunction

  always @(posedge clk_ctrl) begin
    logic [2:0] clear_expected;
    logic       write_acted;

    // a write acts on the edge that raises bvalid
    write_acted    = reset_seen && rst_ctrl_n && ctl_bvalid && !bvalid_before;
    clear_expected = 3'b000;
    if (write_acted) begin
      check("write_complete", address_taken == 1 && data_taken == 1, 1'b1);
      if (pending_address[11:2] == 10'd1 && pending_strobe[0])
        model_enable = pending_data[0];
      if (pending_address[11:2] == 10'd4 && pending_strobe[0])
        model_irq_enable = pending_data[2:0];
      if (pending_address[11:2] == 10'd3)
        clear_expected = pending_data[2:0];
      address_taken = 0;
      data_taken    = 0;
      writes_done++;
    end

    if (reset_seen) begin
      check("enable", enable, model_enable);
      check("irq_clear", irq_clear, clear_expected);
      check("irq", ctl_irq, irq_expected && rst_ctrl_n);
      check("responses_okay", {ctl_bresp, ctl_rresp}, 4'b0000);
      if (ctl_bvalid)
        check("one_write", ctl_awready || ctl_wready, 1'b0);
      if (ctl_rvalid)
        check("one_read", ctl_arready, 1'b0);
      if (!rst_ctrl_n)
        check("quiet_in_reset", {ctl_awready, ctl_wready, ctl_bvalid, ctl_arready, ctl_rvalid, ctl_irq}, 6'd0);
    end

    if (!rst_ctrl_n) begin
      reset_seen       = 1'b1;
      model_enable     = 1'b0;
      model_irq_enable = 3'b000;
      irq_expected     = 1'b0;
      address_taken    = 0;
      data_taken       = 0;
      wait_cycles      = 0;
      read_expected.delete();
    end else if (reset_seen) begin
      if (ctl_awvalid && ctl_awready) begin
        pending_address = ctl_awaddr;
        address_taken++;
      end
      if (ctl_wvalid && ctl_wready) begin
        pending_data   = ctl_wdata;
        pending_strobe = ctl_wstrb;
        data_taken++;
      end
      if (address_taken == 1 && data_taken == 1 && !ctl_bvalid) begin
        wait_cycles++;
        check("write_latency", wait_cycles <= 2, 1'b1);
      end else begin
        wait_cycles = 0;
      end
      if (ctl_rvalid && ctl_rready) begin
        check("read_data", ctl_rdata, read_expected.pop_front());
        reads_done++;
      end
      if (ctl_arvalid && ctl_arready)
        read_expected.push_back(register_value(ctl_araddr));
      irq_expected = |(irq_status & model_irq_enable);
    end

    bvalid_before = ctl_bvalid;
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int ready_delay_max = 0;

  task automatic ctrl_cycles(input int count);
    repeat (count) @(posedge clk_ctrl);
    #0.1;
  endtask

  task automatic send_address(input logic [11:0] address);
    logic taken;
    ctl_awvalid = 1'b1;
    ctl_awaddr  = address;
    do begin
      @(posedge clk_ctrl);
      taken = ctl_awready;
      #0.1;
    end while (!taken);
    ctl_awvalid = 1'b0;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe);
    logic taken;
    ctl_wvalid = 1'b1;
    ctl_wdata  = data;
    ctl_wstrb  = strobe;
    do begin
      @(posedge clk_ctrl);
      taken = ctl_wready;
      #0.1;
    end while (!taken);
    ctl_wvalid = 1'b0;
  endtask

  task automatic take_response();
    logic taken;
    ctrl_cycles($urandom_range(ready_delay_max, 0));
    ctl_bready = 1'b1;
    do begin
      @(posedge clk_ctrl);
      taken = ctl_bvalid;
      #0.1;
    end while (!taken);
    ctl_bready = 1'b0;
  endtask

  // order 0: AW and W together, 1: AW first, 2: W first
  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobe = 4'hf, input int order = 0);
    case (order)
      1: begin
        send_address(address);
        ctrl_cycles($urandom_range(3, 0));
        send_data(data, strobe);
      end
      2: begin
        send_data(data, strobe);
        ctrl_cycles($urandom_range(3, 0));
        send_address(address);
      end
      default:
        fork
          send_address(address);
          send_data(data, strobe);
        join
    endcase
    take_response();
  endtask

  task automatic read(input logic [11:0] address);
    logic taken;
    ctl_arvalid = 1'b1;
    ctl_araddr  = address;
    do begin
      @(posedge clk_ctrl);
      taken = ctl_arready;
      #0.1;
    end while (!taken);
    ctl_arvalid = 1'b0;
    ctrl_cycles($urandom_range(ready_delay_max, 0));
    ctl_rready = 1'b1;
    do begin
      @(posedge clk_ctrl);
      taken = ctl_rvalid;
      #0.1;
    end while (!taken);
    ctl_rready = 1'b0;
  endtask

  // reads a register and checks it directly as well as through the model
  task automatic read_value(input logic [11:0] address, input string name, input logic [31:0] want);
    logic taken;
    read(address);
    check(name, ctl_rdata, want);
  endtask

  // ==========================================================================
  // Core-side tasks
  // ==========================================================================

  task automatic core_events(input logic done, input logic drop, input logic pivot, input logic [7:0] tag);
    done_event  = done;
    drop_event  = drop;
    pivot_event = pivot;
    done_tag    = tag;
    @(posedge clk_core);
    #0.1;
    done_event  = 1'b0;
    drop_event  = 1'b0;
    pivot_event = 1'b0;
  endtask

  // W1C with an event on the core edge that first sees the clear, or later
  task automatic clear_with_event(input logic [2:0] bits, input int delay);
    fork
      write(12'h00c, {29'd0, bits});
      begin
        @(irq_clear);
        #0.1;
        repeat (delay) begin
          @(posedge clk_core);
          #0.1;
        end
        core_events(bits[0], bits[1], bits[2], 8'h3c);
      end
    join
  endtask

  task automatic ctrl_reset(input int cycles);
    #0.3 rst_ctrl_n = 1'b0;
    #0.01;
    check("quiet_at_assert", {ctl_awready, ctl_wready, ctl_bvalid, ctl_arready, ctl_rvalid, ctl_irq}, 6'd0);
    repeat (cycles) @(posedge clk_ctrl);
    #0.2 rst_ctrl_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // both resets, core released first
    repeat (4) @(posedge clk_ctrl);
    #0.2 rst_core_n = 1'b1;
    repeat (2) @(posedge clk_ctrl);
    #0.2 rst_ctrl_n = 1'b1;

    // requests already valid in the first cycle after release
    @(posedge clk_ctrl);
    check("ready_after_reset", {ctl_awready, ctl_wready, ctl_arready}, 3'b111);
    #0.1;

    // identifier, defaults and unmapped addresses
    read_value(12'h000, "id", 32'h5A46_0001);
    read_value(12'h004, "ctrl_default", 32'd0);
    read_value(12'h010, "irq_enable_default", 32'd0);
    read_value(12'h020, "unmapped", 32'd0);
    read_value(12'h804, "unmapped_high", 32'd0);
    read_value(12'h00e, "sub_word", 32'd0);

    // write orderings and strobes
    write(12'h004, 32'h0000_0001, 4'hf, 0);
    read_value(12'h004, "ctrl_set", 32'd1);
    write(12'h004, 32'h0000_0000, 4'he, 1);
    read_value(12'h004, "ctrl_strobe_low", 32'd1);
    write(12'h004, 32'hffff_fffe, 4'h1, 2);
    read_value(12'h004, "ctrl_cleared", 32'd0);
    write(12'h010, 32'h0000_00ff, 4'hf, 2);
    read_value(12'h010, "irq_enable_set", 32'h7);
    write(12'h024, 32'hffff_ffff, 4'hf, 1);
    write(12'h000, 32'h0000_0000, 4'hf, 0);
    read_value(12'h000, "id_read_only", 32'h5A46_0001);

    // write and read of one register in the same cycle and around it
    for (int offset = 0; offset < 4; offset++)
      fork
        write(12'h004, {31'd0, !model_enable}, 4'hf, 0);
        begin
          ctrl_cycles(offset);
          read(12'h004);
        end
      join

    // a second address held valid while the first response waits
    ctl_arvalid = 1'b1;
    ctl_araddr  = 12'h000;
    @(posedge clk_ctrl);
    #0.1 ctl_araddr = 12'h004;
    ctrl_cycles(3);
    check("second_address_waits", ctl_arready, 1'b0);
    check("first_data_held", ctl_rdata, 32'h5A46_0001);
    ctl_rready = 1'b1;
    ctrl_cycles(1);
    ctl_rready = 1'b0;
    ctrl_cycles(1);
    ctl_arvalid = 1'b0;
    ctl_rready  = 1'b1;
    ctrl_cycles(1);
    ctl_rready  = 1'b0;

    // events, counters, status levels and the interrupt
    core_levels = 3'b101;
    core_events(1'b1, 1'b1, 1'b0, 8'h21);
    core_events(1'b1, 1'b0, 1'b1, 8'h22);
    ctrl_cycles(3);
    read_value(12'h014, "done_count", 32'd2);
    read_value(12'h018, "drop_count", 32'd1);
    read_value(12'h01c, "last_tag", 32'h2222);
    read_value(12'h008, "status", 32'h5);
    read_value(12'h00c, "irq_status", 32'h7);
    check("irq_high", ctl_irq, 1'b1);

    // W1C of each bit, then against an event
    write(12'h00c, 32'h1, 4'hf, 1);
    read_value(12'h00c, "w1c_done", 32'h6);
    write(12'h00c, 32'h6, 4'h0, 2);
    read_value(12'h00c, "w1c_rest", 32'h0);
    ctrl_cycles(2);
    check("irq_low", ctl_irq, 1'b0);
    for (int delay = 0; delay < 3; delay++) begin
      core_events(1'b1, 1'b1, 1'b1, 8'h40);
      clear_with_event(3'b111, delay);
      ctrl_cycles(2);
      read_value(12'h00c, "w1c_event_wins", 32'h7);
    end

    // random traffic, read and write overlapping
    ready_delay_max = 3;
    for (int n = 0; n < 300; n++) begin
      fork
        if ($urandom_range(1, 0))
          write(12'($urandom_range(9, 0) * 4), $urandom, 4'($urandom), $urandom_range(2, 0));
        if ($urandom_range(1, 0))
          read(12'($urandom_range(9, 0) * 4));
        if ($urandom_range(2, 0) == 0)
          core_events($urandom_range(1, 0), $urandom_range(1, 0), $urandom_range(1, 0), 8'($urandom));
        core_levels = 3'($urandom);
      join
    end
    ready_delay_max = 0;

    // control reset with a read outstanding, access in the first cycle after
    write(12'h004, 32'h1);
    write(12'h010, 32'h7);
    core_events(1'b1, 1'b0, 1'b0, 8'h51);
    ctl_arvalid = 1'b1;
    ctl_araddr  = 12'h014;
    @(posedge clk_ctrl);
    #0.1 ctl_arvalid = 1'b0;
    ctrl_cycles(2);
    check("read_outstanding", ctl_rvalid, 1'b1);
    ctl_arvalid = 1'b1;
    ctl_araddr  = 12'h004;
    ctrl_reset(2);
    ctl_rready = 1'b1;
    @(posedge clk_ctrl);
    check("ar_first_cycle", ctl_arready && ctl_arvalid, 1'b1);
    #0.1 ctl_arvalid = 1'b0;
    @(posedge clk_ctrl);
    check("read_after_reset", ctl_rvalid ? ctl_rdata : 32'hdead, 32'd0);
    #0.1 ctl_rready = 1'b0;
    read_value(12'h010, "irq_enable_after_reset", 32'd0);
    read_value(12'h00c, "irq_kept", 32'h7);
    read_value(12'h014, "count_kept", 32'($unsigned(done_count)));

    // control reset between address and data of a write
    ctl_awvalid = 1'b1;
    ctl_awaddr  = 12'h004;
    @(posedge clk_ctrl);
    #0.1 ctl_awvalid = 1'b0;
    ctrl_reset(1);
    write(12'h010, 32'h2, 4'hf, 2);
    read_value(12'h004, "abandoned_write", 32'd0);
    read_value(12'h010, "write_after_reset", 32'd2);

    // core reset alone keeps the control registers
    write(12'h004, 32'h1);
    #0.3 rst_core_n = 1'b0;
    ctrl_cycles(2);
    read_value(12'h008, "core_reset_seen", {28'd0, 1'b1, status});
    #0.2 rst_core_n = 1'b1;
    ctrl_cycles(2);
    read_value(12'h004, "ctrl_kept", 32'd1);
    read_value(12'h014, "count_cleared", 32'd0);
    read_value(12'h00c, "irq_cleared", 32'd0);

    check("traffic", reads_done > 100 && writes_done > 100, 1'b1);
    finish_bench("zfp_csr");
  end

  initial begin
    #1ms;
    $display("FAIL watchdog");
    error_count++;
    finish_bench("zfp_csr");
  end

endmodule
