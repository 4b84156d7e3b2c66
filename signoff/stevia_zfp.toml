# ---------------------------------------------------------------------------
# stevia_zfp.toml: sign-off configuration of the stevia_zfp block
# ---------------------------------------------------------------------------

include = "signoff/stevia_zfp.design.toml"

# ---------------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"
