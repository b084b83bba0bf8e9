# abus_tile flow settings, by stage

# Paths
set project_root [file normalize [file join [file dirname [info script]] ../..]]
if {[info exists ::env(TILE_BUILD)]} {
  set build_dir [file normalize $::env(TILE_BUILD)]
} else {
  set build_dir $project_root/build/tile
}
set tile_sdc $project_root/constraints/abus_tile_func.sdc
set thread_count 5
if {[info exists ::env(TILE_THREADS)]} {
  set thread_count $::env(TILE_THREADS)
}

# Floorplan
# Outline and notch in whole double rows (0.54 um) and sites. The floorplan
# log gives the outline that the current netlist needs.
set die_width 116.64
set die_height 58.32
set notch_width 29.16
set notch_depth 19.98
set row_margin 0.27
set utilization_target 0.52
# Taps stand 25 um apart in a checkerboard, inside the kit's 30 um rule.
set tap_distance 25

# Pins
set ring_pin_layers {M4}
set edge_pin_layer M5
set pin_depth 0.192

# Power grid
# Sized for 0.8% drop per rail (5 mV at 0.63 V) with the tile fed at its M6
# straps; the run records hold the estimate.
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513

# Placement
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set place_density_margin 0.08
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Scan
set scan_chains 8
set scan_band_height 2.7
set scan_enable_fanout 24

# Clock tree
# The tree and the clock gates are SLVT, which keeps the insertion delay, and
# with it the derates' share of every path, about 40 ps shorter at SS. The
# tree builder also takes the root buffer for its delay chains, so a BUFx12f
# there keeps BUFx16f out of the tile.
set clock_gate_cell ICGx2_ASAP7_75t_SL
set base_gate_cell ICGx6p67DC_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL

# Repair after the tree, in ps
# Hold inside the tile reads 4 to 6 ps worse in flat timing of the top than
# in the tile alone, and extraction takes about 6 ps more off the margin that
# repair leaves at global route. Both repairs keep a margin for that.
set setup_margin 5
set hold_margin 10
set route_hold_margin 14

# Every input has a hold budget of 0 ps outside and needs 25 to 55 ps of
# delay at FF inside. The platform bars the delay cells (HB*xp67) with the
# other fractional drives, but one HB4 does the work of three BUFx2, so hold
# repair alone may use them.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
# Setup reads about 10 ps worse on extracted wires than on global-route
# estimates at the ring outputs, so repair after global route keeps more.
set route_setup_margin 15

# Global route takes capacity off the lower layers, where every cell pin is
# reached, and moves long wires up to M5 and M6. With the platform's flat
# 0.25, M2 carried 52% against 12% on M5, and detailed routing stalled on M2
# end-of-line rules.
set routing_adjustments {M2 0.6 M3 0.5 M4 0.3 M5 0.15 M6 0.15}

# Fill takes each gap's Vt from its neighbours, so it needs every flavour.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
