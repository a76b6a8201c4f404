# OUTLINE
# The core is one macro row wide: nine store macros (9 x 16.72 = 150.48 um) and
# five pin channels of 4.86 um give 174.78 um, rounded up to 3237 sites.
# A shared channel serves two pin edges of 74 macro inputs each.  At about five
# hold buffers an input (BUFx2, 0.073 um2) that is 54 um2 along a 42 um edge,
# 1.3 um of rows at full density or 2.2 um at 60%; with a 1.08 um halo on each
# side 2.7 um of rows remain.
# The height follows from the area rule, placed standard cells at 51% of the
# core less the macros (13,127 um2).  Synthesis gives 5,922 um2 in 42,196
# cells with 7,019 flip-flops; the scan flops add 0.073 um2 each (512 um2)
# and the first repair about 5% (322 um2), 6,756 um2 placed.
#   core height = (6756 / 0.51 + 13127) / 174.798 = 150.9 um
# The macro pins sit on M4 tracks (0.048 um from 0.012) only when the core
# starts on 4 rows and spans 4 rows more than a multiple of 8, so the core
# took 556 rows (150.12 um) for the first full pass.
# That pass routed at 53.8% (7,057 um2 after the tree, hold repair and port
# buffers).  The frozen outline puts the routed base at 51%:
#   core height = (7057 / 0.51 + 13128) / 174.798 = 154.3 um
# and the nearest row count of the same pin-track rule is 572 (154.44 um).
# The final revision's 8% more logic then routes near 55%.
set site_name        asap7sc7p5t
set site_width       0.054
set row_height       0.27
set core_sites       3237
set core_rows        572
set core_x0          1.08
set core_y0          1.08
set core_margin_top  1.08
set core_margin_east 1.08

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_width   [expr {$core_x1 + $core_margin_east}]
set die_height  [expr {$core_y1 + $core_margin_top}]

# Utilization limits held by the floorplan check (Specification, Physical plan)
set target_utilization 0.51
set utilization_over   0.005
set utilization_under  0.03
set placed_growth      0.016

# MACROS
set channel_width    4.86
set macro_halo_x     1.08
set macro_halo_y     0.54
# West end of the central band: ingress strip, then the peer tables, a channel
# for their pins and the sine table.
set ingress_width    10.8
set table_gap        1.08

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set west_pin_pitch       0.576
set east_pin_pitch       0.576
set north_pin_pitch      0.192

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer   M4

# Every third M7 track stays free for the sample buses that cross the block.
set m7_track_offset   0.016
set m7_track_pitch    0.064
set m7_reserve_every  3
set m7_reserve_phase  0
set m7_min_width      0.032

# POWER GRID
# The M5 strap pitch and offset are whole periods of the reserved M7 tracks
# (0.192 um), so pdn.tcl can centre every strap between two of them.  Most
# of the drop lies in the rails, so the M5 pitch is the one that counts: at
# 3.072 um the worst drop was 3.4%, at 1.536 um 2.1%, while halving the M8
# and M9 pitch gained 0.1%.
set rail_width        0.018
set m5_strap_width    0.12
set m5_strap_pitch    1.536
set m5_strap_offset   0.192
set m8_strap_width    0.48
set m8_strap_pitch    4.8
set m8_strap_offset   1.2
set m9_strap_width    0.48
set m9_strap_pitch    4.8
set m9_strap_offset   1.2
# V6 and V7 need 45 nm between cuts, V8 57 nm.
set stack_cut_pitch   0.08
set v8_cut_pitch      0.12
set tap_distance      25

# PLACEMENT
set place_density     0.6
set scan_chains       8
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# SPARE CELLS
# Groups are placed within this reach of their point, and buffer groups on a
# grid of this pitch over the band and along the pin channels.
set spare_reach      6.0
set spare_grid_pitch 20.0

# SUPPLY DROP
# Every macro counts as active.  Cells take a toggle rate of 0.2 until the
# workload's activity is read.
set macro_power       {fakeram_256x64 0.006 fakeram_32x46 0.002 fakeram7_256x32 0.002}
set supply_voltage    0.63
set toggle_rate       0.2
# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3
