# ----------------------------------------------------------------------------
# power.tcl: taps, supply connections and the block grid
# ----------------------------------------------------------------------------

read_db $::env(IN_DB)

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are cut back by the halo around each SRAM, which keeps cells out of it.
set tap_cell TAPCELL_ASAP7_75t_$::env(PRIMARY_VT_TAG)
tapcell \
    -distance $::env(TAP_DISTANCE) \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M7 straps are the block's supply pins. The chip's M8 straps cross them at 40 um, a whole number of M7 pitches.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart and the rules want 45, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The core's M5 straps run over each SRAM and drop onto its M4 supply pins.
define_pdn_grid -name sram -macro -cells $::env(MACRO_MASTER) -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $::env(OUT_DB)
