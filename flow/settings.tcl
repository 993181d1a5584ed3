# LIBRARIES

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavors {L R SL}
set sram_masters {fakeram_256x128 fakeram_32x46 fakeram7_64x256}
set frame_master fakeram_256x128
set table_master fakeram_32x46
set writeback_master fakeram7_64x256
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set threads 8

# FLOORPLAN

set die_size {306.072 180.36}      ;# um, fixed at RTL freeze
set core_margin 2.16               ;# 40 sites, 8 rows
set bank_gap 8.0                 ;# between the two macros of a bank column
set bank_channel 18.0            ;# between the pin edges of a facing pair
set spine_width 32.0
set macro_halo 2.0

# POWER GRID

set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}     ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 10.8 1.0}
set m8_strap {1.6 1.6 10.8 2.0}         ;# twice M9's density: 18.0 to 13.9 mV at the table SRAMs in a grid trial (runs/22)
set m9_strap {1.6 1.6 21.6 2.0}
set table_m5_strap {0.12 0.072 0.54 0.300}
set m8_rc {8.4e-3 8.9e-3}               ;# ohm per square on M8 and M9

# PINS AND SCAN

set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch_tracks 2
set scan_chains 16

# ROUTING

set signal_layers {M2 M7}
set clock_layers {M4 M7}

# PLACEMENT AND REPAIR

set place_density 0.55
set max_wire_length 100               ;# um, the routed crossbar nets of 128 um broke the slew limit at SS
set setup_margin 0
set setup_repair_moves unbuffer,sizeup,swap,buffer,vt_swap
