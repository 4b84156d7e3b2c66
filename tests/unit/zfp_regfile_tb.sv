// ----------------------------------------------------------------------------
// zfp_regfile_tb.sv: unit bench for the register file ports
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module zfp_regfile_tb;

  `include "periph_check.svh"

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        w0_en = 1'b0;
  logic [5:0]  w0_addr = '0;
  logic [31:0] w0_data = '0;
  logic        w1_en = 1'b0;
  logic [5:0]  w1_addr = '0;
  logic [31:0] w1_data = '0;
  logic        r0_en = 1'b0;
  logic [5:0]  r0_addr = '0;
  logic [31:0] r0_data;
  logic        r1_en = 1'b0;
  logic [5:0]  r1_addr = '0;
  logic [31:0] r1_data;
  logic        r2_en = 1'b0;
  logic [5:0]  r2_addr = '0;
  logic [31:0] r2_data;
  logic        r3_en = 1'b0;
  logic [5:0]  r3_addr = '0;
  logic [31:0] r3_data;

  zfp_regfile dut (.*);

  always #0.5085 clk = !clk;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // A read returns the entry as it was before the edge that takes it, and its
  // data is compared on the next edge under the name given with the read.
  logic [31:0] model [64];
  logic [63:0] model_written = '0;
  logic [3:0]  read_due = '0;
  logic [31:0] read_value [4];
  string       read_name [4];
  string       issue_name = "";

  always @(posedge clk) begin
    logic [31:0] read_data [4];
    logic [3:0]  read_en;
    logic [5:0]  read_addr [4];

    read_data = '{r0_data, r1_data, r2_data, r3_data};
    for (int p = 0; p < 4; p++)
      if (read_due[p])
        check(read_name[p], read_data[p], read_value[p]);

    read_en   = {r3_en, r2_en, r1_en, r0_en};
    read_addr = '{r0_addr, r1_addr, r2_addr, r3_addr};
    read_due  = '0;
    for (int p = 0; p < 4; p++)
      if (read_en[p] && model_written[read_addr[p]]) begin
        read_due[p]   = 1'b1;
        read_value[p] = model[read_addr[p]];
        read_name[p]  = issue_name;
      end

    if (w0_en) begin
      model[w0_addr]         = w0_data;
      model_written[w0_addr] = 1'b1;
    end
    if (w1_en) begin
      model[w1_addr]         = w1_data;
      model_written[w1_addr] = 1'b1;
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  // one core cycle of port activity, inputs change 0.1 ns after the edge
  task automatic ports(input logic        write0,
                       input logic [5:0]  address0,
                       input logic [31:0] data0,
                       input logic        write1,
                       input logic [5:0]  address1,
                       input logic [31:0] data1,
                       input logic [3:0]  read,
                       input logic [23:0] read_addresses);
    w0_en   = write0;
    w0_addr = address0;
    w0_data = data0;
    w1_en   = write1;
    w1_addr = address1;
    w1_data = data1;
    {r3_en, r2_en, r1_en, r0_en} = read;
    {r3_addr, r2_addr, r1_addr, r0_addr} = read_addresses;
    @(posedge clk);
    #0.1;
    w0_en = 1'b0;
    w1_en = 1'b0;
    {r3_en, r2_en, r1_en, r0_en} = 4'b0000;
  endtask

  // reads issued from here on are compared under this name
  task automatic checked_as(input string name);
    issue_name = name;
  endtask

  // every read port reads every entry, a different one on each port per cycle
  task automatic read_all(input string name);
    checked_as(name);
    for (int k = 0; k < 64; k++)
      ports(1'b0, '0, '0, 1'b0, '0, '0, 4'b1111,
            {6'(k + 48), 6'(k + 32), 6'(k + 16), 6'(k)});
    ports(1'b0, '0, '0, 1'b0, '0, '0, 4'b0000, '0);
  endtask

  function automatic logic [31:0] pattern(input int port, input int entry, input int pass);
    return {8'(pass), 8'(port), 8'(entry), 8'($urandom)};
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (4) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;

    // each write port fills all 64 entries, one write every cycle
    for (int e = 0; e < 64; e++)
      ports(1'b1, 6'(e), pattern(0, e, 1), 1'b0, '0, '0, 4'b0000, '0);
    read_all("w0_every_entry");

    for (int e = 0; e < 64; e++)
      ports(1'b0, '0, '0, 1'b1, 6'(e), pattern(1, e, 2), 4'b0000, '0);
    read_all("w1_every_entry");

    // both write ports every cycle, on different entries, in both directions
    for (int e = 0; e < 64; e++)
      ports(1'b1, 6'(e), pattern(0, e, 3), 1'b1, 6'(63 - e), pattern(1, 63 - e, 3), 4'b0000, '0);
    read_all("dual_write_down");

    for (int e = 0; e < 64; e++)
      ports(1'b1, 6'(63 - e), pattern(0, 63 - e, 4), 1'b1, 6'(e), pattern(1, e, 4), 4'b0000, '0);
    read_all("dual_write_up");

    // a read in the cycle of a write to the same entry gets the old value
    checked_as("read_before_write");
    for (int e = 0; e < 64; e++)
      ports(1'b1, 6'(e), pattern(0, e, 5), 1'b1, 6'(e ^ 32), pattern(1, e ^ 32, 5), 4'b1111,
            {6'(e ^ 32), 6'(e), 6'(e ^ 32), 6'(e)});
    read_all("after_read_before_write");

    // all six ports every cycle, random entries, writes on different entries
    checked_as("random_ports");
    for (int n = 0; n < 4000; n++) begin
      logic [5:0] first;
      logic [5:0] second;
      first  = 6'($urandom);
      second = first ^ 6'($urandom_range(63, 1));
      ports($urandom_range(3, 0) != 0, first, $urandom,
            $urandom_range(3, 0) != 0, second, $urandom,
            4'($urandom), 24'($urandom));
    end
    read_all("after_random_ports");

    finish_bench("zfp_regfile");
  end

  initial begin
    #1ms;
    $display("FAIL watchdog");
    error_count++;
    finish_bench("zfp_regfile");
  end

endmodule
