// ---------------------------------------------------------------------------
// power_dump.vlt: Verilator trace settings of the power runs
// ---------------------------------------------------------------------------

`verilator_config

// Tracing the bench's own processes stops Verilator with an internal error
// (V3Localize) at its forked clock task. Only the lines above the device
// instance are left traced, so the device and everything below it are dumped.
tracing_off -file "*/stevia_zfp_tb.sv" -lines 147-9999
