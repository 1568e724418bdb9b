# ports the stages treat apart: the register clock, whose tree the memories join, and the scan enable
set MAIN_CLOCK clk
set SCAN_ENABLE scan_en

# floorplan: the outline was sized at 52% utilization and a 1.6:1 aspect ratio, and is frozen since
# the RTL freeze at a die of 202.716 x 128.520 um
set UTILIZATION 0.52
set ASPECT_RATIO 1.6
set CORE_SIZE {198.396 124.2}
set CORE_MARGIN 2.16
set SITE asap7sc7p5t

# macros (um)
set MACRO_HALO 2.16
set MACRO_ORIENTATIONS {R0 MY}
set SOUTH_CHANNEL 6.48
set SIDE_GAP 6.48
set PAIR_CHANNEL 12.96
set PAIR_GAP 21.6

# pins
set PIN_SHARE [expr {2.0 / 3.0}]
set PIN_LAYERS_NORTH_SOUTH {M5 M7}
set PIN_LAYERS_SIDES {M4 M6}
set PIN_LENGTH 0.4

# M7 channels kept for the top: one in each gap between the core grid's 37 M5 strap pairs
set CHANNEL_COUNT 36

# routing layers
set SIGNAL_LAYERS M2-M7
set CLOCK_LAYERS M4-M7
# the long nets' range (Correlation of estimates with extraction, Layer ranges)
set LONG_NET_LAYERS M6-M7
set SUPPLY_PIN_LAYER M9

# taps
set TAP_DISTANCE 25

# placement
set PLACE_DENSITY 0.62
set PLACE_SEED 1
set PORT_BUFFER BUFx2_ASAP7_75t_R
set HOLD_BUFFERS {HB*_ASAP7_75t_*}

# setup margin of the placed stage in ps, which routing removes
set SETUP_SLACK_MARGIN 25

# clock tree (ps)
set CLOCK_ROOT_BUFFER BUFx16f_ASAP7_75t_L
set CLOCK_MAX_SKEW 25
set CLOCK_MAX_SINK_SLEW 55
set CTS_SETUP_MARGIN 15
set HOLD_SLACK_MARGIN 10

# routing (ps)
set ROUTE_SETUP_MARGIN 5
set ROUTE_ITERATIONS 64

# electrical repair margins (%), for the difference between estimated and extracted wires
set SLEW_MARGIN 10
set CAP_MARGIN 10

# memory meshes (um): M7 straps of each net between two channels, centred this far west (VDD) and east
# (VSS) of the core grid's M5 strap pair, so that both stand clear of the pair's stacks and of the channels
set MEMORY_M7_WIDTH 0.544
set MEMORY_M7_SHIFT 1.244
set MEMORY_GRID_HALO_Y 1.62
# each memory's mesh reaches only 0.54 um beside it, so that the core strap pairs next to a memory keep
# their place: with the placement halo of 2.16 um the strip between the two east queues kept one pair
# in 13 um and dropped 16.3 mV on VSS
set MEMORY_GRID_HALO_X 0.54

# core grid: offset of the first M8 strap from the core's south edge, and the pitch of the M8 and M9
# strap pairs (um)
set M8_OFFSET 10.34
set TOP_STRAP_PITCH 10.8
