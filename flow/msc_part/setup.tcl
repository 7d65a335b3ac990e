set level msc_part
source [file join [file dirname [info script]] .. common layout.tcl]
read_tech_settings
set_thread_count 4

# ROUTING
set pin_layers {M4 M5}                   ;# horizontal, vertical

# FLOORPLAN
set utilisation 0.53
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
