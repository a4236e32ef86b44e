# DESIGN
set design merge_core
set netlist build/merge_core/synth/merge_core.v
set sdc constraints/merge_core.func.sdc
set abstract_sdc constraints/merge_core.abstract.sdc

# LIBRARIES
# The banks' abstract is a copy of the kit's with its supply stripes kept clear of the signal pins (scripts/bank_lef.tcl).
set lefs [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    build/lef/fakeregfile_128x64.lef]
set corner_libraries [dict create]
foreach corner {SS TT FF} {
    set files {}
    foreach vt {LVT SLVT} {
        lappend files \
            {*}[glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_2*.lib.gz] \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $platform/lib/NLDM/fakeregfile_128x64.lib
    dict set corner_libraries $corner $files
}
set libraries [dict get $corner_libraries SS]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* DFFL* DHLx* DLLx*}

# FLOORPLAN
set utilization 0.62
set aspect_ratio 0.55                       ;# height over width
# The outline was derived from the frozen netlist at 62 % and is kept from then on: 436 rows of 0.27 um and
# 3,963 sites of 0.054 um make a core of 214.002 x 117.720 um.
set frozen_outline {436 3963}               ;# rows, sites
set core_margin 1.08
set site asap7sc7p5t
set min_layer M2
set max_layer M5
set bank_master fakeregfile_128x64
set bank_way_pattern {(\d+)}                ;# first number in a bank's name is its way
set pair_centers {0.09 0.26 0.74 0.91}      ;# share of the core width, west to east
set pair_gap 18.0
set halos [dict create $bank_master {1.5 1.0 1.5 1.0}]   ;# west, south, east, north
# Every bank wire leaves the pin side and turns into the band at the bank's corner, where the detailed
# route ran out of tracks. Global placement keeps cells out of a box there, over the halo and beyond it.
set pin_corner_keepout {4.0 3.0}            ;# um into the channel, um into the band

# PINS
set north_pins {fill_* refill_* out_* job_*}
set north_pin_span {0.06 0.94}              ;# share of the die width, from the west
set north_pin_layer M5
set west_pins {clk rst_n ring_clk ring_rst_n ring_* scan_*}
set west_pin_span {0.40 0.60}               ;# share of the die height, from the south
set west_pin_layer M4

# GRID
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set supply_pin_layer M5
set straps {{M5 0.12 0.072 5.4 1.5}}        ;# layer, width, spacing, pitch, offset
set grid_connects {{M1 M2} {M2 M5}}
set macro_connects [dict create $bank_master {M4 M5}]
set cut_pitches [dict create {M1 M2} {} {M2 M5} {} {M4 M5} {}]

# SCAN
set flop_pattern {DFFHQNx*}
set scan_twin {DFFHQN SDFH}                 ;# master name substitution
set scan_flop_pattern {SDFHx*}
set clock_domains {clk ring_clk}
set chains {clk {0 1 2 3 4 5 6 7} ring_clk {8}}
set sync_first_stage {*.stage1$_*}      ;# first flop of a sync_cell
set scan_enable scan_en
set scan_buffer BUFx4_ASAP7_75t_L

# PLACEMENT
set place_density 0.70
set max_fanout 24

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set max_skew 30
set macro_clock_pins [dict create $bank_master {wclk rclk}]
set macro_clock_tap 3                       ;# levels above the nearest register's leaf net
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set port_skew_limit 42.5                    ;# port registers against the mean latency
set hold_margin 5                         ;# ps, for hold inside the partition read 4 to 6 ps worse in flat timing

# GLOBAL ROUTE
set layer_adjustments {M2-M5 0.25}
set band_master $bank_master                ;# tiers of these macros bound the band

# DETAILED ROUTE
set route_setup_margin 5                     ;# ps, repair on extracted wires
set clock_detour_allowance 10                ;# um of clock wire over twice a net's box
set clock_slew_target 60                     ;# ps at SS, where 60 ps at TT reads about 66
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# STREAM
# The banks have no layout in the platform and stay empty, as black boxes.
set cell_layouts [list \
    $platform/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set empty_cells {^fakeregfile_128x64$}
