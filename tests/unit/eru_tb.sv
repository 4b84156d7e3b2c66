// ----------------------------------------------------------------------------
// eru_tb.sv: unit testbench of the elimination unit
// ----------------------------------------------------------------------------

module eru_tb;

  // ==========================================================================
  // Constants and signals
  // ==========================================================================

  localparam int CASE_WORDS   = 65;
  localparam int MAX_CASES    = 8192;
  localparam int MAX_WORDS    = 1 + CASE_WORDS * MAX_CASES;
  localparam int ENTRIES      = 31;
  localparam int END_TIMEOUT  = 20000;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic [4:0]  users;
  logic [2:0]  size_groups;
  logic        zin_valid;
  logic        zin_kind;
  logic [3:0]  zin_index;
  logic [31:0] zin_data;
  logic        band_valid;
  logic [5:0]  band_addr;
  logic [31:0] band_data;
  logic        band_ready;
  logic [4:0]  steps_done;
  logic        pivot_flag;
  logic        busy;

  logic [31:0] vectors [MAX_WORDS];
  logic [31:0] expected [ENTRIES];
  logic        written [ENTRIES];
  int          size;
  int          errors;
  int          cycle;
  int          ready_mode;
  int          ready_hold;
  bit          checking;

  logic        last_valid;
  logic        last_ready;
  logic [5:0]  last_addr;
  logic [31:0] last_data;
  logic [4:0]  last_done;
  int          last_step_cycle;
  int          step_interval_max;
  bit          measure_steps;

  logic        write_kind [32];
  logic [3:0]  write_index [32];
  logic [31:0] write_data [32];
  int          write_count;

  zfp_eru dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .users       (users),
    .size_groups (size_groups),
    .zin_valid   (zin_valid),
    .zin_kind    (zin_kind),
    .zin_index   (zin_index),
    .zin_data    (zin_data),
    .band_valid  (band_valid),
    .band_addr   (band_addr),
    .band_data   (band_data),
    .band_ready  (band_ready),
    .steps_done  (steps_done),
    .pivot_flag  (pivot_flag),
    .busy        (busy)
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Band write ready
  // ==========================================================================

  always @(posedge clk) begin
    if (ready_mode == 0) begin
      band_ready <= 1'b1;
    end else if (ready_mode == 1) begin
      band_ready <= 1'($urandom_range(1, 0));
    end else if (ready_hold > 0) begin
      ready_hold <= ready_hold - 1;
      band_ready <= 1'b0;
    end else if ($urandom_range(15, 0) == 0) begin
      ready_hold <= $urandom_range(40, 1);
      band_ready <= 1'b0;
    end else begin
      band_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Band write monitor
  // ==========================================================================

  function automatic bit row_written(int row);
    if (!written[2*row])
      return 1'b0;
    if (row >= 1 && !written[2*row-1])
      return 1'b0;
    if (row < size - 1 && !written[2*row+1])
      return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (checking && rst_n && !start) begin

      // accepted entries
      if (band_valid && band_ready) begin
        if (band_addr >= 6'(2*size - 1)) begin
          $display("ERROR cycle %0d: band write to entry %0d beyond 2N-2 (N = %0d)", cycle, band_addr, size);
          errors++;
        end else if (written[band_addr]) begin
          $display("ERROR cycle %0d: entry %0d written twice", cycle, band_addr);
          errors++;
        end else if (band_data !== expected[band_addr]) begin
          $display("ERROR cycle %0d: entry %0d is %08h, expected %08h", cycle, band_addr, band_data, expected[band_addr]);
          errors++;
        end
        if (band_addr < 6'(ENTRIES))
          written[band_addr] = 1'b1;
      end

      // an offered entry stays until taken
      if (last_valid && !last_ready && (!band_valid || band_addr != last_addr || band_data != last_data)) begin
        $display("ERROR cycle %0d: entry %0d withdrawn or changed before band_ready", cycle, last_addr);
        errors++;
      end

      // steps_done counts complete rows
      if (steps_done != last_done) begin
        if (steps_done < last_done || (steps_done != 5'd16 && steps_done != last_done + 5'd1)) begin
          $display("ERROR cycle %0d: steps_done went from %0d to %0d", cycle, last_done, steps_done);
          errors++;
        end
        for (int row = 0; row < size && row < int'(steps_done); row++) begin
          if (!row_written(row)) begin
            $display("ERROR cycle %0d: steps_done %0d but row %0d incomplete", cycle, steps_done, row);
            errors++;
          end
        end
        if (measure_steps && last_done >= 5'd1 && steps_done != 5'd16) begin
          if (cycle - last_step_cycle > step_interval_max)
            step_interval_max = cycle - last_step_cycle;
        end
        last_step_cycle = cycle;
      end
    end
    last_valid <= band_valid && rst_n && !start;
    last_ready <= band_ready;
    last_addr  <= band_addr;
    last_data  <= band_data;
    last_done  <= (rst_n && !start) ? steps_done : 5'd0;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic idle_inputs();
    start     = 1'b0;
    zin_valid = 1'b0;
    zin_kind  = 1'b0;
    zin_index = 4'd0;
    zin_data  = 32'd0;
  endtask

  task automatic build_writes(int base, int case_users, int groups, bit send_padding);
    write_count = 0;
    for (int block = 0; block < groups; block++) begin
      int first;
      first = write_count;
      for (int i = 4*block; i < 4*block + 4; i++) begin
        if (i < case_users || send_padding) begin
          write_kind[write_count]  = 1'b0;
          write_index[write_count] = 4'(i);
          write_data[write_count]  = {16'd0, vectors[base + 1 + i][15:0]};
          write_count++;
          if (i >= 1) begin
            write_kind[write_count]  = 1'b1;
            write_index[write_count] = 4'(i);
            write_data[write_count]  = vectors[base + 17 + i];
            write_count++;
          end
        end
      end
      for (int k = write_count - 1; k > first; k--) begin
        int other;
        logic        swap_kind;
        logic [3:0]  swap_index;
        logic [31:0] swap_data;
        other = first + int'($urandom_range(k - first, 0));
        swap_kind           = write_kind[k];
        swap_index          = write_index[k];
        swap_data           = write_data[k];
        write_kind[k]       = write_kind[other];
        write_index[k]      = write_index[other];
        write_data[k]       = write_data[other];
        write_kind[other]   = swap_kind;
        write_index[other]  = swap_index;
        write_data[other]   = swap_data;
      end
    end
  endtask

  // The sequencer may send index j only once step j-4 has started, so the
  // bench waits on the unit's own step register for the exact boundary.
  function automatic bit write_allowed(int index);
    if (index < 4)
      return 1'b1;
    return dut.step != 5'h1F && int'(dut.step) >= index - 4;
  endfunction

  task automatic send_writes(int delay_mode, int stop_after);
    for (int w = 0; w < write_count && w < stop_after; w++) begin
      int delay;
      while (!write_allowed(int'(write_index[w])))
        @(negedge clk);
      delay = 0;
      if (delay_mode == 1)
        delay = $urandom_range(3, 0);
      if (delay_mode == 2 && $urandom_range(7, 0) == 0)
        delay = $urandom_range(60, 0);
      repeat (delay) @(negedge clk);
      zin_valid = 1'b1;
      zin_kind  = write_kind[w];
      zin_index = write_index[w];
      zin_data  = write_data[w];
      @(negedge clk);
      zin_valid = 1'b0;
    end
  endtask

  task automatic pulse_start(int case_users, int groups);
    users       = 5'(case_users);
    size_groups = 3'(groups);
    start       = 1'b1;
    @(negedge clk);
    start       = 1'b0;
  endtask

  task automatic run_case(int index, int mode);
    int  base;
    int  case_users;
    int  groups;
    bit  send_padding;
    int  delay_mode;
    int  waited;
    base         = 1 + CASE_WORDS * index;
    case_users   = int'(vectors[base][4:0]);
    groups       = int'(vectors[base][10:8]);
    send_padding = vectors[base][12];
    size         = 4 * groups;
    ready_mode   = mode % 3;
    delay_mode   = (mode / 3) % 3;
    for (int e = 0; e < ENTRIES; e++) begin
      expected[e] = vectors[base + 33 + e];
      written[e]  = 1'b0;
    end
    build_writes(base, case_users, groups, send_padding);

    // cut short by a new start or by a reset
    if (mode >= 9) begin
      checking = 1'b0;
      pulse_start(case_users, groups);
      send_writes(delay_mode, int'($urandom_range(write_count, 1)));
      repeat ($urandom_range(40, 0)) @(negedge clk);
      if (mode == 10) begin
        rst_n  = 1'b0;
        @(negedge clk);
        rst_n  = 1'b1;
        @(negedge clk);
        if (band_valid || busy || steps_done != 5'd0 || pivot_flag) begin
          $display("ERROR case %0d: outputs not cleared by reset", index);
          errors++;
        end
      end
    end

    checking      = 1'b1;
    measure_steps = (ready_mode == 0 && delay_mode == 0 && mode < 9);
    pulse_start(case_users, groups);
    send_writes(delay_mode, write_count);

    waited = 0;
    while (busy && waited < END_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    repeat (3) @(negedge clk);
    if (busy || band_valid) begin
      $display("ERROR case %0d: unit still busy after %0d cycles", index, END_TIMEOUT);
      errors++;
    end
    for (int e = 0; e < 2*size - 1; e++) begin
      if (!written[e]) begin
        $display("ERROR case %0d: entry %0d never written", index, e);
        errors++;
      end
    end
    if (steps_done != 5'd16) begin
      $display("ERROR case %0d: steps_done %0d at the end", index, steps_done);
      errors++;
    end
    if (pivot_flag !== vectors[base + 64][0]) begin
      $display("ERROR case %0d: pivot_flag %0b, expected %0b", index, pivot_flag, vectors[base + 64][0]);
      errors++;
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    string path;
    int    cases;
    int    limit;
    int    seed;
    int    first_cycle;

    if (!$value$plusargs("vectors=%s", path))
      path = "build/eru/eru_vectors.hex";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    vectors[0] = 32'hxxxxxxxx;
    $readmemh(path, vectors);
    if ($isunknown(vectors[0]) || vectors[0] == 32'd0 || vectors[0] > MAX_CASES) begin
      $display("FAIL eru_tb: no test vectors in %s", path);
      $fatal(1);
    end
    cases = int'(vectors[0]);
    if ($value$plusargs("cases=%d", limit) && limit < cases)
      cases = limit;

    errors            = 0;
    cycle             = 0;
    checking          = 1'b0;
    measure_steps     = 1'b0;
    step_interval_max = 0;
    ready_mode        = 0;
    ready_hold        = 0;
    users             = 5'd0;
    size_groups       = 3'd0;
    rst_n             = 1'b0;
    idle_inputs();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (band_valid || busy || steps_done != 5'd0 || pivot_flag !== 1'b0) begin
      $display("ERROR: outputs not idle after reset");
      errors++;
    end

    first_cycle = cycle;
    for (int index = 0; index < cases; index++) begin
      int mode;
      mode = (index % 97 == 13) ? 9 : (index % 97 == 61) ? 10 : int'($urandom_range(8, 0));
      if (index < 15)
        mode = 0;
      run_case(index, mode);
      if (errors > 20) begin
        $display("FAIL eru_tb: stopped after case %0d", index);
        $fatal(1);
      end
    end

    $display("FIGURE eru_step_cycles %0d", step_interval_max);
    $display("FIGURE eru_bench_cycles %0d", cycle - first_cycle);
    if (errors != 0 || step_interval_max == 0) begin
      $display("FAIL eru_tb: %0d errors in %0d cases", errors, cases);
      $fatal(1);
    end
    $display("PASS eru_tb: %0d cases", cases);
    $finish;
  end

endmodule
