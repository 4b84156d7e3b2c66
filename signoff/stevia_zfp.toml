# ---------------------------------------------------------------------------
# stevia_zfp.toml: sign-off configuration of the stevia_zfp block
# ---------------------------------------------------------------------------

include = "signoff/stevia_zfp.limits.toml"
design  = "design.json"
patience = 4

# clk_ctrl is divided from clk_core outside the block, rising edges aligned
related_clocks = [["clk_core", "clk_ctrl"]]

# ---------------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/stevia_zfp.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/stevia_zfp.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# ---------------------------------------------------------------------------
# Clocks and crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ctrl_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through its own two-stage synchronizer"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
