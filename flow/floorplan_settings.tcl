# Floorplan settings shared by the floorplan stage and its check

# outline
# The core was sized at RTL freeze (commit 447d46d) for 54% starting
# utilisation and is kept since, so later netlists start at their own.
set ::core_utilisation 0.54
set ::core_size {134.892 162.000}
set ::core_aspect 1.2
set ::die_aspect_range {1.19 1.21}
set ::core_margin_sites 40
set ::core_margin_rows 10

# macro columns
set ::column_inset 15.0
set ::macro_halo {2.16 1.35}
set ::macro_orient {fwd MY drain R0}

# fill bus corridor and its register band
set ::fill_corridor_start [expr {2.0 / 3.0}]
set ::fill_band_density 0.5

# taps
set ::tap_distance 25

# room for the hold buffers on the macro inputs, beside each column
set ::hold_buffer_band 5.4
