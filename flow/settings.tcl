# KIT
set kit_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $kit_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $kit_dir/lef/sky130_fd_sc_hd_merged.lef
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# BUILD
set build_dir [file normalize $::env(FLOW_BUILD)]
set platform_dir $build_dir/platform
set run_dir $build_dir/btrx
set report_dir $run_dir/reports
set sdc_file [file normalize $::env(FLOW_SDC)]
set netlist $run_dir/1_synth.v
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# PLATFORM
set padding_min_pins 5                     ;# signal pins that earn padding
set padding_sites 1                        ;# on each side
set sram_antenna_gate_area 0.06
set sram_opening_margin 0.3                ;# met4 spacing around a stripe end
set trunk_ndr clock_trunk
set trunk_layers met3:met4
set trunk_width 0.6                        ;# twice the minimum width

# FLOORPLAN
set core_utilization 0.45
set core_aspect 1.5
set core_size {2567.72 1675.52}            ;# um, fixed at RTL freeze (18d9a2a)
set die_margin {40.48 40.8}                ;# outer keep-out of the flush macros, on the site grid
set keepout 40.0
set site unithd
set row_height 2.72
set site_width 0.46

# Macro arrangement, west to east. Each column stands on the strap lattice
# and lists its macros from south to north: the history banks, then the
# frames with the capture buffer under them. The state macros stand in one
# stack at the east edge, the lanes west of them and capture under them.
set macro_columns {
    {u_hist_2 u_hist_0}
    {u_hist_3 u_hist_1}
    {u_capbuf u_frame_1 u_frame_0}
}
set macro_stack {u_state_2 u_state_1 u_state_0}
set edge_gap 16.32                         ;# um from the north or south core edge to a macro: four rows over it after the halo
set macro_halo 5.0                         ;# rows stop this far from a macro
set channel_density 30                     ;# percent, in the keep-out channels
set read_register_rows 2                   ;# rows beside a data edge that hold its read registers

# Global-route cells are 6.9 um (15 li1 pitches); macros whose top edge sits
# 0.8 um above a cell boundary routed, others overflowed at their edge.
set gcell 6.9
set macro_top_phase 0.8

set met4_pitch 0.92
set met4_origin 0.46                       ;# first met4 track from the die origin
set reserved_every 4
set reserved_clear 0.45                    ;# half a minimum wire plus spacing
set reserved_wire 0.15                     ;# half a minimum wire
set stub_length 2.0                        ;# left open at a macro edge for a pin on a reserved track

set strap_width 1.6
set strap_pitch 58.88                      ;# 16 reserved periods, for each net
set strap_clear 4.0                        ;# um from a strap end to the macro edge it faces
set strap_edge_gap 10.0                    ;# um from a strap end to the north or south die edge
set rail_width 0.48
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

set pin_layer_h met3
set pin_layer_v met4
# In edge order (south to north, west to east), clocks amid their group
set pins {
    west  {adc_agc[*] adc_i[*] clk rst_n adc_q[*]}
    east  {cap_data[*] cap_valid cap_ready}
    north {apb_prdata[*] apb_pready apb_pslverr pclk presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}
    south {scan_in[*] scan_en scan_mode scan_out[*]}
}
set pin_tracks 3                           ;# widest pin pitch, in usable tracks
# The capture pins take the stretch under the state stack, beside capture.
set pin_side {east increasing}

# SCAN
set scan_enable_port scan_en
set scan_in_port {scan_in[%d]}
set scan_out_port {scan_out[%d]}
set scan_chains {clk 8 pclk 1}              ;# chains 0 to 7 on clk, 8 on pclk
set scan_chain_count 9
set chain_band 10.88                       ;# serpentine band, four rows

# PLACEMENT
set place_density 0.55                     ;# keeps every 100 um tile near 60 % with padding and taps
set signal_layers met1-met4
set clock_layers met3-met4
set density_tile 100.0                     ;# um
set density_limit 0.60
set route_adjustment 0.2
