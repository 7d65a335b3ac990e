set level msc_part
source [file join [file dirname [info script]] .. common layout.tcl]
read_tech_settings
set_thread_count 4

# ROUTING
set pin_layers {M4 M5}                   ;# horizontal, vertical

# FLOORPLAN
set utilisation 0.53
set max_sites 1884                       ;# 101.736 um, the outline held by the die-area goal
set edge_rows 1                          ;# empty rows at the north and south edges
set macro_halo {2.0 4.0}                 ;# x y, also the slot SRAMs' margin to the north and south edges
set pin_clearance 8.0                    ;# free depth in front of a macro's pin edge
set slot_macro fakeram_256x128
set scratch_macro fakeram7_256x32
set tap_cell TAPCELL_ASAP7_75t_R

# PINS
set pin_groups {
  north west   {req_* scan_en scan_in*}
  north east   {rsp_* events* busy scan_out*}
  south west   {xlat_* rst_n}
  south east   {spill_*}
  south middle {clk}
}

# SCAN
set scan_enable scan_en
set scan_ports {scan_in scan_out}
set scan_exempt {}                       ;# flops that stay out of the chains
set sync_first_stage *stage1*            ;# no chain may end on one

# SPARE CELLS
# One group for each 30 um tile that holds logic, and every logic cell within
# 30 um of a group along x and y.
set spare_cells {
  SDFHx1_ASAP7_75t_R 2  INVx2_ASAP7_75t_R 3  BUFx2_ASAP7_75t_R 1  BUFx4_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2  NOR2x1_ASAP7_75t_R 2  AOI21x1_ASAP7_75t_R 1  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1  OAI22x1_ASAP7_75t_R 2  AO32x1_ASAP7_75t_R 1  XOR2x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tile 30.0                      ;# um
set spare_reach 30.0                     ;# um
set spare_margin 5.0                     ;# um, cells added after placement land near the logic
set spare_clock clk

# CLOCK TREE
set clock_gate_cell ICGx8DC_ASAP7_75t_L
set clock_buffer_sizes {BUFx12f BUFx16f BUFx24}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30                    ;# ps
set clock_max_slew 55                    ;# ps at the registers, slow corner; about 40 at typical
set clock_cluster_size 30
set clock_cluster_diameter 30            ;# um
set clock_macro_buffer BUFx8_ASAP7_75t_L
set clock_macro_levels 2                 ;# above the leaf nets
# SRAM clocks lead the median of their writing registers by these, in ps at
# SS and FF.
set sram_clock_leads {
  fakeram_256x128 {60.0 40.0}
  fakeram7_256x32 {50.0 30.0}
}

# ROUTE
# The router starts at M2, as global routing does. Given M1, it joined two
# VIA12s on a cell pin by an M1 jog off the pin's centre, with 7 nm patches
# beside it, which left the pin's V0 without M1 flush on two opposite sides
# (V0.M1.AUX.3 of the kit's deck, which the router's own check does not know).
set route_layer_adjustment 0.25          ;# share of each layer's tracks held back in global routing
set route_bottom_layer M2
set route_top_layer M6

# FINISH
set routed_stage eco                     ;# the routed database that fill starts from
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
