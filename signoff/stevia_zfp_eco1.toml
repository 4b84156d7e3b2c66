# ---------------------------------------------------------------------------
# stevia_zfp_eco1.toml: sign-off configuration of ECO 1 on release 1.0
# ---------------------------------------------------------------------------

include = "signoff/stevia_zfp.design.toml"

# ---------------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth.v"
odb   = "build/eco1/6_final.odb"
gds   = "build/eco1/6_final.gds"

# ---------------------------------------------------------------------------
# Start: release 1.0
# ---------------------------------------------------------------------------

[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "placement"]

# ---------------------------------------------------------------------------
# ECO targets
# ---------------------------------------------------------------------------

# Clock slew 5% under the specification's 60 ps at TT
[[goal]]
figure = "clock_slew_ps"
max    = 57

# Hold margin for flat timing in the chip, which reads 4 to 6 ps worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

[[goal]]
figure = "setup_slack_ns"
min    = 0.005

[[goal]]
figure = "nets_rerouted"
max    = 400
