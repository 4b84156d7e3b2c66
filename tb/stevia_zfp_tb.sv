// ---------------------------------------------------------------------------
// stevia_zfp_tb.sv: self-checking top-level testbench of stevia_zfp
// ---------------------------------------------------------------------------

module stevia_zfp_tb;

  // -------------------------------------------------------------------------
  // Register map and bench limits
  // -------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_DONE_COUNT = 12'h014;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h018;
  localparam logic [11:0] ADDR_LAST_TAG   = 12'h01C;

  localparam logic [31:0] ID_VALUE        = 32'h5A46_0001;

  localparam logic [31:0] STATUS_BUSY        = 32'h1;
  localparam logic [31:0] STATUS_IN_FULL     = 32'h2;
  localparam logic [31:0] STATUS_OUT_PENDING = 32'h4;
  localparam logic [31:0] STATUS_CORE_RESET  = 32'h8;

  localparam logic [2:0] IRQ_DONE  = 3'b001;
  localparam logic [2:0] IRQ_DROP  = 3'b010;
  localparam logic [2:0] IRQ_PIVOT = 3'b100;

  localparam int CASE_COUNT       = 9;
  localparam int CASE_SPAN        = 4096;
  localparam int MAX_SUBBANDS     = 96;
  localparam int FAIL_PRINT_LIMIT = 40;
  localparam int PACKET_SLOTS     = 64;
  localparam int AXI_TIMEOUT      = 64;
  localparam int SUBBAND_TIMEOUT  = 16000;
  localparam int SETTLE_CYCLES    = 24;
  localparam int STATUS_LAG       = 5;
  localparam int FIFO_BEATS       = 8;
  localparam int STALL_CYCLES     = 600;
  localparam real STEP_NS         = 0.002;

  // Cycle counts fixed by the schedule
  localparam longint SUSTAINED_CYCLES = 8946;
  localparam longint SERIES_CYCLES    = 11047;
  localparam longint SINGLE_CYCLES    = 9215;

  localparam int CASE_WORKLOAD   = 0;
  localparam int CASE_SWEEP      = 1;
  localparam int CASE_DEGENERATE = 2;
  localparam int CASE_SHORT      = 3;
  localparam int CASE_SMALL      = 4;
  localparam int CASE_MIRROR     = 5;
  localparam int CASE_PADDING    = 6;
  localparam int CASE_SERIES     = 7;
  localparam int CASE_FIFO       = 8;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PAUSE  = 3;
  localparam int READY_STALL  = 4;

  localparam int SIGNAL_AWREADY = 0;
  localparam int SIGNAL_WREADY  = 1;
  localparam int SIGNAL_BVALID  = 2;
  localparam int SIGNAL_ARREADY = 3;
  localparam int SIGNAL_RVALID  = 4;

  localparam int ALIGN_ANY     = 0;
  localparam int ALIGN_CTRL    = 1;
  localparam int ALIGN_BETWEEN = 2;

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------

  logic         clk_core    = 1'b0;
  logic         clk_ctrl    = 1'b0;
  logic         rst_core_n  = 1'b1;
  logic         rst_ctrl_n  = 1'b1;

  logic         ch_tvalid   = 1'b0;
  logic         ch_tready;
  logic [127:0] ch_tdata    = '0;
  logic [15:0]  ch_tuser    = '0;
  logic         ch_tlast    = 1'b0;

  logic         wt_tvalid;
  logic         wt_tready   = 1'b0;
  logic [127:0] wt_tdata;
  logic [15:0]  wt_tuser;
  logic         wt_tlast;

  logic         ctl_awvalid = 1'b0;
  logic         ctl_awready;
  logic [11:0]  ctl_awaddr  = '0;
  logic         ctl_wvalid  = 1'b0;
  logic         ctl_wready;
  logic [31:0]  ctl_wdata   = '0;
  logic [3:0]   ctl_wstrb   = '0;
  logic         ctl_bvalid;
  logic         ctl_bready  = 1'b0;
  logic [1:0]   ctl_bresp;
  logic         ctl_arvalid = 1'b0;
  logic         ctl_arready;
  logic [11:0]  ctl_araddr  = '0;
  logic         ctl_rvalid;
  logic         ctl_rready  = 1'b0;
  logic [31:0]  ctl_rdata;
  logic [1:0]   ctl_rresp;
  logic         ctl_irq;

  logic         scan_en     = 1'b0;
  logic [7:0]   scan_in     = '0;
  logic [7:0]   scan_out;

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  stevia_zfp dut (
    .clk_core    (clk_core),
    .clk_ctrl    (clk_ctrl),
    .rst_core_n  (rst_core_n),
    .rst_ctrl_n  (rst_ctrl_n),
    .ch_tvalid   (ch_tvalid),
    .ch_tready   (ch_tready),
    .ch_tdata    (ch_tdata),
    .ch_tuser    (ch_tuser),
    .ch_tlast    (ch_tlast),
    .wt_tvalid   (wt_tvalid),
    .wt_tready   (wt_tready),
    .wt_tdata    (wt_tdata),
    .wt_tuser    (wt_tuser),
    .wt_tlast    (wt_tlast),
    .ctl_awvalid (ctl_awvalid),
    .ctl_awready (ctl_awready),
    .ctl_awaddr  (ctl_awaddr),
    .ctl_wvalid  (ctl_wvalid),
    .ctl_wready  (ctl_wready),
    .ctl_wdata   (ctl_wdata),
    .ctl_wstrb   (ctl_wstrb),
    .ctl_bvalid  (ctl_bvalid),
    .ctl_bready  (ctl_bready),
    .ctl_bresp   (ctl_bresp),
    .ctl_arvalid (ctl_arvalid),
    .ctl_arready (ctl_arready),
    .ctl_araddr  (ctl_araddr),
    .ctl_rvalid  (ctl_rvalid),
    .ctl_rready  (ctl_rready),
    .ctl_rdata   (ctl_rdata),
    .ctl_rresp   (ctl_rresp),
    .ctl_irq     (ctl_irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Run settings and reporting
  // -------------------------------------------------------------------------

  string       test_name       = "workload";
  real         period_ns       = 1.017;
  real         core_high_ns    = 0.508;
  real         core_low_ns     = 0.509;
  longint      watchdog_cycles = 200000;
  int unsigned random_state    = 32'h2545_F491;
  int          error_count     = 0;
  string       step_name       = "power-on";

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= FAIL_PRINT_LIMIT)
      $display("BENCH FAIL %s [%s] at %0.3f ns: %s", test_name, step_name, $realtime, message);
  endfunction

  task automatic step(string name);
    step_name = name;
    $display("step %s: %s at %0.3f ns", test_name, name, $realtime);
  endtask

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  // Both clocks change in one process, so that the aligned rising edges fall in
  // the same simulation step. The bench never acts on an edge itself, because
  // the simulator can order a waiting process either side of the design's
  // updates there. Ports are sampled STEP_NS before each rising edge, and the
  // bench drives STEP_NS after it, on core_step and ctrl_step.
  event   core_step;
  event   ctrl_step;
  longint core_cycle    = 0;
  longint ctrl_cycle    = 0;
  bit     ctrl_edge_now = 1'b0;

  task automatic run_clocks();
    forever begin
      #(core_low_ns - STEP_NS);
      sample_ports(!clk_ctrl);
      #(STEP_NS);
      ctrl_edge_now = !clk_ctrl;
      core_cycle++;
      if (ctrl_edge_now)
        ctrl_cycle++;
      clk_core = 1'b1;
      clk_ctrl = !clk_ctrl;
      #(STEP_NS);
      -> core_step;
      if (ctrl_edge_now)
        -> ctrl_step;
      #(core_high_ns - STEP_NS);
      clk_core = 1'b0;
    end
  endtask

  always @(core_step)
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d core cycles", core_cycle));
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $finish;
    end

  task automatic core_cycles(int count);
    repeat (count) @(core_step);
  endtask

  task automatic ctrl_cycles(int count);
    repeat (count) @(ctrl_step);
  endtask

  task automatic core_mid();
    @(core_step);
    #(core_high_ns / 2.0);
  endtask

  task automatic settle();
    core_cycles(SETTLE_CYCLES);
  endtask

  // -------------------------------------------------------------------------
  // Test cases from the model
  // -------------------------------------------------------------------------

  logic [159:0] in_mem  [CASE_COUNT * CASE_SPAN];
  logic [159:0] out_mem [CASE_COUNT * CASE_SPAN];

  string case_names [CASE_COUNT] = '{"workload", "sweep", "degenerate", "short", "small",
                                     "review_mirror", "review_padding", "review_series",
                                     "fifo_depth"};

  int case_first_subband [CASE_COUNT];
  int case_subbands      [CASE_COUNT];

  int          sub_in_first   [MAX_SUBBANDS];
  int          sub_in_length  [MAX_SUBBANDS];
  int          sub_out_first  [MAX_SUBBANDS];
  int          sub_out_length [MAX_SUBBANDS];
  logic [15:0] sub_tuser      [MAX_SUBBANDS];
  logic        sub_flag       [MAX_SUBBANDS];
  int          subband_total = 0;

  task automatic load_cases();
    for (int c = 0; c < CASE_COUNT; c++) begin
      int base;
      int in_count;
      int out_count;
      int in_start;
      int out_start;
      base = c * CASE_SPAN;
      $readmemh({"tests/cases/", case_names[c], ".in.hex"}, in_mem, base);
      $readmemh({"tests/cases/", case_names[c], ".out.hex"}, out_mem, base);
      in_count  = int'(in_mem[base]);
      out_count = int'(out_mem[base]);
      if (in_count <= 0 || in_count >= CASE_SPAN || out_count <= 0 || out_count >= CASE_SPAN) begin
        fail($sformatf("case %s did not load (%0d in, %0d out)", case_names[c], in_count, out_count));
        continue;
      end

      case_first_subband[c] = subband_total;
      in_start  = base + 1;
      out_start = base + 1;
      for (int b = 0; b < in_count; b++)
        if (in_mem[base + 1 + b][144]) begin
          sub_in_first[subband_total]  = in_start;
          sub_in_length[subband_total] = base + 2 + b - in_start;
          sub_tuser[subband_total]     = in_mem[in_start][143:128];
          in_start = base + 2 + b;
          subband_total++;
        end

      subband_total = case_first_subband[c];
      for (int b = 0; b < out_count; b++)
        if (out_mem[base + 1 + b][144]) begin
          sub_out_first[subband_total]  = out_start;
          sub_out_length[subband_total] = base + 2 + b - out_start;
          sub_flag[subband_total]       = out_mem[out_start][145];
          out_start = base + 2 + b;
          subband_total++;
        end
      case_subbands[c] = subband_total - case_first_subband[c];
    end
  endtask

  function automatic int subband_id(int case_index, int index);
    return case_first_subband[case_index] + index;
  endfunction

  function automatic logic [7:0] subband_tag(int id);
    return sub_tuser[id][7:0];
  endfunction

  // -------------------------------------------------------------------------
  // Reset tracking
  // -------------------------------------------------------------------------

  // A domain is in reset from the fall of its pin to the second rising edge of
  // its clock after the pin rises. The ports are still judged as in reset at
  // that edge, and the first cycle after it is checked separately.
  logic core_in_reset      = 1'b1;
  int   core_release_count = 0;
  logic core_first_cycle   = 1'b0;
  logic ctrl_in_reset      = 1'b1;
  int   ctrl_release_count = 0;
  logic ctrl_first_cycle   = 1'b0;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      core_in_reset      <= 1'b1;
      core_release_count <= 0;
      core_first_cycle   <= 1'b0;
    end else begin
      core_first_cycle <= 1'b0;
      if (core_in_reset) begin
        core_release_count <= core_release_count + 1;
        if (core_release_count == 1) begin
          core_in_reset    <= 1'b0;
          core_first_cycle <= 1'b1;
        end
      end
    end

  always @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      ctrl_in_reset      <= 1'b1;
      ctrl_release_count <= 0;
      ctrl_first_cycle   <= 1'b0;
    end else begin
      ctrl_first_cycle <= 1'b0;
      if (ctrl_in_reset) begin
        ctrl_release_count <= ctrl_release_count + 1;
        if (ctrl_release_count == 1) begin
          ctrl_in_reset    <= 1'b0;
          ctrl_first_cycle <= 1'b1;
        end
      end
    end

  // -------------------------------------------------------------------------
  // Port samples
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic         in_reset;
    logic         first_cycle;
    logic         ch_tvalid;
    logic         ch_tready;
    logic [15:0]  ch_tuser;
    logic         ch_tlast;
    logic         wt_tvalid;
    logic         wt_tready;
    logic [127:0] wt_tdata;
    logic [15:0]  wt_tuser;
    logic         wt_tlast;
    logic [7:0]   scan_out;
  } core_sample_t;

  typedef struct packed {
    logic         in_reset;
    logic         first_cycle;
    logic         release_edge;
    logic         ctl_awvalid;
    logic         ctl_awready;
    logic         ctl_wvalid;
    logic         ctl_wready;
    logic         ctl_bvalid;
    logic         ctl_bready;
    logic [1:0]   ctl_bresp;
    logic         ctl_arvalid;
    logic         ctl_arready;
    logic         ctl_rvalid;
    logic         ctl_rready;
    logic [31:0]  ctl_rdata;
    logic [1:0]   ctl_rresp;
    logic         ctl_irq;
  } control_sample_t;

  core_sample_t    core_seen;
  control_sample_t ctrl_seen;

  task automatic sample_ports(bit control_edge);
    core_seen.in_reset    = core_in_reset;
    core_seen.first_cycle = core_first_cycle;
    core_seen.ch_tvalid   = ch_tvalid;
    core_seen.ch_tready   = ch_tready;
    core_seen.ch_tuser    = ch_tuser;
    core_seen.ch_tlast    = ch_tlast;
    core_seen.wt_tvalid   = wt_tvalid;
    core_seen.wt_tready   = wt_tready;
    core_seen.wt_tdata    = wt_tdata;
    core_seen.wt_tuser    = wt_tuser;
    core_seen.wt_tlast    = wt_tlast;
    core_seen.scan_out    = scan_out;
    if (control_edge) begin
      ctrl_seen.in_reset     = ctrl_in_reset;
      ctrl_seen.first_cycle  = ctrl_first_cycle;
      ctrl_seen.release_edge = rst_ctrl_n && ctrl_in_reset && ctrl_release_count == 1;
      ctrl_seen.ctl_awvalid  = ctl_awvalid;
      ctrl_seen.ctl_awready  = ctl_awready;
      ctrl_seen.ctl_wvalid   = ctl_wvalid;
      ctrl_seen.ctl_wready   = ctl_wready;
      ctrl_seen.ctl_bvalid   = ctl_bvalid;
      ctrl_seen.ctl_bready   = ctl_bready;
      ctrl_seen.ctl_bresp    = ctl_bresp;
      ctrl_seen.ctl_arvalid  = ctl_arvalid;
      ctrl_seen.ctl_arready  = ctl_arready;
      ctrl_seen.ctl_rvalid   = ctl_rvalid;
      ctrl_seen.ctl_rready   = ctl_rready;
      ctrl_seen.ctl_rdata    = ctl_rdata;
      ctrl_seen.ctl_rresp    = ctl_rresp;
      ctrl_seen.ctl_irq      = ctl_irq;
    end
  endtask

  // -------------------------------------------------------------------------
  // Expected state of the core domain
  // -------------------------------------------------------------------------

  int          expect_queue [$];
  logic [15:0] expect_done       = '0;
  logic [15:0] expect_drop       = '0;
  logic [7:0]  expect_last_tag   = '0;
  logic [7:0]  expect_pivot_tag  = '0;
  logic        expect_irq_done   = 1'b0;
  logic        expect_irq_drop   = 1'b0;
  logic        expect_irq_pivot  = 1'b0;
  logic [2:0]  expect_irq_enable = '0;
  logic        expect_enable     = 1'b0;

  function automatic logic [2:0] expect_irq_status();
    return {expect_irq_pivot, expect_irq_drop, expect_irq_done};
  endfunction

  // -------------------------------------------------------------------------
  // Channel stream source
  // -------------------------------------------------------------------------

  typedef struct packed {
    int          source;
    int          length;
    int          offset;
    int          beats;
    logic [15:0] tuser;
    bit          garble;
    int          subband;
    int          align;
    int          gap;
  } packet_t;

  packet_t     in_ring [PACKET_SLOTS];
  int          ring_head        = 0;
  int          ring_count       = 0;
  packet_t     current;
  bit          current_active   = 1'b0;
  int          current_taken    = 0;
  bit          ch_hold          = 1'b0;
  int          in_gap_percent   = 0;
  int          open_beats       = 0;
  logic [15:0] open_tuser       = '0;
  bit          open_whole       = 1'b0;
  longint      ch_beats_taken   = 0;
  int          first_cycle_beats = 0;
  bit          last_take_aligned = 1'b0;
  longint      open_first_cycle  = 0;
  longint      expect_first_cycle [$];

  function automatic packet_t good_packet(int id);
    packet_t packet;
    packet.source  = sub_in_first[id];
    packet.length  = sub_in_length[id];
    packet.offset  = 0;
    packet.beats   = sub_in_length[id];
    packet.tuser   = sub_tuser[id];
    packet.garble  = 1'b0;
    packet.subband = id;
    packet.align   = ALIGN_ANY;
    packet.gap     = in_gap_percent;
    return packet;
  endfunction

  function automatic packet_t bad_packet(int id, int offset, int beats, logic [15:0] tuser);
    packet_t packet;
    packet         = good_packet(id);
    packet.offset  = offset;
    packet.beats   = beats;
    packet.tuser   = tuser;
    packet.subband = -1;
    return packet;
  endfunction

  task automatic send(packet_t packet);
    while (ring_count == PACKET_SLOTS)
      @(core_step);
    in_ring[(ring_head + ring_count) % PACKET_SLOTS] = packet;
    ring_count++;
  endtask

  task automatic send_subband(int case_index, int index);
    send(good_packet(subband_id(case_index, index)));
  endtask

  function automatic bit packet_good(logic [15:0] tuser, int beats);
    int users;
    users = int'(tuser[12:8]);
    return users >= 4 && users <= 16 && tuser[14:13] != 2'd0 && beats == 64 * ((users + 3) / 4);
  endfunction

  task automatic channel_beat_taken();
    if (open_beats == 0) begin
      open_tuser       = core_seen.ch_tuser;
      open_whole       = current_taken == 0 && current.offset == 0;
      open_first_cycle = core_cycle;
    end
    open_beats++;
    ch_beats_taken++;
    last_take_aligned = ctrl_edge_now;
    if (core_seen.first_cycle)
      first_cycle_beats++;
    if (core_seen.ch_tlast) begin
      if (packet_good(open_tuser, open_beats)) begin
        if (!open_whole || current.subband < 0 || open_beats != current.beats)
          fail($sformatf("bench: packet of %0d beats with TUSER 0x%04x is well formed but was meant to be dropped",
                         open_beats, open_tuser));
        else begin
          expect_queue.push_back(current.subband);
          expect_first_cycle.push_back(open_first_cycle);
        end
      end else begin
        expect_drop++;
        expect_irq_drop = 1'b1;
      end
      open_beats = 0;
    end
  endtask

  always @(core_step) begin : channel_source
    bit taken;
    int index;
    taken = core_seen.ch_tvalid && core_seen.ch_tready && !core_seen.in_reset;
    if (core_seen.in_reset)
      open_beats = 0;
    if (taken) begin
      channel_beat_taken();
      current_taken++;
      if (current_taken == current.beats)
        current_active = 1'b0;
    end

    if (!core_seen.ch_tvalid || taken) begin
      ch_tvalid <= 1'b0;
      if (!current_active && ring_count != 0 && !ch_hold) begin
        current        = in_ring[ring_head];
        ring_head      = (ring_head + 1) % PACKET_SLOTS;
        ring_count--;
        current_active = 1'b1;
        current_taken  = 0;
      end
      if (current_active) begin
        bit present;
        if (current_taken == 0 && current.align != ALIGN_ANY)
          present = (current.align == ALIGN_CTRL) == !ctrl_edge_now;
        else
          present = !chance(current.gap);
        if (present) begin
          index = current.source + (current.offset + current_taken) % current.length;
          ch_tvalid <= 1'b1;
          ch_tdata  <= in_mem[index][127:0];
          ch_tlast  <= current_taken == current.beats - 1;
          if (current_taken == 0)
            ch_tuser <= current.tuser;
          else if (current.garble)
            ch_tuser <= 16'(random_next());
          else
            ch_tuser <= current.tuser;
        end
      end
    end
  end

  function automatic bit source_idle();
    return ring_count == 0 && !current_active;
  endfunction

  // -------------------------------------------------------------------------
  // Weight stream sink and scoreboard
  // -------------------------------------------------------------------------

  int     ready_mode     = READY_HIGH;
  int     ready_percent  = 100;
  int     pause_back     = 1;
  longint stall_after    = 0;
  bit     pause_release  = 1'b0;
  bit     paused         = 1'b0;
  int     wt_beat        = 0;
  longint wt_beats_taken = 0;
  longint last_beat_cycle [$];
  longint latency_cycles  [$];
  real    last_beat_ns    [$];
  int     cut_frames     = 0;

  function automatic bit pause_point();
    return expect_queue.size() != 0 && !pause_release
           && wt_beat == sub_out_length[expect_queue[0]] - pause_back;
  endfunction

  task automatic check_weight_beat();
    int           id;
    logic [159:0] word;
    logic [15:0]  tuser;
    wt_beats_taken++;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected weight beat, TUSER 0x%04x TLAST %0d TDATA %032x", core_seen.wt_tuser, core_seen.wt_tlast, core_seen.wt_tdata));
      return;
    end

    id    = expect_queue[0];
    word  = out_mem[sub_out_first[id] + wt_beat];
    tuser = word[143:128];
    if (core_seen.wt_tdata !== word[127:0])
      fail($sformatf("subband tag 0x%02x beat %0d: TDATA %032x, expected %032x",
                     subband_tag(id), wt_beat, core_seen.wt_tdata, word[127:0]));
    if (core_seen.wt_tuser !== tuser)
      fail($sformatf("subband tag 0x%02x beat %0d: TUSER 0x%04x, expected 0x%04x",
                     subband_tag(id), wt_beat, core_seen.wt_tuser, tuser));
    if (core_seen.wt_tlast !== word[144])
      fail($sformatf("subband tag 0x%02x beat %0d: TLAST %0d, expected %0d",
                     subband_tag(id), wt_beat, core_seen.wt_tlast, word[144]));

    wt_beat++;
    if (wt_beat == sub_out_length[id]) begin
      void'(expect_queue.pop_front());
      latency_cycles.push_back(core_cycle - expect_first_cycle.pop_front());
      wt_beat = 0;
      expect_done++;
      expect_irq_done = 1'b1;
      expect_last_tag = subband_tag(id);
      if (sub_flag[id]) begin
        expect_irq_pivot = 1'b1;
        expect_pivot_tag = subband_tag(id);
      end
      pause_release = 1'b0;
      last_beat_cycle.push_back(core_cycle);
      last_beat_ns.push_back($realtime);
    end
  endtask

  always @(core_step) begin : weight_sink
    bit ready;
    if (core_seen.in_reset) begin
      if (expect_queue.size() != 0 && wt_beat != 0)
        cut_frames++;
      expect_queue.delete();
      expect_first_cycle.delete();
      wt_beat          = 0;
      expect_done      = '0;
      expect_drop      = '0;
      expect_last_tag  = '0;
      expect_pivot_tag = '0;
      expect_irq_done  = 1'b0;
      expect_irq_drop  = 1'b0;
      expect_irq_pivot = 1'b0;
    end else if (core_seen.wt_tvalid && core_seen.wt_tready) begin
      check_weight_beat();
    end

    paused = !core_seen.in_reset && ready_mode == READY_PAUSE && pause_point()
             && core_seen.wt_tvalid && !core_seen.wt_tready;
    case (ready_mode)
      READY_LOW:    ready = 1'b0;
      READY_RANDOM: ready = chance(ready_percent);
      READY_PAUSE:  ready = !pause_point();
      READY_STALL:  ready = wt_beats_taken < stall_after;
      default:      ready = 1'b1;
    endcase
    wt_tready <= ready;
  end

  // -------------------------------------------------------------------------
  // Port rules of the core domain
  // -------------------------------------------------------------------------

  logic         wt_held      = 1'b0;
  logic [144:0] wt_held_beat = '0;

  always @(core_step) begin : core_port_rules
    if (core_cycle > 2) begin
      if (core_seen.in_reset) begin
        if (core_seen.ch_tready !== 1'b0)
          fail("ch_tready is high while the core is in reset");
        if (core_seen.wt_tvalid !== 1'b0)
          fail("wt_tvalid is high while the core is in reset");
      end else begin
        if ($isunknown({core_seen.ch_tready, core_seen.wt_tvalid, core_seen.wt_tuser, core_seen.wt_tlast, core_seen.scan_out}))
          fail("a core-domain output is unknown after reset");
        if (core_seen.wt_tvalid && $isunknown(core_seen.wt_tdata))
          fail("wt_tdata is unknown in a valid beat");
        if (core_seen.first_cycle && core_seen.ch_tready !== 1'b1)
          fail("ch_tready is low in the first cycle after core reset release");
        if (wt_held && !core_seen.wt_tvalid)
          fail("wt_tvalid fell before the beat was taken");
        else if (wt_held && {core_seen.wt_tlast, core_seen.wt_tuser, core_seen.wt_tdata} !== wt_held_beat)
          fail($sformatf("weight beat changed before it was taken: TUSER 0x%04x, held 0x%04x",
                         core_seen.wt_tuser, wt_held_beat[143:128]));
      end
    end
    wt_held      <= !core_seen.in_reset && core_seen.wt_tvalid && !core_seen.wt_tready;
    wt_held_beat <= {core_seen.wt_tlast, core_seen.wt_tuser, core_seen.wt_tdata};
  end

  // -------------------------------------------------------------------------
  // Port rules of the control domain
  // -------------------------------------------------------------------------

  int          ar_taken   = 0;
  int          r_taken    = 0;
  int          aw_taken   = 0;
  int          w_taken    = 0;
  int          b_taken    = 0;
  logic        r_held     = 1'b0;
  logic [33:0] r_held_beat = '0;
  logic        b_held     = 1'b0;

  always @(ctrl_step) begin : control_port_rules
    if (ctrl_cycle > 2) begin
      if (ctrl_seen.in_reset) begin
        if (ctrl_seen.ctl_awready !== 1'b0 || ctrl_seen.ctl_wready !== 1'b0 || ctrl_seen.ctl_arready !== 1'b0)
          fail("an AXI4-Lite ready is high while the control domain is in reset");
        if (ctrl_seen.ctl_bvalid !== 1'b0 || ctrl_seen.ctl_rvalid !== 1'b0)
          fail("an AXI4-Lite response is valid while the control domain is in reset");
        if (ctrl_seen.ctl_irq !== 1'b0)
          fail("ctl_irq is high while the control domain is in reset");
      end else begin
        if ($isunknown({ctrl_seen.ctl_awready, ctrl_seen.ctl_wready, ctrl_seen.ctl_bvalid, ctrl_seen.ctl_bresp, ctrl_seen.ctl_arready, ctrl_seen.ctl_rvalid,
                        ctrl_seen.ctl_rdata, ctrl_seen.ctl_rresp, ctrl_seen.ctl_irq}))
          fail("a control-domain output is unknown after reset");
        if (ctrl_seen.first_cycle && !(ctrl_seen.ctl_awready && ctrl_seen.ctl_wready && ctrl_seen.ctl_arready))
          fail($sformatf("AXI4-Lite readies %b%b%b (aw, w, ar) in the first cycle after control reset release",
                         ctrl_seen.ctl_awready, ctrl_seen.ctl_wready, ctrl_seen.ctl_arready));
        if (ctrl_seen.ctl_rvalid && r_taken >= ar_taken)
          fail("ctl_rvalid is high with no read outstanding");
        if (ctrl_seen.ctl_bvalid && (b_taken >= aw_taken || b_taken >= w_taken))
          fail("ctl_bvalid is high with no write completed");
        if (ctrl_seen.ctl_arvalid && ctrl_seen.ctl_arready && r_taken != ar_taken)
          fail("a read address was accepted while a read response was outstanding");
        if (ctrl_seen.ctl_awvalid && ctrl_seen.ctl_awready && b_taken != aw_taken)
          fail("a write address was accepted while a write response was outstanding");
        if (ctrl_seen.ctl_rvalid && ctrl_seen.ctl_rresp !== 2'b00)
          fail($sformatf("read response %0d, expected OKAY", ctrl_seen.ctl_rresp));
        if (ctrl_seen.ctl_bvalid && ctrl_seen.ctl_bresp !== 2'b00)
          fail($sformatf("write response %0d, expected OKAY", ctrl_seen.ctl_bresp));
        if (r_held && (!ctrl_seen.ctl_rvalid || ctrl_seen.ctl_rdata !== r_held_beat[31:0]))
          fail("read response changed or withdrawn before it was taken");
        if (b_held && !ctrl_seen.ctl_bvalid)
          fail("write response withdrawn before it was taken");
      end
    end

    if (ctrl_seen.in_reset) begin
      ar_taken = 0;
      r_taken  = 0;
      aw_taken = 0;
      w_taken  = 0;
      b_taken  = 0;
      expect_enable     = 1'b0;
      expect_irq_enable = '0;
    end else begin
      if (ctrl_seen.ctl_rvalid && ctrl_seen.ctl_rready)
        r_taken++;
      if (ctrl_seen.ctl_bvalid && ctrl_seen.ctl_bready)
        b_taken++;
      if (ctrl_seen.ctl_arvalid && ctrl_seen.ctl_arready)
        ar_taken++;
      if (ctrl_seen.ctl_awvalid && ctrl_seen.ctl_awready)
        aw_taken++;
      if (ctrl_seen.ctl_wvalid && ctrl_seen.ctl_wready)
        w_taken++;
    end
    r_held      <= !ctrl_seen.in_reset && ctrl_seen.ctl_rvalid && !ctrl_seen.ctl_rready;
    r_held_beat <= {ctrl_seen.ctl_rresp, ctrl_seen.ctl_rdata};
    b_held      <= !ctrl_seen.in_reset && ctrl_seen.ctl_bvalid && !ctrl_seen.ctl_bready;
  end

  // -------------------------------------------------------------------------
  // AXI4-Lite master
  // -------------------------------------------------------------------------

  task automatic master_idle();
    ctl_awvalid <= 1'b0;
    ctl_wvalid  <= 1'b0;
    ctl_bready  <= 1'b0;
    ctl_arvalid <= 1'b0;
    ctl_rready  <= 1'b0;
  endtask

  // Address and data are offered after their own delays in control cycles, and
  // bready after its own, so that either order and a held response can be made.
  task automatic axi_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int address_delay, input int data_delay, input int response_delay);
    bit address_taken;
    bit data_taken;
    int waited;
    address_taken = 1'b0;
    data_taken    = 1'b0;
    waited        = 0;
    @(ctrl_step);
    while (!(address_taken && data_taken)) begin
      if (waited == address_delay) begin
        ctl_awvalid <= 1'b1;
        ctl_awaddr  <= address;
      end
      if (waited == data_delay) begin
        ctl_wvalid <= 1'b1;
        ctl_wdata  <= data;
        ctl_wstrb  <= strobe;
      end
      if (waited == response_delay)
        ctl_bready <= 1'b1;
      @(ctrl_step);
      waited++;
      if (ctrl_seen.ctl_awvalid && ctrl_seen.ctl_awready) begin
        address_taken = 1'b1;
        ctl_awvalid <= 1'b0;
      end
      if (ctrl_seen.ctl_wvalid && ctrl_seen.ctl_wready) begin
        data_taken = 1'b1;
        ctl_wvalid <= 1'b0;
      end
      if (waited > AXI_TIMEOUT + address_delay + data_delay) begin
        fail($sformatf("write to 0x%03x not accepted", address));
        master_idle();
        return;
      end
    end

    while (!(ctrl_seen.ctl_bvalid && ctrl_seen.ctl_bready)) begin
      if (waited >= response_delay)
        ctl_bready <= 1'b1;
      @(ctrl_step);
      waited++;
      if (waited > AXI_TIMEOUT + address_delay + data_delay + response_delay) begin
        fail($sformatf("no write response for 0x%03x", address));
        master_idle();
        return;
      end
    end
    ctl_bready <= 1'b0;
  endtask

  // Write offered by hand, each channel dropped once taken
  bit address_sent = 1'b0;
  bit data_sent    = 1'b0;

  task automatic offer_write(input logic [11:0] address, input logic [31:0] data, input logic response_ready);
    @(ctrl_step);
    ctl_awvalid  <= 1'b1;
    ctl_awaddr   <= address;
    ctl_wvalid   <= 1'b1;
    ctl_wdata    <= data;
    ctl_wstrb    <= 4'hF;
    ctl_bready   <= response_ready;
    address_sent = 1'b0;
    data_sent    = 1'b0;
  endtask

  task automatic write_step();
    @(ctrl_step);
    if (ctrl_seen.ctl_awvalid && ctrl_seen.ctl_awready) begin
      address_sent = 1'b1;
      ctl_awvalid <= 1'b0;
    end
    if (ctrl_seen.ctl_wvalid && ctrl_seen.ctl_wready) begin
      data_sent = 1'b1;
      ctl_wvalid <= 1'b0;
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    axi_write_timed(address, data, 4'hF, 0, 0, 0);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    waited = 0;
    data   = 'x;
    @(ctrl_step);
    ctl_arvalid <= 1'b1;
    ctl_araddr  <= address;
    ctl_rready  <= 1'b1;
    do begin
      @(ctrl_step);
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03x not accepted", address));
        master_idle();
        return;
      end
    end while (!ctrl_seen.ctl_arready);
    ctl_arvalid <= 1'b0;
    do begin
      @(ctrl_step);
      if (++waited > 2 * AXI_TIMEOUT) begin
        fail($sformatf("no read response for 0x%03x", address));
        master_idle();
        return;
      end
    end while (!ctrl_seen.ctl_rvalid);
    data = ctrl_seen.ctl_rdata;
    ctl_rready <= 1'b0;
  endtask

  function automatic logic control_signal(int which);
    case (which)
      0:       return ctrl_seen.ctl_awready;
      1:       return ctrl_seen.ctl_wready;
      2:       return ctrl_seen.ctl_bvalid;
      3:       return ctrl_seen.ctl_arready;
      default: return ctrl_seen.ctl_rvalid;
    endcase
  endfunction

  task automatic wait_control(int which, string what);
    int waited;
    waited = 0;
    do begin
      @(ctrl_step);
      waited++;
    end while (!control_signal(which) && waited < AXI_TIMEOUT);
    if (!control_signal(which))
      fail({what, " never came"});
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03x) read 0x%08x, expected 0x%08x", name, address, data, expected));
  endtask

  task automatic write_ctrl(logic enable);
    axi_write(ADDR_CTRL, {31'b0, enable});
    expect_enable = enable;
  endtask

  task automatic write_irq_enable(logic [2:0] enables);
    axi_write(ADDR_IRQ_ENABLE, {29'b0, enables});
    expect_irq_enable = enables;
  endtask

  task automatic clear_irq(logic [2:0] bits);
    axi_write(ADDR_IRQ_STATUS, {29'b0, bits});
    if (bits[0]) expect_irq_done  = 1'b0;
    if (bits[1]) expect_irq_drop  = 1'b0;
    if (bits[2]) expect_irq_pivot = 1'b0;
  endtask

  task automatic expect_irq_pin();
    logic expected;
    @(ctrl_step);
    expected = |(expect_irq_status() & expect_irq_enable);
    if (ctrl_seen.ctl_irq !== expected)
      fail($sformatf("ctl_irq %b, expected %b (IRQ_STATUS %03b, IRQ_ENABLE %03b)",
                     ctrl_seen.ctl_irq, expected, expect_irq_status(), expect_irq_enable));
  endtask

  // Events, counters and the pin, read at a quiet point
  task automatic expect_events();
    expect_register(ADDR_IRQ_STATUS, {29'b0, expect_irq_status()}, "IRQ_STATUS");
    expect_register(ADDR_DONE_COUNT, {16'b0, expect_done}, "DONE_COUNT");
    expect_register(ADDR_DROP_COUNT, {16'b0, expect_drop}, "DROP_COUNT");
    expect_register(ADDR_LAST_TAG, {16'b0, expect_pivot_tag, expect_last_tag}, "LAST_TAG");
    expect_irq_pin();
  endtask

  task automatic expect_settings();
    expect_register(ADDR_CTRL, {31'b0, expect_enable}, "CTRL");
    expect_register(ADDR_IRQ_ENABLE, {29'b0, expect_irq_enable}, "IRQ_ENABLE");
  endtask

  // -------------------------------------------------------------------------
  // Test steps
  // -------------------------------------------------------------------------

  // Pins start high and fall a quarter cycle in, so that gate-level runs see an
  // assertion edge on the synchronizers.
  task automatic power_on(bit release_ctrl, bit release_core);
    #(core_low_ns / 4.0);
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    core_cycles(8);
    core_mid();
    if (release_ctrl)
      rst_ctrl_n = 1'b1;
    if (release_core)
      rst_core_n = 1'b1;
    if (release_ctrl)
      wait (!ctrl_in_reset);
    if (release_core)
      wait (!core_in_reset);
  endtask

  task automatic assert_core_reset();
    #(core_high_ns / 3.0);
    rst_core_n = 1'b0;
  endtask

  task automatic release_core_reset();
    core_mid();
    rst_core_n = 1'b1;
    wait (!core_in_reset);
  endtask

  task automatic release_ctrl_reset();
    core_mid();
    rst_ctrl_n = 1'b1;
    wait (!ctrl_in_reset);
  endtask

  task automatic wait_drained(int subbands);
    int waited;
    waited = 0;
    while (!(source_idle() && expect_queue.size() == 0)) begin
      @(core_step);
      if (++waited > subbands * SUBBAND_TIMEOUT) begin
        fail($sformatf("timed out with %0d subbands still expected (beat %0d) and %0d packets to send",
                       expect_queue.size(), wt_beat, ring_count + current_active));
        return;
      end
    end
  endtask

  task automatic wait_source_idle();
    int waited;
    waited = 0;
    while (!source_idle()) begin
      @(core_step);
      if (++waited > SUBBAND_TIMEOUT) begin
        fail($sformatf("channel beats not accepted (%0d packets left)", ring_count + current_active));
        return;
      end
    end
  endtask

  task automatic wait_done_count(logic [15:0] count);
    int waited;
    waited = 0;
    while (expect_done != count) begin
      @(core_step);
      if (++waited > SUBBAND_TIMEOUT) begin
        fail($sformatf("DONE count stayed at %0d, waiting for %0d", expect_done, count));
        return;
      end
    end
  endtask

  task automatic wait_weight_beats(longint count);
    int waited;
    waited = 0;
    while (wt_beats_taken < count) begin
      @(core_step);
      if (++waited > SUBBAND_TIMEOUT) begin
        fail($sformatf("weight beat count stayed at %0d, waiting for %0d", wt_beats_taken, count));
        return;
      end
    end
  endtask

  task automatic wait_paused();
    int waited;
    waited = 0;
    while (!paused) begin
      @(core_step);
      if (++waited > 2 * SUBBAND_TIMEOUT) begin
        fail("weight stream never reached its pause point");
        return;
      end
    end
  endtask

  // No weight beat may appear while nothing is expected
  task automatic expect_silence(int cycles);
    longint taken_before;
    taken_before = wt_beats_taken;
    ready_mode = READY_HIGH;
    core_cycles(cycles);
    if (wt_beats_taken != taken_before)
      fail($sformatf("%0d weight beats appeared where none were due", wt_beats_taken - taken_before));
  endtask

  // -------------------------------------------------------------------------
  // Run: workload
  // -------------------------------------------------------------------------

  task automatic run_workload();
    longint interval;
    longint longest;
    real    load_end;
    real    idle_start;
    int     count;

    step("16-user two-term subbands back to back");
    power_on(1, 1);
    write_ctrl(1);
    for (int s = 0; s < case_subbands[CASE_WORKLOAD]; s++)
      send_subband(CASE_WORKLOAD, s);
    wait_drained(case_subbands[CASE_WORKLOAD]);

    count   = last_beat_cycle.size();
    longest = 0;
    for (int n = 1; n < count; n++) begin
      interval = last_beat_cycle[n] - last_beat_cycle[n - 1];
      $display("subband %0d to %0d: %0d cycles", n - 1, n, interval);
      if (interval > longest)
        longest = interval;
      if (interval != SUSTAINED_CYCLES)
        fail($sformatf("subband_cycles from subband %0d to %0d is %0d, expected %0d",
                       n - 1, n, interval, SUSTAINED_CYCLES));
    end
    if (count != case_subbands[CASE_WORKLOAD])
      fail($sformatf("%0d of %0d subbands completed", count, case_subbands[CASE_WORKLOAD]));

    // Subband 0 finds the core idle, and its channel beats come without gaps.
    if (count > 0) begin
      $display("subband 0: %0d cycles from its first channel beat to its last weight beat", latency_cycles[0]);
      if (latency_cycles[0] != SINGLE_CYCLES)
        fail($sformatf("single-subband latency is %0d cycles, expected %0d", latency_cycles[0], SINGLE_CYCLES));
    end
    $display("FIGURE subband_cycles %0d", longest);
    $display("subband_cycles %0d against the limit of 9250 and the requirement formula 34100/4 + 700 = 9225", longest);
    if (count > 1) begin
      $display("FIGURE load_start_ns %0.3f", last_beat_ns[0]);
      $display("FIGURE load_end_ns %0.3f", last_beat_ns[count - 1]);
    end

    step("idle with clocks running");
    load_end = $realtime;
    core_cycles(1000);
    idle_start = $realtime;
    core_cycles(3000);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);

    step("counters after the workload");
    expect_events();
    expect_register(ADDR_STATUS, 32'h0, "STATUS");
  endtask

  // -------------------------------------------------------------------------
  // Run: sweep
  // -------------------------------------------------------------------------

  task automatic run_sweep();
    step("K 4, 5, 8, 13, 16 by T 1, 2, 3");
    power_on(1, 1);
    write_ctrl(1);
    in_gap_percent = 5;
    for (int s = 0; s < case_subbands[CASE_SWEEP]; s++)
      send_subband(CASE_SWEEP, s);
    wait_drained(case_subbands[CASE_SWEEP]);
    settle();
    expect_events();
  endtask

  // -------------------------------------------------------------------------
  // Run: review
  // -------------------------------------------------------------------------

  task automatic send_case(int case_index);
    for (int s = 0; s < case_subbands[case_index]; s++)
      send_subband(case_index, s);
    wait_drained(case_subbands[case_index]);
    settle();
    expect_events();
  endtask

  task automatic run_review();
    int     first;
    int     count;
    longint interval;
    longint longest;

    step("Gram mirror of saturated Q parts");
    power_on(1, 1);
    write_ctrl(1);
    send_case(CASE_MIRROR);

    step("nonzero padding entries after 16-user subbands");
    send_case(CASE_PADDING);

    step("16-user three-term subbands back to back");
    first = last_beat_cycle.size();
    send_case(CASE_SERIES);

    count   = last_beat_cycle.size() - first;
    longest = 0;
    for (int n = first + 1; n < first + count; n++) begin
      interval = last_beat_cycle[n] - last_beat_cycle[n - 1];
      $display("three-term subband %0d to %0d: %0d cycles", n - first - 1, n - first, interval);
      if (interval > longest)
        longest = interval;
      if (interval != SERIES_CYCLES)
        fail($sformatf("t3_subband_cycles from subband %0d to %0d is %0d, expected %0d",
                       n - first - 1, n - first, interval, SERIES_CYCLES));
    end
    if (count != case_subbands[CASE_SERIES])
      fail($sformatf("%0d of %0d three-term subbands completed", count, case_subbands[CASE_SERIES]));
    $display("FIGURE t3_subband_cycles %0d", longest);
  endtask

  // -------------------------------------------------------------------------
  // Run: backpressure
  // -------------------------------------------------------------------------

  task automatic run_backpressure();
    longint beats;
    int     id;

    step("first subband offered while the core is still in reset");
    power_on(1, 0);
    write_ctrl(1);
    write_irq_enable(IRQ_DONE);
    send_subband(CASE_SHORT, 0);
    release_core_reset();
    wait_drained(1);
    if (first_cycle_beats != 1)
      fail("no channel beat was offered in the first cycle after core reset release");

    step("random wt_tready and channel gaps");
    ready_mode     = READY_RANDOM;
    ready_percent  = 55;
    in_gap_percent = 30;
    send_subband(CASE_SHORT, 1);
    send_subband(CASE_SHORT, 2);
    for (int s = 0; s < 4; s++)
      send_subband(CASE_SMALL, s);
    wait_drained(6);
    ready_mode     = READY_HIGH;
    in_gap_percent = 0;
    settle();
    expect_events();
    expect_register(ADDR_STATUS, 32'h0, "STATUS when idle");

    step("output FIFO full, computation stalled");
    id = subband_id(CASE_SHORT, 1);
    send(good_packet(id));
    beats = wt_beats_taken;
    wait_weight_beats(beats + 40);
    @(negedge clk_core);
    ready_mode = READY_LOW;
    core_cycles(1500);
    expect_register(ADDR_STATUS, STATUS_BUSY | STATUS_OUT_PENDING, "STATUS with the output stalled");
    @(negedge clk_core);
    ready_mode = READY_HIGH;
    wait_drained(1);

    step("first subband after an idle gap");
    core_cycles(3000);
    send_subband(CASE_SMALL, 4);
    wait_drained(1);

    step("wt_tready low across the end of the last subband");
    pause_back = 4;
    ready_mode = READY_PAUSE;
    send_subband(CASE_SMALL, 5);
    wait_paused();
    core_cycles(1200);
    settle();
    expect_register(ADDR_STATUS, STATUS_OUT_PENDING, "STATUS with the last beats held");
    expect_events();
    @(negedge clk_core);
    pause_release = 1'b1;
    ready_mode    = READY_HIGH;
    pause_back    = 1;
    wait_drained(1);
    settle();
    expect_events();
    expect_register(ADDR_STATUS, 32'h0, "STATUS after the held beats");
  endtask

  // -------------------------------------------------------------------------
  // Run: malformed
  // -------------------------------------------------------------------------

  task automatic send_single_beat(int align);
    packet_t packet;
    packet       = bad_packet(subband_id(CASE_SMALL, 0), 0, 1, sub_tuser[subband_id(CASE_SMALL, 0)]);
    packet.align = align;
    send(packet);
    wait_source_idle();
  endtask

  task automatic run_malformed();
    int          id16;
    int          id4;
    logic [15:0] tuser;
    packet_t     packet;
    logic [15:0] drops_before;

    id16 = subband_id(CASE_SHORT, 1);
    id4  = subband_id(CASE_SMALL, 1);

    power_on(1, 1);
    write_ctrl(1);
    write_irq_enable(IRQ_DROP);

    step("single-beat drop on a clk_ctrl edge");
    send_single_beat(ALIGN_CTRL);
    if (!last_take_aligned)
      fail("bench: the beat was not taken on a clk_ctrl edge");
    settle();
    expect_events();
    clear_irq(IRQ_DROP);
    expect_irq_pin();

    step("single-beat drop between clk_ctrl edges");
    send_single_beat(ALIGN_BETWEEN);
    if (last_take_aligned)
      fail("bench: the beat was taken on a clk_ctrl edge");
    settle();
    expect_events();
    clear_irq(IRQ_DROP);

    step("seven single-beat drops back to back");
    for (int n = 0; n < 7; n++)
      send(bad_packet(id4, 0, 1, sub_tuser[id4]));
    wait_source_idle();
    settle();
    expect_events();

    step("beat count one short and one long");
    send(bad_packet(id16, 0, sub_in_length[id16] - 1, sub_tuser[id16]));
    send(bad_packet(id16, 0, sub_in_length[id16] + 1, sub_tuser[id16]));
    send(good_packet(id4));
    wait_drained(1);

    step("TLAST early inside a packet, then the rest as its own packet");
    send(bad_packet(id16, 0, 10, sub_tuser[id16]));
    send(bad_packet(id16, 10, sub_in_length[id16] - 10, sub_tuser[id16]));
    step("TLAST 20 beats late");
    send(bad_packet(id16, 0, sub_in_length[id16] + 20, sub_tuser[id16]));
    send(good_packet(id4));
    wait_drained(1);
    settle();
    expect_events();
    clear_irq(IRQ_DROP | IRQ_DONE);

    step("USERS and TERMS out of range");
    tuser = sub_tuser[id4];
    send(bad_packet(id4, 0, 64, {tuser[15:13], 5'd0, tuser[7:0]}));
    send(bad_packet(id4, 0, 64, {tuser[15:13], 5'd3, tuser[7:0]}));
    send(bad_packet(id4, 0, 320, {tuser[15:13], 5'd17, tuser[7:0]}));
    send(bad_packet(id4, 0, 64, {tuser[15:13], 5'd31, tuser[7:0]}));
    send(bad_packet(id4, 0, 64, {tuser[15], 2'd0, tuser[12:0]}));
    send(bad_packet(id16, 0, sub_in_length[id16], {tuser[15], 2'd0, sub_tuser[id16][12:0]}));

    step("well-formed packet with TUSER changing after its first beat");
    packet           = good_packet(subband_id(CASE_SMALL, 2));
    packet.garble    = 1'b1;
    packet.tuser[15] = 1'b1;
    send(packet);
    wait_drained(1);
    settle();
    expect_events();

    step("done and drop events in the same core cycle");
    write_irq_enable(IRQ_DROP | IRQ_DONE);
    clear_irq(IRQ_DROP | IRQ_DONE);
    pause_back = 1;
    ready_mode = READY_PAUSE;
    send_subband(CASE_SMALL, 3);
    wait_paused();
    ch_hold = 1'b1;
    send(bad_packet(id4, 0, 1, sub_tuser[id4]));
    core_cycles(4);
    if (!paused)
      fail("bench: last weight beat not waiting");
    @(negedge clk_core);
    ch_hold       = 1'b0;
    pause_release = 1'b1;
    ready_mode    = READY_HIGH;
    wait_drained(1);
    settle();
    expect_events();

    step("DROP_COUNT wraps at 2^16");
    clear_irq(IRQ_DROP | IRQ_DONE);
    drops_before = expect_drop;
    packet = bad_packet(id4, 0, 1, sub_tuser[id4]);
    for (int n = 0; n < 40000; n++)
      send(packet);
    wait_drops(drops_before + 16'd40000);
    settle();
    expect_register(ADDR_DROP_COUNT, {16'b0, expect_drop}, "DROP_COUNT after 40000 drops");
    for (int n = 0; n < 25539; n++)
      send(packet);
    wait_drops(drops_before + 16'd3);
    settle();
    expect_events();
    if (expect_drop != drops_before + 16'd3)
      fail("bench: drop count did not wrap");

    step("well-formed subband after the drops");
    send_subband(CASE_SHORT, 1);
    wait_drained(1);
    settle();
    expect_events();
  endtask

  task automatic wait_drops(logic [15:0] count);
    int waited;
    waited = 0;
    while (expect_drop != count || !source_idle()) begin
      @(core_step);
      if (++waited > 200000) begin
        fail($sformatf("drops stayed at %0d, waiting for %0d", expect_drop, count));
        return;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Run: degenerate
  // -------------------------------------------------------------------------

  task automatic run_degenerate();
    power_on(1, 1);
    write_ctrl(1);
    write_irq_enable(IRQ_PIVOT);
    pause_back = 1;
    ready_mode = READY_PAUSE;
    for (int s = 0; s < case_subbands[CASE_DEGENERATE]; s++)
      send_subband(CASE_DEGENERATE, s);

    // Each subband pauses before its last beat, so the registers are read
    // between events.
    for (int s = 0; s < case_subbands[CASE_DEGENERATE]; s++) begin
      step($sformatf("degenerate subband %0d, pivot flag %0d", s, sub_flag[subband_id(CASE_DEGENERATE, s)]));
      wait_paused();
      settle();
      expect_register(ADDR_DONE_COUNT, {16'b0, expect_done}, "DONE_COUNT before the last beat");
      @(negedge clk_core);
      pause_release = 1'b1;
      wait_done_count(16'(s + 1));
      settle();
      expect_events();
      clear_irq(IRQ_PIVOT | IRQ_DONE);
      expect_irq_pin();
    end
    ready_mode = READY_HIGH;
    wait_drained(1);
  endtask

  // -------------------------------------------------------------------------
  // Run: core_reset
  // -------------------------------------------------------------------------

  task automatic read_during_core_reset();
    expect_register(ADDR_STATUS, STATUS_CORE_RESET, "STATUS in core reset");
    expect_settings();
  endtask

  task automatic run_core_reset();
    longint beats;
    int     id16;

    id16 = subband_id(CASE_SHORT, 1);
    power_on(1, 1);
    write_ctrl(1);
    write_irq_enable(IRQ_DONE | IRQ_DROP | IRQ_PIVOT);
    send_subband(CASE_SMALL, 0);
    wait_drained(1);
    settle();
    expect_events();

    step("core reset during input, 100 beats into a packet");
    beats = ch_beats_taken;
    send(good_packet(id16));
    while (ch_beats_taken < beats + 100)
      @(core_step);
    assert_core_reset();
    core_cycles(4);
    read_during_core_reset();
    release_core_reset();
    core_cycles(3);
    if (first_cycle_beats != 1)
      fail($sformatf("bench: %0d beats taken in first cycles after core reset release", first_cycle_beats));
    wait_source_idle();
    settle();
    expect_events();
    expect_settings();

    step("clean subband after the reset");
    send_subband(CASE_SMALL, 1);
    wait_drained(1);
    settle();
    expect_events();

    step("core reset during output with the FIFO full");
    send(good_packet(id16));
    send_subband(CASE_SMALL, 2);
    beats = wt_beats_taken;
    wait_weight_beats(beats + 100);
    @(negedge clk_core);
    ready_mode = READY_LOW;
    core_cycles(300);
    assert_core_reset();
    core_cycles(3);
    release_core_reset();
    expect_silence(3000);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after the reset");
    expect_events();

    step("core reset while the weights stream");
    send_subband(CASE_SHORT, 0);
    beats = wt_beats_taken;
    wait_weight_beats(beats + 20);
    assert_core_reset();
    core_cycles(2);
    release_core_reset();
    expect_silence(2000);

    step("clean subband found by its first-beat flag");
    send_subband(CASE_SMALL, 3);
    send_subband(CASE_SHORT, 2);
    wait_drained(2);
    settle();
    expect_events();
    expect_settings();
    if (cut_frames < 2)
      fail($sformatf("bench: %0d weight frames cut, expected 2", cut_frames));
  endtask

  // -------------------------------------------------------------------------
  // Run: ctrl_reset
  // -------------------------------------------------------------------------

  task automatic run_ctrl_reset();
    logic [31:0] data;
    int          waited;

    power_on(1, 1);
    write_ctrl(1);
    write_irq_enable(IRQ_DONE | IRQ_DROP | IRQ_PIVOT);
    send_subband(CASE_SMALL, 0);
    wait_drained(1);
    settle();
    expect_events();

    step("control reset with a read response outstanding");
    send_subband(CASE_SHORT, 1);
    send_subband(CASE_SMALL, 1);
    core_cycles(2000);
    @(ctrl_step);
    ctl_arvalid <= 1'b1;
    ctl_araddr  <= ADDR_LAST_TAG;
    ctl_rready  <= 1'b0;
    wait_control(SIGNAL_ARREADY, "ctl_arready");
    ctl_arvalid <= 1'b0;
    wait_control(SIGNAL_RVALID, "read response to hold across the control reset");
    ctrl_cycles(3);
    #(core_high_ns / 2.0);
    rst_ctrl_n = 1'b0;
    master_idle();
    ctrl_cycles(6);

    step("read in the first control cycle after release");
    core_mid();
    rst_ctrl_n = 1'b1;
    do @(ctrl_step); while (!ctrl_seen.release_edge);
    ctl_arvalid <= 1'b1;
    ctl_araddr  <= ADDR_CTRL;
    ctl_rready  <= 1'b1;
    @(ctrl_step);
    if (!ctrl_seen.ctl_arready)
      fail("read address not accepted in the first control cycle after release");
    ctl_arvalid <= 1'b0;
    wait_control(SIGNAL_RVALID, "response to the first read after control reset");
    if (ctrl_seen.ctl_rvalid && ctrl_seen.ctl_rdata !== 32'h0)
      fail($sformatf("CTRL read 0x%08x after control reset, expected 0", ctrl_seen.ctl_rdata));
    ctl_rready <= 1'b0;
    expect_settings();
    expect_irq_pin();

    step("subband in computation completes, the next one waits");
    wait_done_count(expect_done + 16'd1);
    core_cycles(100);
    if (expect_queue.size() != 1)
      fail($sformatf("%0d subbands committed, expected 1 waiting", expect_queue.size()));
    expect_silence(3000);
    expect_register(ADDR_STATUS, 32'h0, "STATUS with a subband waiting for ENABLE");
    expect_events();

    step("control reset with a write response outstanding");
    @(ctrl_step);
    ctl_awvalid <= 1'b1;
    ctl_awaddr  <= ADDR_IRQ_ENABLE;
    ctl_wvalid  <= 1'b1;
    ctl_wdata   <= 32'h7;
    ctl_wstrb   <= 4'hF;
    ctl_bready  <= 1'b0;
    wait_control(SIGNAL_AWREADY, "ctl_awready");
    ctl_awvalid <= 1'b0;
    if (ctrl_seen.ctl_wvalid && !ctrl_seen.ctl_wready)
      wait_control(SIGNAL_WREADY, "ctl_wready");
    ctl_wvalid <= 1'b0;
    wait_control(SIGNAL_BVALID, "write response to hold across the control reset");
    ctrl_cycles(2);
    #(core_high_ns / 2.0);
    rst_ctrl_n = 1'b0;
    master_idle();
    ctrl_cycles(5);

    step("write in the first control cycle after release");
    core_mid();
    rst_ctrl_n = 1'b1;
    do @(ctrl_step); while (!ctrl_seen.release_edge);
    ctl_awvalid <= 1'b1;
    ctl_awaddr  <= ADDR_IRQ_ENABLE;
    ctl_wvalid  <= 1'b1;
    ctl_wdata   <= 32'h5;
    ctl_wstrb   <= 4'hF;
    ctl_bready  <= 1'b1;
    @(ctrl_step);
    if (!(ctrl_seen.ctl_awready && ctrl_seen.ctl_wready))
      fail("write not accepted in the first control cycle after release");
    ctl_awvalid <= 1'b0;
    ctl_wvalid  <= 1'b0;
    wait_control(SIGNAL_BVALID, "write response");
    ctl_bready <= 1'b0;
    expect_irq_enable = 3'b101;
    expect_settings();
    expect_irq_pin();

    step("waiting subband starts once enabled");
    write_ctrl(1);
    wait_drained(1);
    settle();
    expect_events();
  endtask

  // -------------------------------------------------------------------------
  // Run: both_resets
  // -------------------------------------------------------------------------

  task automatic run_both_resets();
    logic [31:0] data;

    power_on(1, 1);
    write_ctrl(1);
    write_irq_enable(IRQ_DONE);
    send_subband(CASE_SMALL, 0);
    wait_drained(1);

    step("both resets in mid-traffic, core released first");
    send_subband(CASE_SHORT, 1);
    core_cycles(1500);
    core_mid();
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    master_idle();
    send_subband(CASE_SMALL, 1);
    core_cycles(10);
    release_core_reset();
    core_cycles(20);
    release_ctrl_reset();
    expect_register(ADDR_ID, ID_VALUE, "ID after both resets");
    expect_settings();
    expect_events();
    expect_register(ADDR_STATUS, 32'h0, "STATUS with a subband waiting for ENABLE");
    expect_silence(1500);
    write_ctrl(1);
    wait_drained(1);
    settle();
    expect_events();

    step("both resets, control released first");
    send_subband(CASE_SMALL, 2);
    send_subband(CASE_SMALL, 3);
    core_cycles(300);
    core_mid();
    rst_ctrl_n = 1'b0;
    rst_core_n = 1'b0;
    master_idle();
    core_cycles(10);
    core_mid();
    rst_ctrl_n = 1'b1;
    do @(ctrl_step); while (!ctrl_seen.release_edge);
    ctl_awvalid <= 1'b1;
    ctl_awaddr  <= ADDR_CTRL;
    ctl_wvalid  <= 1'b1;
    ctl_wdata   <= 32'h1;
    ctl_wstrb   <= 4'hF;
    ctl_bready  <= 1'b1;
    @(ctrl_step);
    if (!(ctrl_seen.ctl_awready && ctrl_seen.ctl_wready))
      fail("write not accepted in the first control cycle after release");
    ctl_awvalid <= 1'b0;
    ctl_wvalid  <= 1'b0;
    wait_control(SIGNAL_BVALID, "write response");
    ctl_bready <= 1'b0;
    expect_enable = 1'b1;
    send_subband(CASE_SMALL, 4);
    core_cycles(20);
    release_core_reset();
    wait_drained(1);
    settle();
    expect_events();
    expect_settings();
  endtask

  // -------------------------------------------------------------------------
  // Run: registers
  // -------------------------------------------------------------------------

  // The write to IRQ_ENABLE acts on the edge after both its halves are taken,
  // and a read accepted on or before that edge returns the old value.
  task automatic write_then_read(logic [2:0] value, int read_delay);
    logic [31:0] data;
    logic [31:0] old_value;
    int          ar_edge;
    int          aw_edge;
    int          w_edge;
    int          acting_edge;
    int          waited;
    old_value = {29'b0, expect_irq_enable};
    @(ctrl_step);
    ctl_awvalid <= 1'b1;
    ctl_awaddr  <= ADDR_IRQ_ENABLE;
    ctl_wvalid  <= 1'b1;
    ctl_wdata   <= {29'b0, value};
    ctl_wstrb   <= 4'hF;
    ctl_bready  <= 1'b1;
    ctl_araddr  <= ADDR_IRQ_ENABLE;
    ctl_rready  <= 1'b1;
    ar_edge = -1;
    aw_edge = -1;
    w_edge  = -1;
    waited  = 0;
    while ((ar_edge < 0 || aw_edge < 0 || w_edge < 0) && waited < AXI_TIMEOUT) begin
      if (waited == read_delay)
        ctl_arvalid <= 1'b1;
      @(ctrl_step);
      if (ctrl_seen.ctl_arvalid && ctrl_seen.ctl_arready) begin
        ar_edge = waited;
        ctl_arvalid <= 1'b0;
      end
      if (ctrl_seen.ctl_awvalid && ctrl_seen.ctl_awready) begin
        aw_edge = waited;
        ctl_awvalid <= 1'b0;
      end
      if (ctrl_seen.ctl_wvalid && ctrl_seen.ctl_wready) begin
        w_edge = waited;
        ctl_wvalid <= 1'b0;
      end
      waited++;
    end

    data   = 'x;
    waited = 0;
    while ((ctrl_seen.ctl_bready || ctrl_seen.ctl_rready) && waited < AXI_TIMEOUT) begin
      @(ctrl_step);
      if (ctrl_seen.ctl_rvalid && ctrl_seen.ctl_rready) begin
        data = ctrl_seen.ctl_rdata;
        ctl_rready <= 1'b0;
      end
      if (ctrl_seen.ctl_bvalid && ctrl_seen.ctl_bready)
        ctl_bready <= 1'b0;
      waited++;
    end
    master_idle();
    expect_irq_enable = value;

    acting_edge = (aw_edge > w_edge ? aw_edge : w_edge) + 1;
    if (ar_edge <= acting_edge) begin
      if (data !== old_value)
        fail($sformatf("read at offset %0d from the write returned 0x%08x, expected the old 0x%08x",
                       ar_edge - acting_edge + 1, data, old_value));
    end else if (data !== {29'b0, value})
      fail($sformatf("read after the write acted returned 0x%08x, expected 0x%08x", data, {29'b0, value}));
    expect_settings();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    longint      accepted_before;
    int          waited;

    power_on(1, 1);

    step("reset values");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_STATUS, 32'h0, "STATUS");
    expect_settings();
    expect_events();

    step("unmapped addresses and byte offsets");
    expect_register(12'h020, 32'h0, "offset 0x020");
    expect_register(12'h400, 32'h0, "offset 0x400");
    expect_register(12'h804, 32'h0, "offset 0x804");
    expect_register(12'hFFC, 32'h0, "offset 0xFFC");
    expect_register(12'h002, ID_VALUE, "ID at byte offset 2");
    axi_write(12'h404, 32'hFFFF_FFFF);
    axi_write(12'h810, 32'hFFFF_FFFF);
    axi_write(12'h020, 32'hFFFF_FFFF);
    expect_settings();
    expect_register(12'h020, 32'h0, "offset 0x020 after a write");

    step("read-only registers ignore writes");
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_DONE_COUNT, 32'hFFFF_FFFF);
    axi_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    axi_write(ADDR_LAST_TAG, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
    expect_events();

    step("write strobes and field widths");
    axi_write_timed(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110, 0, 0, 0);
    expect_settings();
    axi_write_timed(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0001, 0, 0, 0);
    expect_irq_enable = 3'b111;
    expect_settings();
    axi_write_timed(ADDR_IRQ_ENABLE, 32'h0000_0002, 4'b0001, 0, 0, 0);
    expect_irq_enable = 3'b010;
    expect_settings();
    axi_write_timed(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0000, 0, 0, 0);
    expect_settings();
    axi_write_timed(ADDR_CTRL, 32'hFFFF_FFFE, 4'b1111, 0, 0, 0);
    expect_settings();

    step("data before address and address before data");
    axi_write_timed(ADDR_IRQ_ENABLE, 32'h4, 4'hF, 5, 0, 0);
    expect_irq_enable = 3'b100;
    expect_settings();
    axi_write_timed(ADDR_IRQ_ENABLE, 32'h1, 4'hF, 0, 6, 0);
    expect_irq_enable = 3'b001;
    expect_settings();

    step("read on, before and after the edge on which a write acts");
    write_then_read(3'b110, 0);
    write_then_read(3'b011, 1);
    write_then_read(3'b101, 2);
    write_then_read(3'b010, 3);

    step("second write address held while a write response is outstanding");
    accepted_before = aw_taken;
    offer_write(ADDR_IRQ_ENABLE, 32'h3, 1'b0);
    while (!(address_sent && data_sent))
      write_step();
    wait_control(SIGNAL_BVALID, "write response");
    offer_write(ADDR_CTRL, 32'h1, 1'b0);
    repeat (10)
      write_step();
    if (aw_taken != accepted_before + 1)
      fail("second write address accepted while the first response was held");
    ctl_bready <= 1'b1;
    write_step();
    ctl_bready <= 1'b0;
    waited = 0;
    while (!(address_sent && data_sent) && waited < AXI_TIMEOUT) begin
      write_step();
      waited++;
    end
    ctl_bready <= 1'b1;
    wait_control(SIGNAL_BVALID, "second write response");
    ctl_bready <= 1'b0;
    expect_irq_enable = 3'b011;
    expect_enable     = 1'b1;
    expect_settings();
    write_ctrl(0);

    step("second read address held while a read response is outstanding");
    accepted_before = ar_taken;
    @(ctrl_step);
    ctl_arvalid <= 1'b1;
    ctl_araddr  <= ADDR_IRQ_ENABLE;
    ctl_rready  <= 1'b0;
    wait_control(SIGNAL_ARREADY, "ctl_arready");
    ctl_araddr <= ADDR_ID;
    wait_control(SIGNAL_RVALID, "read response");
    ctrl_cycles(10);
    if (ar_taken != accepted_before + 1)
      fail("second read address accepted while the first response was held");
    if (ctrl_seen.ctl_rdata !== 32'h3)
      fail($sformatf("held read returned 0x%08x, expected 0x3", ctrl_seen.ctl_rdata));
    ctl_rready <= 1'b1;
    @(ctrl_step);
    ctl_rready <= 1'b0;
    waited = 0;
    while (ctrl_seen.ctl_arvalid && waited < AXI_TIMEOUT) begin
      @(ctrl_step);
      if (ctrl_seen.ctl_arready)
        ctl_arvalid <= 1'b0;
      waited++;
    end
    ctl_rready <= 1'b1;
    wait_control(SIGNAL_RVALID, "second read response");
    if (ctrl_seen.ctl_rdata !== ID_VALUE)
      fail($sformatf("second read returned 0x%08x, expected the ID", ctrl_seen.ctl_rdata));
    ctl_rready <= 1'b0;
    expect_settings();

    step("committed subbands wait while ENABLE is low");
    write_irq_enable(IRQ_DONE);
    send_subband(CASE_SMALL, 0);
    send_subband(CASE_SMALL, 1);
    send_subband(CASE_SMALL, 2);
    core_cycles(1200);
    expect_register(ADDR_STATUS, STATUS_IN_FULL, "STATUS with both buffers committed");
    if (ch_beats_taken != sub_in_length[subband_id(CASE_SMALL, 0)] + sub_in_length[subband_id(CASE_SMALL, 1)])
      fail($sformatf("%0d channel beats taken with both buffers full", ch_beats_taken));
    if (core_seen.ch_tready !== 1'b0)
      fail("ch_tready is high with both buffers committed");
    expect_events();

    step("ENABLE starts them");
    write_ctrl(1);
    ctrl_cycles(8);
    expect_register(ADDR_STATUS, STATUS_BUSY | STATUS_IN_FULL, "STATUS in computation");
    wait_drained(3);
    settle();
    expect_events();

    step("W1C and IRQ_ENABLE");
    clear_irq(3'b000);
    expect_events();
    clear_irq(IRQ_DROP | IRQ_PIVOT);
    expect_events();
    axi_write_timed(ADDR_IRQ_STATUS, 32'h1, 4'b0000, 0, 0, 0);
    expect_irq_done = 1'b0;
    expect_events();
    write_irq_enable(3'b000);
    send_subband(CASE_SMALL, 3);
    wait_drained(1);
    settle();
    expect_events();
    write_irq_enable(IRQ_DONE);
    expect_irq_pin();
    write_irq_enable(IRQ_DROP);
    expect_irq_pin();
    send(bad_packet(subband_id(CASE_SMALL, 0), 0, 5, sub_tuser[subband_id(CASE_SMALL, 0)]));
    wait_source_idle();
    settle();
    expect_events();
    write_irq_enable(IRQ_PIVOT);
    expect_events();
    send_subband(CASE_DEGENERATE, 3);
    wait_drained(1);
    settle();
    expect_events();
    clear_irq(IRQ_DONE | IRQ_DROP | IRQ_PIVOT);
    expect_events();

    step("ENABLE cleared while a subband is in computation");
    write_irq_enable(IRQ_DONE);
    write_ctrl(0);
    send_subband(CASE_SMALL, 4);
    send_subband(CASE_SMALL, 5);
    wait_source_idle();
    write_ctrl(1);
    waited = 0;
    do begin
      axi_read(ADDR_STATUS, data);
      waited++;
    end while (!data[0] && waited < 20);
    if (!data[0])
      fail("STATUS.BUSY never rose after ENABLE");
    write_ctrl(0);
    wait_done_count(expect_done + 16'd1);
    expect_silence(2500);
    expect_register(ADDR_STATUS, 32'h0, "STATUS with the second subband waiting");
    write_ctrl(1);
    wait_drained(1);
    settle();
    expect_events();
  endtask

  // -------------------------------------------------------------------------
  // Run: status_reset
  // -------------------------------------------------------------------------

  longint      fall_cycle    = 0;
  longint      status_accept [$];
  logic [31:0] status_value  [$];

  // STATUS reads back to back, arvalid held until the last address is taken
  task automatic read_status_burst(int count);
    int waited;
    status_accept.delete();
    status_value.delete();
    ctl_arvalid <= 1'b1;
    ctl_araddr  <= ADDR_STATUS;
    ctl_rready  <= 1'b1;
    waited = 0;
    while (status_value.size() < count && waited < AXI_TIMEOUT) begin
      @(ctrl_step);
      waited++;
      if (ctrl_seen.ctl_rvalid && ctrl_seen.ctl_rready)
        status_value.push_back(ctrl_seen.ctl_rdata);
      if (ctrl_seen.ctl_arvalid && ctrl_seen.ctl_arready) begin
        status_accept.push_back(core_cycle);
        if (status_accept.size() == count)
          ctl_arvalid <= 1'b0;
      end
    end
    master_idle();
    if (status_value.size() < count)
      fail($sformatf("%0d of %0d STATUS reads answered", status_value.size(), count));
  endtask

  // A read with CORE_RESET set must be 0x8 alone. Without it, the read must equal
  // the levels from before the reset, and only for up to STATUS_LAG core cycles.
  // Zero is refused because CORE_RESET changes on the same edge as the levels.
  task automatic check_status_reads(string name, logic [31:0] levels);
    for (int n = 0; n < status_value.size(); n++) begin
      longint      lag;
      logic [31:0] data;
      string       read;
      lag  = status_accept[n] - fall_cycle;
      data = status_value[n];
      read = $sformatf("%s, read taken %0d core edges after the fall", name, lag);
      $display("%s: STATUS 0x%08x", read, data);
      if (data[3]) begin
        if (data !== STATUS_CORE_RESET)
          fail($sformatf("%s: STATUS 0x%08x with CORE_RESET, expected 0x00000008", read, data));
      end else if (lag > STATUS_LAG) begin
        fail($sformatf("%s: STATUS 0x%08x, expected 0x00000008", read, data));
      end else if (data !== levels) begin
        fail($sformatf("%s: STATUS 0x%08x, expected 0x%08x or 0x00000008", read, data, levels));
      end
    end
  endtask

  // The first read is offered after a clk_ctrl edge and taken on the first
  // clk_ctrl edge after the pin falls. With core_only set, the pin falls after
  // the following clk_core edge, which is not a clk_ctrl edge.
  task automatic status_reset_trial(int delay_ps, bit core_only);
    string       name;
    string       edge_kind;
    logic [31:0] levels;
    edge_kind = core_only ? "a core-only edge" : "a clk_ctrl edge";
    name      = $sformatf("fall %0d ps after %s", delay_ps, edge_kind);
    step(name);

    send_subband(CASE_SHORT, 1);
    send_subband(CASE_SMALL, 0);
    wait_source_idle();
    settle();
    levels = STATUS_BUSY | STATUS_IN_FULL;
    expect_register(ADDR_STATUS, levels, "STATUS in computation before the core reset");

    @(ctrl_step);
    fork
      read_status_burst(2);
      begin
        if (core_only)
          @(core_step);
        #(delay_ps / 1000.0 - STEP_NS);
        rst_core_n = 1'b0;
        fall_cycle = core_cycle;
      end
    join
    if (status_accept.size() > 0 && status_accept[0] != fall_cycle + (core_only ? 1 : 2))
      fail($sformatf("bench: first read taken %0d core edges after the fall", status_accept[0] - fall_cycle));
    check_status_reads(name, levels);

    while (core_cycle < fall_cycle + STATUS_LAG + 1)
      @(core_step);
    @(ctrl_step);
    read_status_burst(2);
    check_status_reads(name, levels);
    expect_settings();
    while (core_cycle < fall_cycle + 40)
      @(core_step);

    release_core_reset();
    settle();
    expect_register(ADDR_STATUS, 32'h0, "STATUS after the core reset");
    expect_events();
  endtask

  int fall_delays_ps [3] = '{300, 700, 900};

  task automatic run_status_reset();
    power_on(1, 1);
    write_ctrl(1);
    write_irq_enable(IRQ_DONE);

    foreach (fall_delays_ps[n])
      status_reset_trial(fall_delays_ps[n], 1'b1);
    foreach (fall_delays_ps[n])
      status_reset_trial(fall_delays_ps[n], 1'b0);

    step("clean subband after the resets");
    send_subband(CASE_SHORT, 1);
    wait_drained(1);
    settle();
    expect_events();
    expect_register(ADDR_STATUS, 32'h0, "STATUS after the clean subband");
  endtask

  // -------------------------------------------------------------------------
  // Run: fifo_depth
  // -------------------------------------------------------------------------

  task automatic run_fifo_depth();
    int id;
    int run;

    power_on(1, 1);
    write_ctrl(1);
    for (int s = 0; s < case_subbands[CASE_FIFO]; s++) begin
      id = subband_id(CASE_FIFO, s);
      step($sformatf("K %0d T %0d, wt_tready low for %0d cycles after three beats",
                     sub_tuser[id][12:8], sub_tuser[id][14:13], STALL_CYCLES));
      stall_after = wt_beats_taken + 3;
      ready_mode  = READY_STALL;
      send(good_packet(id));
      wait_weight_beats(stall_after);
      core_cycles(STALL_CYCLES);

      @(negedge clk_core);
      ready_mode = READY_HIGH;
      do @(core_step); while (!core_seen.wt_tready);
      run = 0;
      while (core_seen.wt_tvalid && run < 64) begin
        run++;
        @(core_step);
      end
      $display("K %0d T %0d: %0d beats back to back after wt_tready rose",
               sub_tuser[id][12:8], sub_tuser[id][14:13], run);
      if (run != FIFO_BEATS)
        fail($sformatf("K %0d: %0d beats back to back after the stall, expected %0d",
                       sub_tuser[id][12:8], run, FIFO_BEATS));
      wait_drained(1);
    end
    settle();
    expect_events();
    expect_register(ADDR_STATUS, 32'h0, "STATUS after the stalls");
  endtask

  // -------------------------------------------------------------------------
  // Main
  // -------------------------------------------------------------------------

  initial begin
    int period_ps;
    int seed;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ seed;
    period_ps    = int'(period_ns * 1000.0 + 0.5);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns  = (period_ps - period_ps / 2) / 1000.0;
    $display("run %s: clk_core %0d ps, clk_ctrl %0d ps", test_name, period_ps, 2 * period_ps);

    if (test_name == "workload")
      watchdog_cycles = 100000;
    else if (test_name == "sweep")
      watchdog_cycles = 200000;
    else if (test_name == "malformed")
      watchdog_cycles = 300000;
    else if (test_name == "degenerate")
      watchdog_cycles = 90000;
    else if (test_name == "review")
      watchdog_cycles = 260000;
    else
      watchdog_cycles = 70000;

    load_cases();
    fork
      run_clocks();
    join_none

    if (test_name == "workload")
      run_workload();
    else if (test_name == "sweep")
      run_sweep();
    else if (test_name == "backpressure")
      run_backpressure();
    else if (test_name == "malformed")
      run_malformed();
    else if (test_name == "degenerate")
      run_degenerate();
    else if (test_name == "core_reset")
      run_core_reset();
    else if (test_name == "ctrl_reset")
      run_ctrl_reset();
    else if (test_name == "both_resets")
      run_both_resets();
    else if (test_name == "registers")
      run_registers();
    else if (test_name == "review")
      run_review();
    else if (test_name == "status_reset")
      run_status_reset();
    else if (test_name == "fifo_depth")
      run_fifo_depth();
    else
      fail($sformatf("unknown test %s", test_name));

    step("end of run");
    settle();
    if (!source_idle() || expect_queue.size() != 0)
      fail($sformatf("run ended with %0d packets unsent and %0d subbands expected",
                     ring_count + current_active, expect_queue.size()));
    $display("run %s: %0d subbands out, %0d weight beats, %0d channel beats, %0d core cycles",
             test_name, last_beat_cycle.size(), wt_beats_taken, ch_beats_taken, core_cycle);
    if (error_count != 0)
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
