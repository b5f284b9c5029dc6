# atu_top flow settings

# synthesis
set top_module atu_top
set black_boxes {atu_port}
set macros {fakeram_256x128}
set plain_flop_modules {atu_sync atu_reset_sync}
set synth_period 1000
set abc_load 3.898
# Registers kept under their RTL names for the rtl check. Bit 0 of each cache
# controller's held fill entry is only ever loaded with 1.
set keep_flop_wires {{$paramod*atu_top_cache_ctrl/w:fill_entry_held}}
set register_name_wires {atu_top_arbiter/w:reserve_slot}

# floorplan: the die width follows the partition row, the height a third of it
set partition_master atu_port
set partition_gap 10.0
set port_strip 6.0
set row_end_space 125.0
set aspect_ratio 3.0
set core_margin 1.08
set signal_layers {M2 M7}
# Clock nets that drive no register (the partitions' trunks and the tree's
# inner nets) route on M6 and M7, whose resistance is about 12 ohm/um against
# 20 on M4 and M5; nets to registers take the signal layers
set clock_layers {M6 M7}
set pin_layers {horizontal M4 vertical M5}

# SRAM band: groups west to east, each a list of facing pairs (west macro
# placed FN, east macro N). The centre group sits on the die's centre line.
set sram_master fakeram_256x128
set sram_groups {
  {{*u_keybind_a0.* *u_keybind_b0.*} {*u_keybind_a1.* *u_keybind_b1.*}}
  {{*u_l2tlb_way0.* *u_l2tlb_way1.*} {*u_l2tlb_way2.* *u_l2tlb_way3.*}}
  {{*u_walkcache_way0.* *u_walkcache_way1.*}}
}
set sram_centre_group 1
set sram_channel 36.0
set sram_pair_gap 8.0
set sram_group_gap 40.0
set sram_south_space 12.0
set sram_halo 2.0

# Port link pins of partition k above it, in the partition's own order
set link_groups {port<k>_req_* {pclk<k> prst_n<k>} port<k>_rsp_*}

# South edge stretches as fractions of the die width, and the side edges.
# scan_clk enters beside core_clk on the centre line, like the tree that it
# shares the partitions' clock muxes with: from the scan group, about 280 um
# west, it reached the partitions' scan_clk pins 96 ps later at SS.
set edge_groups {
  bottom {
    {0.02 0.14} {{ahb_* fabric_clk fabric_rst_n}}
    {0.14 0.20} {{scan_mode scan_en scan_in* scan_out*}}
    {0.36 0.48} {inv_*}
    {0.49 0.51} {{scan_clk core_clk core_rst_n}}
    {0.52 0.92} {axi_*}
  }
  left {
    {0.0 1.0} {dma_in_*}
  }
  right {
    {0.0 1.0} {dma_out_*}
  }
}

# power grid: M1/M2 rails, M5 straps over rows and SRAMs, M8/M9 mesh. M9
# straps lie under the bump columns, which alternate between the nets every
# 40 um from 20 um in from the west edge. The kit's rule M9.W.5 caps an M9
# shape at 2 um wide, so each column holds three 2 um straps 4 um apart,
# centred on it (M9.S.8 asks 1 um, but pdngen dropped the middle strap at
# gaps of 1.0, 1.2 and 2.0 um and kept it at 4 um). The kit's rule M6.W.2
# caps an M6 shape at 640 nm tall; M6 runs east-west, so a via stack from a
# north-south M5 strap to a 1.6 um M8 strap keeps at most five cuts in a row
# (510 nm of M6), where pdngen had filled the crossing with 14. The M8 mesh
# holds a 1.6 um strap of each net every 10 um: at 20 um the fifth pass's top
# dropped 2.344% on VSS at sign-off, and the grid trial read 2.44% (VSS) and
# 2.02% (VDD) at 20 um against 1.12% and 1.19% at 10 um (Seventh pass: the
# top's M8 mesh at half the pitch).
set rail_strap {M5 0.12 0.072 5.4 1.5}
set mesh_m8 {width 1.6 pitch 10.0 band_strap 0}
set mesh_m9 {width 2.0 count 3 gap 4.0 pitch 80.0 first_centre 20.0}
set stack_max_rows 5
set supply_pin_layer M9
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set scan_enable_port scan_en
set scan_swaps {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# placement: fences for the pass-through stages, found as the flops on the
# DMA ports and measured in from the west edge (negative: from the east edge),
# and for the flops on the partitions' core-side pins on the centre line
set stage_fences {
  dma_in_* 100.0
  dma_out_* -100.0
}
set stage_fence_width 16.0
set centre_fence_width 160.0
set place_density 0.45
set setup_margin 10
set tns_end_percent 100
