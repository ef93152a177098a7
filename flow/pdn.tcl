# -----------------------------------------------------------------------------
# pdn.tcl  Power grid from M1 rails to M9 supply pins
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# M8 and M9 carry only power, and the M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -layer M1 -width 0.018                  -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -layer M2 -width 0.018                  -pitch 0.54 -offset 0     -followpins
# M5 and M6 share the M7 pitch of 10.8 um. Each M5 strap takes a via stack from
# every M2 rail through M3 and M4, and at a 5.4 um pitch those stacks and the
# crowded M3 gave 3,521 V3 and V4 cut-spacing and 7,673 M3 spacing violations in
# the first detailed-routing iteration (run trial-route).
add_pdn_stripe -layer M5 -width 0.120 -spacing 0.072   -pitch 10.8 -offset 0.300
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096   -pitch 10.8 -offset 0.513
add_pdn_stripe -layer M7 -width 0.544 -spacing 0.320   -pitch 10.8 -offset 1.000
# M8 and M9 take no signal tracks, so they are dense enough for a bump pad to
# cover three straps of its rail. The M8 offset keeps the strap edges at least
# 0.8 um from the M7 strap ends at the macro halos, which would otherwise take
# V7 arrays of a single cut row.
add_pdn_stripe -layer M8 -width 1.600 -spacing 1.100   -pitch 5.4  -offset 2.792
add_pdn_stripe -layer M9 -width 1.600 -spacing 1.100   -pitch 5.4  -offset 2.000

add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}

# Default via arrays above M6 break the cut spacing of the deck, so the cut pitch is set.
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------
# The macros' supply pins are M4 stripes across their full width, reached by
# M5 straps over each macro. M6 and M7 straps at 5.4 um over the macros take a
# bank's current up to M8 within a few microns, where the core grid's two-cut
# M5-M6 vias and 10.8 um M6 and M7 runs held most of the drop. The M6 offset
# keeps every strap inside the 28 um register files.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 0.600
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.213
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.320 -pitch 5.4 -offset 1.000

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078
