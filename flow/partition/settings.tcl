# Partition flow settings

# Design
set design ebc_partition
set sdc_func constraints/ebc_partition.func.sdc
set sdc_shift constraints/ebc_partition.shift.sdc
set threads 4

# Synthesis
# The first threshold voltage is the one for flops and clock buffers. With
# RVT offered, ABC mapped half the logic to it and placement missed the
# period by about 190 ps; LVT alone met it and leaves the SLVT share to the
# repairs.
set synth_period 941
set synth_vts {LVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898

# Floorplan
# Outline and offsets are multiples of the 8.64 um grid, the least common
# multiple of the row height and every routing pitch.
set grid 8.64
set die_units {15 21}
set sram_master fakeram_256x128
set sram_halo 1.08
set channel_1_width 16.0
set channel_2_width 12.0
set pin_layer M4
set pin_pitch 0.192
set routing_layers {M2 M6}
set clock_layers {M4 M6}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# The top routes its own buses on every third M6 unit, a third of the
# tracks spread over the height, so that its buses can cross anywhere and
# the straps and SRAM read buses keep the units between. Units 1, 4, ...,
# 19 of the 21 are symmetric about the middle, so every mirrored copy shows
# the top the same bands.
set reserved_layer M6
set reserved_units {1 4 7 10 13 16 19}

# Power grid
# The first M5 strap pair stands 3.2 um in from the spine edge. At 1.07 um
# its via stacks took the M3 and M4 tracks where the pin wires turn, and
# the router left shorts there through every round.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 4.32 offset 3.228}
set m6_strap {width 0.288 spacing 0.096}
set m6_pairs_per_unit 2

# Placement
set place_density 0.65
set buffer_cell BUFx2_ASAP7_75t_L

# Clock tree
# The tree must meet the 60 ps clock-path limit at SS once routed. It is
# repaired to 50 ps on the placement estimate, to 50 ps again on the global
# routes and to 57 ps on the extracted routes, since the routed tree reads
# up to 20 ps slower than its placement estimate.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
  BUFx24_ASAP7_75t_L}
set clock_slew_target 50.0
set clock_slew_route_target 50.0
set clock_slew_routed_target 57.0

# Scan
set scan_chains 4
set scan_master SDFHx1_ASAP7_75t_L
set scan_flops DFFHQN*
set scan_column 2.16

# Floorplan targets
# The outline is set at RTL freeze so that cells fill 52% of the core
# outside the SRAMs and halos; the check allows five points either way.
set utilization_target 52.0
set utilization_band {47.0 57.0}
