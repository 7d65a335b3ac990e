set level msc_top
source [file join [file dirname [info script]] .. common layout.tcl]
read_tech_settings
set_thread_count 4

# The partition's timing view for each corner, as read_corner_libraries takes them.
proc partition_views {corners} {
  set views [dict create]
  foreach corner $corners {
    dict set views $corner [file join $::env(PART_VIEWS) ${::partition}_$corner.lib]
  }
  return $views
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# PARTITIONS
set partition msc_part
set partition_orients {R0 R0 MY MY}      ;# P0 to P3, so P2 and P3 face the centre as P0 and P1 do

# ROUTING
set pin_layers {M4 M5}                   ;# horizontal, vertical

# FLOORPLAN
set aspect_ratio 5.0                     ;# width over height
set north_strip 10.0
set south_strip 16.0
set west_column 10.0
set channel 10.0                         ;# between P0 and P1, P2 and P3
set macro_halo {1.0 1.0}                 ;# x y, around partitions and spill SRAMs
set reset_region 20.0                    ;# square around a reset pin for its synchroniser
set domain_resets {clk_core rst_core_n clk_reg rst_reg_n}
set pin_clearance 8.0                    ;# free depth in front of a macro's pin edge
set spill_macro fakeram_256x128
set tap_cell TAPCELL_ASAP7_75t_R

# POWER GRID
set m5_straps {0.12 0.072 2.16 1.08}     ;# width, spacing, pitch, offset
set strap_clearance 0.1                  ;# um between an M5 strap and a pin at the die's edge
set pin_keepout 0.6                      ;# um beside a span of partition pins without M5 straps
set pin_span_gap 2.16                    ;# um between pins that ends a span, one M5 strap pitch

# PINS
set pin_groups {
  north centre {ftl_*}
  south centre {fbe_* rst_core_n}
  south middle {clk_core}
  west  band   {reg_* clk_reg rst_reg_n scan_en scan_in*}
  east  band   {scan_out*}
}

# SCAN
set scan_enable scan_en
set scan_ports {scan_in scan_out}
set scan_exempt DFFASRHQNx1_*            ;# reset synchroniser set flops
set sync_first_stage *stage1*            ;# no chain may end on one
set core_clock clk_core
set register_clock clk_reg
set core_chains 8                        ;# chain 8 holds the register port's flops
set chain_gap {1 2}                      ;# the top's core flops come between P1 and P2
set lockup_cell DLLx1_ASAP7_75t_R        ;# transparent while its clock is low
set lockup_clock_buffer BUFx12f_ASAP7_75t_L ;# from a partition's clock pin to its lockups; a BUFx4 gave 66 ps of slew at TT

# POWER FEED
# Two rows of 16 um bumps, 50 um apart and one every 25 um along a row, so that
# each rail has a bump every 50 um.
set bump_pitch 25.0
set bump_row_spacing 50.0
set bump_size 16.0

# PORTS
set port_buffer BUFx2_ASAP7_75t_R        ;# where buffer_ports leaves a port bare

# SCAN ENABLE TREE
set scan_enable_fanout 24
set scan_enable_cells {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}   ;# leaves first

# SPARE CELLS
# The partition's group, one for each 60 um tile of the strips, the centre and
# the west column that holds logic, and every logic cell within 50 um of a
# group along x and y.
set spare_cells {
  SDFHx1_ASAP7_75t_R 2  INVx2_ASAP7_75t_R 3  BUFx2_ASAP7_75t_R 1  BUFx4_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2  NOR2x1_ASAP7_75t_R 2  AOI21x1_ASAP7_75t_R 1  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1  OAI22x1_ASAP7_75t_R 2  AO32x1_ASAP7_75t_R 1  XOR2x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tile 60.0                      ;# um
set spare_reach 50.0                     ;# um
set spare_margin 5.0                     ;# um, repair after the tree put a port buffer 0.8 um beyond the reach
set spare_leaf_reach 20.0                ;# um from a spare flop to the ungated leaf that it joins
set spare_leaf_buffer BUFx4_ASAP7_75t_L  ;# a leaf of its own for a group further away

# CLOCK TREE
set clock_gate_cell ICGx8DC_ASAP7_75t_L
set clock_leaf_buffer BUFx12f_ASAP7_75t_L
set clock_leaf_size 16                   ;# registers on one leaf buffer
set clock_leaf_span 16                   ;# um
set clock_driver_buffer BUFx12f_ASAP7_75t_L ;# drives ungated leaves in a gate's place
set clock_driver_span 40                 ;# um
set clock_level_buffer BUFx16f_ASAP7_75t_L
set clock_level_span 60                  ;# um
set clock_fanout 8                       ;# gates, drivers or buffers on one tree buffer
set clock_gate_sizes {ICGx2p67DC_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L
                      ICGx8DC_ASAP7_75t_L}   ;# the tree's buffers come from the set-up's clock list
set clock_slew_limit 70                  ;# ps at SS on a register's clock pin, for sign-off's 60 at TT
set spill_clock_leads {60.0 40.0}        ;# ps at SS and FF before the median of the writing registers
set spill_feed_levels 3                  ;# nets up the branch tried
set spill_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_macro_buffer BUFx4_ASAP7_75t_L ;# in front of a spill SRAM's clock pin
set clock_macro_trees {centre_west centre_east}   ;# the trees of the spill logic that writes the SRAMs
set clock_lone_buffer BUFx4_ASAP7_75t_L  ;# for a clock without a buffer

# TRUNK
set trunk_buffer BUFx24_ASAP7_75t_SL       ;# from the set-up's trunk list
set trunk_feed_buffer BUFx4_ASAP7_75t_L  ;# first buffer of a line to a local tree
set trunk_feed_sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set pin_feed_sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}   ;# on the pin's net, where a BUFx12f cost the trunk 4 ps
set line_feed_sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_SL
                     BUFx24_ASAP7_75t_SL}
set trunk_step 190.0                     ;# um between trunk buffers at most
set trunk_layers M4:M7                   ;# double spacing
set trunk_strap_layer M6                 ;# the spine's layer along the strip
# The north taps stand in the strip over P1 and P2, among the partition
# queues, which lay 100 um and more from the centre tap.
set local_trees {
  centre_west clk_core root 265.0 60.0 1 end 180.0
  centre_east clk_core root 330.0 60.0 1 end 424.0
  west        clk_core west  85.0 15.0 1 end -
  north1      clk_core root 173.1 114.0 1 end 180.0
  north2      clk_core root 431.5 114.0 1 end 424.0
  register    clk_reg  port   2.0 80.0 1 - -
}                                        ;# name, clock, source, tap place in um, levels above the gates, line, feed's place on the source net
set trunk_pad_buffer BUFx4_ASAP7_75t_L
set branch_tolerance 8.0                 ;# ps that a branch may stay before its siblings' mean at SS
set branch_pad_sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set branch_pad_limit 3
set trunk_tolerance 10.0                 ;# ps that a local tree may stay early
set aim_weights {1.0 0.7}                ;# SS and FF misses of a local tree, as the groups' spreads at FF to SS
set trunk_padding_limit 8

# FILL
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
