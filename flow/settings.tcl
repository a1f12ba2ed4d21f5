# ----------------------------------------------------------------------------
# settings.tcl
# Layout settings of u3ta by flow stage
# ----------------------------------------------------------------------------

# Paths may be moved through the environment, so that a trial run can
# keep its own netlist and results.
proc from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set design      u3ta
set netlist     [from_env SYNTH_NETLIST build/synth/u3ta.synth.v]
set results     [from_env FLOW_RESULTS build/flow]
set func_sdc    constraints/func.sdc
set shift_sdc   constraints/shift.sdc
set threads     8

file mkdir $results/reports

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Standard cells and macros over the core, as synthesized
set utilization   0.53
# Core width over core height
set aspect        1.6
set core_margin   2.16

# Outline frozen with the RTL, from the synthesized area of commit 472a54e
# (11,501.7 um2 of cells and 6,741.5 um2 of macros) at the two values above.
# A later netlist keeps it, and the floorplan report gives its utilization.
set core_rows     543
set core_sites    4344

set site          asap7sc7p5t
set signal_layers M2-M7

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set data_macro    fakeram_256x128
set header_macro  fakeregfile_128x64
set tx_pattern    u_tx_queue.*
set rx_pattern    u_rx_queue.*

# Rows are cut this far around every macro.
set macro_halo    2.0
# Pin side to pin side between the two data macros of a queue
set data_channel  20.0
# Back to back between a data pair and its header macros, and between
# the two header macros
set macro_gap     4.0
# West edge of the transmit pair and east edge of the receive pair, as a
# share of the core width
set tx_west       0.55
set rx_east       0.45

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rails         {M1 M2}
set rail_width    0.018

# Each M8 strap lies in the gap between two M6 pairs, so that the stacked
# vias from M5 meet no M6 strap of the other net. M8 pitch and offset follow
# the M6 pitch for that reason. M5 runs at 2.16 um, because at 5.4 um the
# drop in the dense logic beside the macros reached 5.7%. M8 straps stay
# under 0.64 um, since the M6 and M7 pads of a stacked via from M5 take the
# strap's width and the deck allows no wider M6; at 5.4 um pitch they carry
# about as much metal as 1.6 um straps did at 10.8.
#                 layer  width  spacing  pitch  offset
set core_straps   {{M5   0.120  0.072    2.16   0.300}
                   {M6   0.288  0.096    5.40   0.513}}
set macro_straps  {{M5   0.120  0.072    2.16   0.300}}
set mesh_straps   {{M8   0.600  1.000    5.40   2.749}
                   {M9   1.600  2.400    24.0   4.000}}
set pin_layer     M9

# The kit gives M8 and M9 no resistance, which stops drop analysis. These
# are the extraction rules' values.
set mesh_rc       {M8 8.4e-3 M9 8.9e-3}

# pdngen's default cut arrays above M6 break the via spacing rules.
set cut_pitch     {M5 0.078 M8 0.114}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains   8
set scan_enable   scan_en
set scan_in       scan_in
set scan_out      scan_out

# Flops inside u3ta_sync and u3ta_reset_sync, by register name
set sync_first    *.first_stage*
set sync_second   *.second_stage*
set reset_sync    *reset_sync.stages*

# Serpentine strips of the stitch, in microns
set scan_strip    8.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every spare instance and tie net starts with this prefix.
set spare_prefix  spare_

# Edge of the tiles of the group grid, in um, and the placed logic area,
# clock and hold buffers included, that earns a tile each further group, in
# um2. Tiles hold about 380 um2 of logic, so 320 to 380 give 62 groups and
# 1.4% of the cell area, and 250 gives 91 groups and 2.0%.
set spare_pitch   29.3
set spare_quota   350.0

# One group. LVT at the smallest drive the flow allows, inverters at x2 and
# buffers at x4 for the longer wires of a change.
#                 name    master                 count
set spare_group   {{flop   SDFHx1_ASAP7_75t_L     2}
                   {inv    INVx2_ASAP7_75t_L      4}
                   {buf    BUFx4_ASAP7_75t_L      2}
                   {nand2  NAND2x1_ASAP7_75t_L    2}
                   {nor2   NOR2x1_ASAP7_75t_L     2}
                   {and2   AND2x2_ASAP7_75t_L     2}
                   {or2    OR2x2_ASAP7_75t_L      1}
                   {nand3  NAND3x1_ASAP7_75t_L    1}
                   {nor3   NOR3x1_ASAP7_75t_L     1}
                   {and3   AND3x1_ASAP7_75t_L     1}
                   {or3    OR3x1_ASAP7_75t_L      1}
                   {aoi21  AOI21x1_ASAP7_75t_L    1}
                   {oai21  OAI21x1_ASAP7_75t_L    1}
                   {aoi22  AOI22x1_ASAP7_75t_L    1}
                   {oai22  OAI22x1_ASAP7_75t_L    1}
                   {xor2   XOR2x2_ASAP7_75t_L     1}
                   {ao22   AO22x1_ASAP7_75t_L     2}}
set spare_tie     TIELOx1_ASAP7_75t_L
set spare_fanout  16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.55

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The eleven gates of rtl/u3ta.sv that sit on core_clk itself, found by
# master and instance name, in a block of this many columns at the centre
set root_gate_master  ICGx1_ASAP7_75t_R
set root_gate_names   {u_gate_*.u_icg adapter_gates*.u_icg}
set root_gate_count   11
set root_gate_columns 4

# LVT buffers cut the core tree's insertion at SS from about 390 ps to 315,
# and its spread between registers with derates from 95 ps to 87.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                       BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
                       BUFx24_ASAP7_75t_L}
set clock_layer       M5
# Bound on the tree's skew with its reserve for routing, below the 80 ps of
# the specification
set clock_max_skew    60

# Hold slack kept at FF after each repair, in ps
set hold_margin       10

# Share of the Liberty slew and load limits kept in hand, in percent, for
# the gap between the flow's extraction and sign-off's
set slew_margin       10
set cap_margin        10

# One buffer between each input port and its logic
set port_buffer       BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals keep to signal_layers, so M8 and M9 stay for the supply mesh.
set clock_layers      M4-M7
set route_adjustment  0.25
# M5 keep-out along each macro pin edge, outside and inside it, in um
set pin_keepout_layer M5
set pin_keepout       {0.3 0.1}

# Plain fillers only, because the decap cells carry M1 obstructions that
# would meet the router's pin wiring. Each threshold needs its own.
set fill_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                       FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

# Master name endings of the kit's flavours, lowest threshold first
set vt_flavours       {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}

# Setup slack kept at SS after the swap, in ps. The swap leaves many paths
# at this slack rather than one, so it covers the flow's error against
# sign-off and the room that a metal-only change needs. On the release 1.2
# layout, read on sign-off's extraction, the flow was 0.0 ps off on internal
# paths and up to 3.0 ps above sign-off on port paths (run 21). A change
# through spare cells puts a spare gate and its detour into a path, about
# 20 ps for an LVT AND2 at SS and some 5 ps of wire to a spare within reach
# (specification, section 9.5). Hold keeps hold_margin at FF, where the flow
# was within 0.1 ps of sign-off.
set vt_setup_margin   30

# Cells swapped before the timer is asked, at most
set vt_batch          256

set_thread_count $threads
