# Flow settings, by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# Synthesis
set clock_period 888.9
set main_flavour L
set allowed_flavours {L SL}
set clock_gate_cell ICGx1_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# DFFHQx4 has no scan twin, so flops must map to DFFHQN, whose twin is SDFH.
# The adder cells are kept out because they were slow at this clock.
set synth_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  FAx1_ASAP7_75t_* HAxp5_ASAP7_75t_*
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
}

# Scan
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_exempt_modules {csm_synchronizer csm_reset_synchronizer}

# Floorplan
# The core is sized for 52% starting utilization of the netlist at 2.09:1 and
# stays fixed between RTL changes. Release 1.2's clock gates took 136 um2 of
# load multiplexers out, so it was sized again from 289.332 x 138.240 um.
set core_utilization 0.52
set core_width 287.334
set core_height 137.160
set core_margin 1.62
set lane_height 16.0
set lane_end_density 0.45
set channel_width 14.0
set macro_halo 1.08
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}
set pin_depth 0.4

# Power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.08
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 10.8
set mesh_via_rows 8
# Lane end stages get wider M5 straps: 456 nm is an odd multiple of the 24 nm
# minimum width, as the deck requires, and below its 480 nm maximum
set lane_strap_width 0.456
set lane_strap_regions {lane_entry lane_exit}
set lane_strap_mesh_rows 1
# Cut between a lane strap's wide part and the rest of the strap (M5.S.2: 40 nm)
set lane_strap_gap 0.044
# Half-pitch straps between the wide ones, at the entry stage only
set lane_half_pitch_regions {lane_entry}
# A net whose last strap ends over half a pitch short of the core's east edge
# gets one more strap there (flow/edge_straps.tcl), 0 to leave it out
set edge_straps 1
# Second VSS stripe in each 6 um gap of the M8 mesh, at the deck's 2.0 um maximum
set ground_stripe_width 2.0

# Placement
set repair_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* FAx1_ASAP7_75t_* HAxp5_ASAP7_75t_*
  *x1p*_ASAP7* *xp*_ASAP7* ICG* *_ASAP7_75t_R
}
set place_density 0.62
# Setup repair keeps 25 ps in hand for the clock tree and routing
set setup_margin 25
set repair_passes 200

# Clock tree
# The platform's clock wire estimate is 51 ohm/um, far above M5's 19.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# An x1 gate drove the wire to its gated tree's root with up to 79 ps of slew
# at SS, and the gated leaves came out up to 78 ps apart
set clock_gate_tree_cell ICGx4_ASAP7_75t_L
set clock_cluster_size 20
# At 40 um the builder made leaves up to 69 um across, two groups of flops
# under one buffer in some
set clock_cluster_diameter 25
# The builder clusters the clock gates as it does macros, 168 um across by
# default, and hung two pairs of gates 270 um apart on one leaf (152.6 ps at SS)
set clock_gate_cluster_size 4
set clock_gate_cluster_diameter 40
# The macros' 50 ps hold is met by clocking them ahead of the registers (ps at SS)
set macro_clock_buffer {BUFx8_ASAP7_75t_L A Y}
set macro_clock_lead 60
# Delay of the feed and pin buffers together, and of the feed wire (ps/um)
set macro_buffer_delay 63
set macro_feed_wire_delay 0.5
set macro_clock_reach 150
set macro_clock_wire_cost 0.2
# Register groups that start more than the window ahead of the latest
# register get a buffer in front of their gate or leaf buffer, one a pass (ps at SS)
set clock_trim_buffer {BUFx4_ASAP7_75t_L A Y}
set clock_trim_window 40
set clock_trim_passes 4
# The route repair trims again on the extracted wires: groups that start more
# than this window ahead of the latest register, and end at least the delay
# ahead of it, get one trim buffer (ps at SS)
set route_clock_trim_window 54
set route_clock_trim_delay 25
# and the trimmed groups' registers take this much more hold uncertainty in the
# route repair's own repairs (ps)
set route_clock_trim_hold_margin 5
# The builder's dummy loads balance the tree with cells that toggle at the
# clock rate and drive nothing; the trim above does the balancing instead
set clock_dummy_loads 0
# On the legal tree, the latest gated group is fed one delay buffer earlier at
# a time while it is later than every free register, up to this many times
# (flow/cts.tcl; 0 leaves the tree as the builder and the first gate step left it)
set clock_gate_bypass_steps 20

# Hold repair
# The weak-cell pattern *xp* in repair_dont_use also bars the kit's hold
# cells, so they are admitted to hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Hold slack aimed at on top of the SDC's 8 ps uncertainty, before routing
# and on the extracted route
set hold_margin 4
set route_hold_margin 3

# Power recovery at global route: share of the endpoints with slack whose
# paths are downsized. Off: at global route the resizer crashed in it (signal
# 11 in RecoverPower), and from a fresh session on the repaired placement it
# resized 1,966 cells for 0.05 mW at a cost of 15 ps of WNS (runs/28).
set recover_power_percent 0

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
# Detailed routing crowds M2, where the cells' pins are reached, so global
# route leaves more of M2 and M3 free than of the layers above
set route_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
# Repair at global route keeps less in hand than at placement
set route_setup_margin 10
# Extracted slew came out up to 7% over the global route estimate on long lane
# and transpose nets (342.6 ps against the 320 ps limit at SS, runs/22), so
# repair at global route aims 15% below the limit
set route_slew_margin 15
set route_iterations 64

# Fill
set fill_cells {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}
