# ---------------------------------------------------------------------------
# stevia_zfp.design.toml: design part of every stevia_zfp sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/stevia_zfp.limits.toml"
design  = "design.json"
patience = 4

# clk_ctrl is divided from clk_core outside the block, rising edges aligned
related_clocks = [["clk_core", "clk_ctrl"]]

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
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ctl_bresp", "ctl_rresp", "ctl_rdata[16]", "ctl_rdata[19]", "ctl_rdata[20]", "ctl_rdata[21]",
          "ctl_rdata[23]", "ctl_rdata[24]", "ctl_rdata[26]", "ctl_rdata[29]", "ctl_rdata[31]"]
reason = "every response is OKAY, and these read-data bits are 0 in ID (0x5A460001) and unused by every other register"

[[allow]]
what   = "unread_input"
names  = ["ch_tuser[15]", "ctl_araddr[0]", "ctl_araddr[1]", "ctl_awaddr[0]", "ctl_awaddr[1]",
          "ctl_wdata[3]", "ctl_wdata[4]", "ctl_wdata[5]", "ctl_wdata[6]", "ctl_wdata[7]", "ctl_wdata[8]",
          "ctl_wdata[9]", "ctl_wdata[10]", "ctl_wdata[11]", "ctl_wdata[12]", "ctl_wdata[13]",
          "ctl_wdata[14]", "ctl_wdata[15]", "ctl_wdata[16]", "ctl_wdata[17]", "ctl_wdata[18]",
          "ctl_wdata[19]", "ctl_wdata[20]", "ctl_wdata[21]", "ctl_wdata[22]", "ctl_wdata[23]",
          "ctl_wdata[24]", "ctl_wdata[25]", "ctl_wdata[26]", "ctl_wdata[27]", "ctl_wdata[28]",
          "ctl_wdata[29]", "ctl_wdata[30]", "ctl_wdata[31]", "ctl_wstrb[1]", "ctl_wstrb[2]", "ctl_wstrb[3]"]
reason = "ch_tuser[15] is reserved, registers are word-addressed, and every writable field lies in bits [2:0] of byte 0"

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

# Feed points where the chip's M8 straps, one VDD and one VSS every 40 um,
# cross the block's M7 supply straps.
sources.VDD = [
    ["M7", 5.024, 10.0], ["M7", 15.024, 10.0], ["M7", 25.024, 10.0], ["M7", 35.024, 10.0],
    ["M7", 45.024, 10.0], ["M7", 55.024, 10.0], ["M7", 65.024, 10.0], ["M7", 75.024, 10.0],
    ["M7", 85.024, 10.0], ["M7", 95.024, 10.0], ["M7", 105.024, 10.0], ["M7", 115.024, 10.0],
    ["M7", 125.024, 10.0], ["M7", 135.024, 10.0], ["M7", 145.024, 10.0], ["M7", 155.024, 10.0],
    ["M7", 165.024, 10.0], ["M7", 175.024, 10.0], ["M7", 185.024, 10.0], ["M7", 195.024, 10.0],
    ["M7", 5.024, 50.0], ["M7", 15.024, 50.0], ["M7", 25.024, 50.0], ["M7", 35.024, 50.0],
    ["M7", 45.024, 50.0], ["M7", 55.024, 50.0], ["M7", 65.024, 50.0], ["M7", 75.024, 50.0],
    ["M7", 85.024, 50.0], ["M7", 95.024, 50.0], ["M7", 105.024, 50.0], ["M7", 115.024, 50.0],
    ["M7", 125.024, 50.0], ["M7", 135.024, 50.0], ["M7", 145.024, 50.0], ["M7", 155.024, 50.0],
    ["M7", 165.024, 50.0], ["M7", 175.024, 50.0], ["M7", 185.024, 50.0], ["M7", 195.024, 50.0],
    ["M7", 5.024, 90.0], ["M7", 15.024, 90.0], ["M7", 25.024, 90.0], ["M7", 35.024, 90.0],
    ["M7", 45.024, 90.0], ["M7", 55.024, 90.0], ["M7", 65.024, 90.0], ["M7", 75.024, 90.0],
    ["M7", 85.024, 90.0], ["M7", 95.024, 90.0], ["M7", 105.024, 90.0], ["M7", 115.024, 90.0],
    ["M7", 125.024, 90.0], ["M7", 135.024, 90.0], ["M7", 145.024, 90.0], ["M7", 155.024, 90.0],
    ["M7", 165.024, 90.0], ["M7", 175.024, 90.0], ["M7", 185.024, 90.0], ["M7", 195.024, 90.0],
    ["M7", 5.024, 130.0], ["M7", 15.024, 130.0], ["M7", 25.024, 130.0], ["M7", 35.024, 130.0],
    ["M7", 45.024, 130.0], ["M7", 55.024, 130.0], ["M7", 65.024, 130.0], ["M7", 75.024, 130.0],
    ["M7", 85.024, 130.0], ["M7", 95.024, 130.0], ["M7", 105.024, 130.0], ["M7", 115.024, 130.0],
    ["M7", 125.024, 130.0], ["M7", 135.024, 130.0], ["M7", 145.024, 130.0], ["M7", 155.024, 130.0],
    ["M7", 165.024, 130.0], ["M7", 175.024, 130.0], ["M7", 185.024, 130.0], ["M7", 195.024, 130.0],
]
sources.VSS = [
    ["M7", 4.160, 30.0], ["M7", 14.160, 30.0], ["M7", 24.160, 30.0], ["M7", 34.160, 30.0],
    ["M7", 44.160, 30.0], ["M7", 54.160, 30.0], ["M7", 64.160, 30.0], ["M7", 74.160, 30.0],
    ["M7", 84.160, 30.0], ["M7", 94.160, 30.0], ["M7", 104.160, 30.0], ["M7", 114.160, 30.0],
    ["M7", 124.160, 30.0], ["M7", 134.160, 30.0], ["M7", 144.160, 30.0], ["M7", 154.160, 30.0],
    ["M7", 164.160, 30.0], ["M7", 174.160, 30.0], ["M7", 184.160, 30.0], ["M7", 194.160, 30.0],
    ["M7", 4.160, 70.0], ["M7", 14.160, 70.0], ["M7", 24.160, 70.0], ["M7", 34.160, 70.0],
    ["M7", 44.160, 70.0], ["M7", 54.160, 70.0], ["M7", 64.160, 70.0], ["M7", 74.160, 70.0],
    ["M7", 84.160, 70.0], ["M7", 94.160, 70.0], ["M7", 104.160, 70.0], ["M7", 114.160, 70.0],
    ["M7", 124.160, 70.0], ["M7", 134.160, 70.0], ["M7", 144.160, 70.0], ["M7", 154.160, 70.0],
    ["M7", 164.160, 70.0], ["M7", 174.160, 70.0], ["M7", 184.160, 70.0], ["M7", 194.160, 70.0],
    ["M7", 4.160, 110.0], ["M7", 14.160, 110.0], ["M7", 24.160, 110.0], ["M7", 34.160, 110.0],
    ["M7", 44.160, 110.0], ["M7", 54.160, 110.0], ["M7", 64.160, 110.0], ["M7", 74.160, 110.0],
    ["M7", 84.160, 110.0], ["M7", 94.160, 110.0], ["M7", 104.160, 110.0], ["M7", 114.160, 110.0],
    ["M7", 124.160, 110.0], ["M7", 134.160, 110.0], ["M7", 144.160, 110.0], ["M7", 154.160, 110.0],
    ["M7", 164.160, 110.0], ["M7", 174.160, 110.0], ["M7", 184.160, 110.0], ["M7", 194.160, 110.0],
    ["M7", 4.160, 150.0], ["M7", 14.160, 150.0], ["M7", 24.160, 150.0], ["M7", 34.160, 150.0],
    ["M7", 44.160, 150.0], ["M7", 54.160, 150.0], ["M7", 64.160, 150.0], ["M7", 74.160, 150.0],
    ["M7", 84.160, 150.0], ["M7", 94.160, 150.0], ["M7", 104.160, 150.0], ["M7", 114.160, 150.0],
    ["M7", 124.160, 150.0], ["M7", 134.160, 150.0], ["M7", 144.160, 150.0], ["M7", 154.160, 150.0],
    ["M7", 164.160, 150.0], ["M7", 174.160, 150.0], ["M7", 184.160, 150.0], ["M7", 194.160, 150.0],
]
