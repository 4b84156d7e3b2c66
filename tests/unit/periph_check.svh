// ----------------------------------------------------------------------------
// periph_check.svh: self-check tasks for unit benches
// ----------------------------------------------------------------------------

// A check named by +fault=NAME compares against the inverted expected value,
// so each check can be seen to fail once.

int    check_count = 0;
int    error_count = 0;
int    fault_hits  = 0;
string fault_name  = "";

initial begin
  if (!$value$plusargs("fault=%s", fault_name))
    fault_name = "";
end

task automatic check(input string name, input logic [127:0] got, input logic [127:0] want);
  logic [127:0] expected;
  expected = want;
  if (name == fault_name) begin
    expected = ~want;
    fault_hits++;
  end
  check_count++;
  if (got !== expected) begin
    error_count++;
    if (error_count <= 8)
      $display("FAIL %s at %0t: got %h, expected %h", name, $time, got, expected);
  end
endtask

task automatic finish_bench(input string bench);
  if (fault_name != "" && fault_hits == 0) begin
    $display("FAIL %s: check %s was never reached", bench, fault_name);
    error_count++;
  end
  if (error_count == 0 && check_count > 0)
    $display("UNIT PASS %s (%0d checks)", bench, check_count);
  else
    $display("UNIT FAIL %s (%0d of %0d checks failed)", bench, error_count, check_count);
  $finish;
endtask
