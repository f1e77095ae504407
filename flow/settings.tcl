# KIT
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {L R SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set bank_masters {fakeram_256x128 fakeram_256x64}
set regfile_masters {fakeregfile_32x46 fakeregfile_64x64}
set macro_masters [concat $bank_masters $regfile_masters]
set slow_libs {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
  }
}
# The fast corner takes the same library releases as the slow one, although the kit has a later one of SIMPLE RVT.
set fast_libs {}
foreach lib $slow_libs {
  lappend fast_libs [string map {_SS_nldm_ _FF_nldm_} $lib]
}
# The macros have a typical view only, which both corners read.
foreach master $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
  lappend fast_libs $platform_dir/lib/NLDM/$master.lib
}
set rc_rules $platform_dir/rcx_patterns.rules
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25                    ;# a tap every 50 um in a row, offset 25 um in the next, so 25 um along a well
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}

# PART
set design_top bise
set limits_name bise                   ;# the locked limits that the floorplan check reads

# FLOORPLAN
# The outline was derived once from the synthesized netlist at a starting utilization of 53 %, and is fixed
# from then on, since chip integration plans with it and with the pins.
set die_width 190.350
set die_height 173.340
set notch_width 90.180                 ;# the north-east notch that holds the link layer
set notch_height 51.030
set core_margin 1.08                   ;# die edge to core, four rows
set core_utilization 0.53              ;# at most, cells and macros of the synthesized netlist over the core
set rows_above_banks 18.0              ;# RwD ingress and encoders
set rows_below_banks 18.0              ;# drain decoders and output registers
set pin_channel 12.0                   ;# between facing bank pin edges
set back_gap 2.16                      ;# between banks that stand back to back
set stack_gap 2.16                     ;# between stacked banks, whose pins reach their top and bottom edges
set macro_halo 1.08
set drain_width 40.0                   ;# least room west of the banks for the drain pipeline
set link_gap 12.0                      ;# notch west edge to the tracker's pin edge
set rows_above_north_macros 5.4
set hold_queue_macros 2                ;# fakeregfile_32x46, two to a column
set bank_row_west {}                   ;# x of the first bank column, or empty for a row against the east edge
set clock_root_size {10.8 8.64}        ;# rows for the clock root at the middle of the west edge
set forwarded_clocks {drain_clk reg_clk}
set drain_pattern {^u_drain[./]}        ;# the clk_mem pipeline
set clock_root_pattern {^u_clkrst[./]}
# The drain strip takes every SRAM read bit at its east edge, where routing overflowed at the placement
# density, so it is sized at a lower one.
set drain_density 0.45
set drain_corner 8.0                   ;# soft blockage reach on each side of the first bank's west edge
set root_reach 110.0                   ;# clk_mem and clk_reg registers from their divider gate

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set west_pins {
  {ha_rwd_*}
  {clk_core clk_scan rst_core_n rst_mem_n rst_reg_n scan_mode scan_en scan_in* scan_out*}
  {reg_*}
  {ha_fence_*}
  {sf_*}
  {ha_req_*}
}
set west_pin_split {0.0 0.44 0.56 0.69 0.74 0.83 1.0}   ;# shares of the west edge, south to north
set notch_west_pins {{s2m_bisnp_*} {m2s_birsp_*} {m2s_req_*} {m2s_bic_*} {s2m_ndr_*}}
set notch_south_pins {{m2s_rwd_*}}
set south_pins {{drain_clk} {drain_*}}
set south_pin_share 0.5                ;# drain pins take the western half
set pin_corner_gap 2.0                 ;# no pins next to the notch's inner corner
set pin_table [file join [file dirname [info script]] pins.csv]   ;# stated pin positions, from make pin-plan

# POWER GRID
# Straps as {layer width spacing pitch offset}. M5 and M7 are vertical, M6 and M8 horizontal, and the M9
# straps are the block's supply pins. Straps of 1 um and wider on M8 and M9 need 1 um between them.
# M8 and M9 carry no signals and are at 10.8 um, since at 21.6 um the register files in the north arm
# had a single M8 strap within reach and dropped 28 mV.
set core_straps {
  {M5 0.120 0.072  5.400 0.300}
  {M6 0.288 0.096  5.400 0.513}
  {M7 0.544 0.128 10.800 1.000}
  {M8 1.600 1.000 10.800 2.000}
  {M9 1.600 1.000 10.800 4.000}
}
set bank_straps {
  {M5 0.120 0.072  2.700 1.000}
}
# The register files get their own M6 and M7 straps, because the core's M7 at 10.8 um left one strap
# over each of them.
set regfile_straps {
  {M5 0.120 0.072  1.350 0.500}
  {M6 0.288 0.096  2.700 1.000}
  {M7 0.544 0.128  2.700 1.000}
}
set cut_pitch_m6_m7 0.078              ;# V6 spacing
set cut_pitch_m8_m9 0.114              ;# V8 spacing

# SCAN
set scan_chain_count 16
set scan_exclude_patterns {^u_clkrst[./]}
set scan_band_height 5.4               ;# serpentine rows within one chain

# SPARE CELLS
# One group of x1 cells for metal-only repairs, with its own tie cells. Groups stand on a checkerboard lattice
# over the rows, so that every cell lies within the reach of a group's middle, and at a finer step over the
# macros' pin edges and the drain and register logic. A group carries clk_mem or clk_reg flops only where
# registers of that clock make up a quarter of those around it and its divider gate is near, and clk_core
# flops everywhere else.
set spare_cells {
  inverter_0  INVx1_ASAP7_75t_R
  inverter_1  INVx1_ASAP7_75t_R
  nand_0      NAND2x1_ASAP7_75t_R
  nand_1      NAND2x1_ASAP7_75t_R
  nor_0       NOR2x1_ASAP7_75t_R
  nor_1       NOR2x1_ASAP7_75t_R
  aoi         AOI22x1_ASAP7_75t_R
  oai         OAI22x1_ASAP7_75t_R
  xor         XOR2x1_ASAP7_75t_R
  mux_0       AO22x1_ASAP7_75t_R
  mux_1       AO22x1_ASAP7_75t_R
  buffer      BUFx2_ASAP7_75t_R
}
set spare_scan_flop SDFHx1_ASAP7_75t_L           ;# the chains' flop, without reset
set spare_reset_flop DFFASRHQNx1_ASAP7_75t_R     ;# the design's flop with asynchronous reset and set
set spare_scan_mux AO22x1_ASAP7_75t_R            ;# as scan insertion builds it for that flop
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_reach 20.0                   ;# um, Manhattan, from any placed cell to a group's middle
set spare_step 17.0                    ;# um between lattice points, so at most 17 um from a point
set spare_dense_step 10.0              ;# um, the finer lattice
set spare_pin_strip 12.0               ;# um of rows beside a macro pin edge that take the finer lattice
set spare_divided_reach 100.0          ;# um, divided-clock spares from their divider gate
set spare_clock_roots {
  clk_core u_clkrst.u_root_mux.u_cell
  clk_mem  u_clkrst.u_mem_gate.u_cell
  clk_reg  u_clkrst.u_reg_gate.u_cell
}
set metal_rev_pattern {^u_regs\.u_metal_rev\.g_bit\\?\[(\d)\\?\]\.u_(high|low)$}

# PLACEMENT
# Unconstrained endpoints that are expected, and that the flow's check of the constraints lets pass. The
# forwarded clock ports carry a generated clock and no data. The first synchronizer stages of rst_mem_n and
# rst_reg_n, on their own clocks and on the root clock, are bounded by set_max_delay from their unclocked pins,
# which the timer does not count.
set accepted_unconstrained {
  drain_clk
  reg_clk
  u_clkrst.u_mem_reset_sync.u_stage0/D
  u_clkrst.u_reg_reset_sync.u_stage0/D
  u_clkrst.u_mem_root_sync.u_stage0/D
  u_clkrst.u_reg_root_sync.u_stage0/D
}
set place_density 0.62
set place_utilization_limit 0.70       ;# cells, taps and macros over the core after placement
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT REPAIR
set port_buffer BUFx3_ASAP7_75t_L
set setup_margin 15                    ;# ps kept in hand for the clock tree and the routes

# CLOCK TREE
# The platform's clock wire estimate is a thin layer, so the tree is sized on M5 values instead. Large buffers
# only, since the small ones added levels and about 20 ps of insertion.
set clock_estimate_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 40                  ;# ps, half the skew limit, the rest for routing and corners
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_gate ICGx5_ASAP7_75t_L   ;# a macro pin's own clock gate, in place of that buffer
set macro_arrival_tolerance 5.0      ;# ps, a gated macro pin's arrival against the ungated layout's
set macro_branch_buffer BUFx24_ASAP7_75t_L
set macro_feed_reach 20.0              ;# um beyond the nearest leaf within which a macro takes the earliest feed
set forwarded_ports {drain_clk drain_* reg_clk reg_*}   ;# forwarded clock and the ports timed against it
set forwarded_buffer BUFx2_ASAP7_75t_L      ;# slow on purpose: reg_clk came 1 ps early for output hold in the shift mode at FF
set forwarded_delay {reg_clk 1}          ;# buffers ahead of the port buffer: reg_clk still came 2.5 ps early there
set trunk_layers M6-M7
set hold_margin 10                     ;# ps at both corners, since a parent timing the block flat reads its hold a few ps worse
set hold_delay_allowance 2             ;# ps over the margin when delay cells are sized, for legalization's moves
# HOLD DELAY CELLS
# The kit's delay cells, with their delay at FF with the least load and slew and at SS with a full load, in ps,
# read from its views at 10 ps and 1 fF (FF) and at 20 ps and 2 fF (SS); the flow sizes them again on real
# timing. The stock don't-use pattern for small cells (*xp*) bars them; it is lifted for these four only,
# RVT, after a layout that used them routed with no router marker but those of the notch edges. With them
# free, hold repair itself takes HB1xp67 where one buffer of about 16 ps at FF is enough, and BUFx2 or
# BUFx4 where it has to drive more; the larger delay cells are placed by flow/hold_delay.tcl to a measured need.
set hold_delay_cells {
  HB1xp67_ASAP7_75t_R 16 45
  HB2xp67_ASAP7_75t_R 23 66
  HB3xp67_ASAP7_75t_R 31 91
  HB4xp67_ASAP7_75t_R 40 118
}

# SHIFT-MODE HOLD
# Inputs whose shift-mode hold slack at either corner is under the margin get a chain of delay cells after
# their port buffer, at least the given delay at the fast corner.
set shift_hold_margin 5                ;# ps
set shift_delay_cell HB4xp67_ASAP7_75t_R   ;# one cell gives the least delay, where BUFx2 took three
set shift_delay_least 30               ;# ps, early at FF
set shift_delay_margin 2               ;# ps over the least while cells are added, for legalization's moves

# ROUTING
# Fillers of every flavour, since each row piece takes those of its neighbours' threshold voltage.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# DERIVATIVE PARTS
# A derivative states its own outline, pins, macros and grid in a file of its own, read over the base's.
if {[info exists ::env(PNR_PART)] && $::env(PNR_PART) ne {}} {
  source $::env(PNR_PART)
}
