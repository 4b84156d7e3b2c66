# ---------------------------------------------------------------------------
# stevia_zfp_lp.toml: sign-off configuration of releases 1.2 to 1.4, the low-power layout
# ---------------------------------------------------------------------------

include = "signoff/stevia_zfp.design.toml"

# ---------------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------------

[files]
synth = "build/lp/1_synth.v"
odb   = "build/lp/6_final.odb"
gds   = "build/lp/6_final.gds"

# ---------------------------------------------------------------------------
# Release 1.2 targets, against release 1.1 (run 16)
# ---------------------------------------------------------------------------

# Standard-cell power on the workload, 10% under release 1.1's 26.93 mW
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 24.2

# Clock network power, 25% under release 1.1's 5.81 mW
[[goal]]
figure = "clock_power_mw"
max    = 4.4

[[goal]]
figure = "clock_arrival_clk_core_func_SS_ns"
max    = 0.300

[[goal]]
figure = "clock_skew_ns"
max    = 0.100

# Margins of release 1.1: setup at SS, hold at FF for flat timing in the chip, clock
# slew 5% under the specification's 60 ps at TT
[[goal]]
figure = "setup_slack_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_ns"
min    = 0.006

[[goal]]
figure = "clock_slew_ps"
max    = 57
