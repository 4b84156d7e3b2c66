# ----------------------------------------------------------------------------
# unit_table.py: units by top-level instance prefix
# ----------------------------------------------------------------------------

# Prefix and colour of each unit, first match wins
units = [
    ("g_lane[0]", (230, 25, 75)),
    ("g_lane[1]", (245, 130, 48)),
    ("g_lane[2]", (255, 200, 0)),
    ("g_lane[3]", (210, 245, 60)),
    ("u_regfile", (0, 130, 200)),
    ("u_writeback", (145, 30, 180)),
    ("u_eru", (70, 240, 240)),
    ("u_sequencer", (240, 50, 230)),
    ("u_mem", (60, 180, 75)),
    ("u_stream_in", (128, 128, 0)),
    ("u_stream_out", (0, 128, 128)),
    ("u_csr", (170, 110, 40)),
    ("u_status", (170, 110, 40)),
]
other = (160, 160, 160)
macro = (40, 40, 40)


def unit_of(name):
    """Prefix of the unit owning an instance or net name, or None at top level."""
    name = name.replace("\\", "")
    return next((prefix for prefix, colour in units if name.startswith(prefix)), None)
