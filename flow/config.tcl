# Hirta-MTM layout settings

set top hirta_mtm
set threads 6

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_256x32.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram7_256x32.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# macros
set table_master fakeram7_256x32
set bank_master fakeregfile_128x64
set table_pattern *u_table*
set bank_pattern *u_bank*
set allowed_orientations {R0 MY}

# floorplan
# The core is sized from the netlist: (cells + scan twins + growth + taps + macros) / target utilization.
# The growth stands for repair buffers and sizing up to the placed stage.
set target_utilization 52.0
set utilization_tolerance 3.0
set aspect_ratio 1.5
set placement_growth 0.08
set core_margin 2.16
set bank_band {0.35 0.65}
set side_strip 0.10
set macro_halo 1.08
set pin_access 3.0

# Rows shorter than this beside a macro get no tap, so the plan refuses such gaps.
set min_row_piece 14.0
set tap_distance 25.0

# pins
set pin_sides {
  west {track_*}
  south {stub_*}
  east {cand_*}
  north {apb_* scan_* clk rst_n pclk presetn}
}
set centre_pins {clk pclk rst_n presetn}
set horizontal_pin_layer M4
set vertical_pin_layer M5

# Power grid (width, spacing, pitch, offset). M5 straps at half the M6 pitch halve the run along the 18 nm rails.
# The macro straps are 0.312 um wide, since the banks' pins dropped most through 0.12 um ones.
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 10.8 0.513}
set m8_strap {1.6 1.6 10.8 2.0}
set m9_strap {1.6 1.6 10.8 2.0}
set macro_m5_strap {0.312 0.072 2.16 1.0}

# Vias through V6 stand 34 nm apart by default and the rules want 45, and V8 arrays need the wider pitch too.
set m6_m8_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
# outline fixed at RTL freeze, die width and height in um
set frozen_outline {272.592 183.600}

# Cap the cell density west of the first VSS bump column beside the bank row (x1 y1 x2 y2 in um, percent). The drop in
# that 47 um strip grows with its length squared, and at 800 ps the own drop check read 3.05% on VSS there.
set strip_density_caps {{2.16 60.0 45.0 120.0 35}}
set bump_pitch 50.0
set bump_size 16.0

# placement and timing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set max_signal_layer M7
set place_density 0.62

# Keep SLVT out of placement repair. The base may hold at most 22%, and the later stages need that headroom.
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_SL ICG* DFFHQx4* DFFLQ*}
set setup_margin 40.0
# Each SRAM clock pin loads 25 fF, as much as 50 flops. Its gate is sized up to four times the drive, in SLVT like the
# tree's buffers.
set sram_gate_master ICGx4_ASAP7_75t_SL
set scan_chains 16
set scan_clocks {clk pclk}
set own_chain_clocks {pclk}
set sync_patterns {*sync*.meta* *sync*.stages*}
set reset_ports {rst_n presetn}
set scan_buffer BUFx4_ASAP7_75t_R
set scan_tree_fanout 24

# A derivative layout reads its own settings over these.
if {[info exists ::env(LAYOUT_OVERLAY)] && $::env(LAYOUT_OVERLAY) ne ""} {
  source $::env(LAYOUT_OVERLAY)
}
