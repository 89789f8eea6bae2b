# ============================================================================
# floorplan.tcl  Outline, stores, lane regions, pins and taps
# ============================================================================

source flow/open.tcl
read_netlist
read_constraints
check_constraints floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Highest y at or below the given one that lies the offset above a multiple
# of the grid
proc snap_top_edge {y} {
  set steps [expr {floor(($y - $::top_edge_offset) / $::row_grid)}]
  return [expr {$steps * $::row_grid + $::top_edge_offset}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site $place_site
source $platform_dir/make_tracks.tcl

set core   [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_w [microns [$core dx]]
set core_h [microns [$core dy]]
set core_top [expr {$core_y + $core_h}]
puts "floorplan: core [format %.2f $core_w] x [format %.2f $core_h] um"

set start_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts "floorplan: starting utilization [format %.2f [expr {100.0 * $start_area / ($core_w * $core_h)}]]%"

# ----------------------------------------------------------------------------
# Stores
# ----------------------------------------------------------------------------
set stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp $store_pattern [$inst getName] -> lane kind]} {
    error "floorplan: SRAM [$inst getName] is not a lane store"
  }
  dict set stores $lane $kind $inst
}
set lanes [lsort -integer [dict keys $stores]]
set lane_count [llength $lanes]
if {$lane_count == 0 || [lindex $lanes end] != $lane_count - 1} {
  error "floorplan: lanes found are $lanes"
}

set master  [[ord::get_db] findMaster $sram_master]
set store_w [microns [$master getWidth]]
set store_h [microns [$master getHeight]]
set column_w [expr {$core_w / $lane_count}]

# Reference store under the top channel, coefficient store at least the gap
# below it, both with their top edges on the grid that routed cleanly
set reference_top [snap_top_edge [expr {$core_top - $top_channel}]]
set reference_y   [expr {$reference_top - $store_h}]
set coefficient_top [snap_top_edge [expr {$reference_y - $store_gap}]]
set coefficient_y   [expr {$coefficient_top - $store_h}]
set lane_logic_h [expr {$coefficient_y - $core_y - $band_height}]
if {$lane_logic_h < $row_min_width} {
  error "floorplan: [format %.1f $lane_logic_h] um left for lane logic under the stores"
}
puts "floorplan: stores at y [format %.2f $coefficient_y] and [format %.2f $reference_y], lane logic [format %.1f $lane_logic_h] um high"

# Both stores face their port 1 pins (dout1, clk1, addr1[0]) downward, to
# the lane logic under the coefficient store. Port 0 then faces up, into the
# channel between the stores or under the core's top edge.
set site_w [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
foreach lane $lanes {
  set column_x [expr {$core_x + $lane * $column_w}]
  set x [expr {$column_x + ($column_w - $store_w) / 2.0}]
  set x [expr {$core_x + round(($x - $core_x) / $site_w) * $site_w}]
  foreach {kind y} [list coef $coefficient_y ref $reference_y] {
    set inst [dict get $stores $lane $kind]
    $inst setOrient $store_orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at ([format %.2f $x], [format %.2f $y]) $store_orient"
  }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# No rows, so no cells or taps, within the halo of a store, which keeps its
# pins free for routing
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ----------------------------------------------------------------------------
# Lane regions and channel blockages
# ----------------------------------------------------------------------------

# Each lane's logic is fenced into its column, up to the halo under its
# coefficient store and down as far as the lane needs, but never into the
# shared band. The placer fills a fence as if the stores were not there, so
# the fence must not reach them. Margins at the column edges leave channels
# for buffers on the nets between lanes and the band, and the column space
# under a fence is the band's.
set site_h [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach lane [expr {$lane_fence_height > 0 ? $lanes : {}}] {
  set x1 [expr {$core_x + $lane * $column_w + $region_margin}]
  set x2 [expr {$core_x + ($lane + 1) * $column_w - $region_margin}]
  set y2 [expr {$coefficient_y - $macro_halo}]
  set y1 [expr {max($core_y + $band_height + $region_margin, $y2 - $lane_fence_height)}]
  set x1 [expr {$core_x + ceil(($x1 - $core_x) / $site_w) * $site_w}]
  set x2 [expr {$core_x + floor(($x2 - $core_x) / $site_w) * $site_w}]
  set y1 [expr {$core_y + ceil(($y1 - $core_y) / $site_h) * $site_h}]
  set y2 [expr {$core_y + floor(($y2 - $core_y) / $site_h) * $site_h}]
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region lane_$lane]
  set pattern [format $lane_pattern $lane]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: region lane_$lane holds $members cells in ([format "%.1f %.1f %.1f %.1f" $x1 $y1 $x2 $y2])"
}

# Soft blockages keep the placer out of the channel between a lane's stores
# and its mouths, which carry the port 0 wires of the coefficient store and
# the port 1 wires of the reference store
foreach lane $lanes {
  set coefficient [dict get $stores $lane coef]
  set reference   [dict get $stores $lane ref]
  set x1 [expr {[[$coefficient getBBox] xMin] - [dbu $mouth_extension]}]
  set x2 [expr {[[$coefficient getBBox] xMax] + [dbu $mouth_extension]}]
  set blockage [odb::dbBlockage_create $block $x1 [[$coefficient getBBox] yMax] $x2 [[$reference getBBox] yMin]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die [$block getDieArea]
suppress_message PPL 70

# South edge: rx_valid, receive bits with elements innermost, transmit bits
# likewise, tx_valid, evenly spaced over the middle of the edge
set rx_elements [expr {[llength [get_ports rx_i[*]]] / $rx_bits}]
set tx_elements [expr {[llength [get_ports tx_i[*]]] / $tx_bits}]
set south_pins rx_valid
for {set bit 0} {$bit < $rx_bits} {incr bit} {
  for {set element 0} {$element < $rx_elements} {incr element} {
    set index [expr {$rx_bits * $element + $bit}]
    lappend south_pins "rx_i\[$index\]" "rx_q\[$index\]"
  }
}
for {set bit 0} {$bit < $tx_bits} {incr bit} {
  for {set element 0} {$element < $tx_elements} {incr element} {
    set index [expr {$tx_bits * $element + $bit}]
    lappend south_pins "tx_i\[$index\]" "tx_q\[$index\]"
  }
}
lappend south_pins tx_valid

set track [[$block findTrackGrid [[ord::get_db_tech] findLayer $south_pin_layer]] getGridX]
set track_offset [microns [lindex $track 0]]
set track_pitch  [microns [expr {[lindex $track 1] - [lindex $track 0]}]]
set span [expr {([llength $south_pins] - 1) * $south_pin_pitch}]
set x [expr {[microns [$die xMin]] + ([microns [$die dx]] - $span) / 2.0}]
set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
foreach name $south_pins {
  place_pin -pin_name $name -layer $south_pin_layer -location [list $x [microns [$die yMin]]] \
    -pin_size $pin_size_south -force_to_die_boundary
  set x [expr {$x + $south_pin_pitch}]
}

# West edge: register port beside the control registers, then clocks,
# resets and scan
set track [[$block findTrackGrid [[ord::get_db_tech] findLayer $west_pin_layer]] getGridY]
set track_offset [microns [lindex $track 0]]
set track_pitch  [microns [expr {[lindex $track 1] - [lindex $track 0]}]]
set y [expr {$core_y + $west_pin_start}]
set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
foreach group $west_pin_order {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$group\(\\\[\[0-9\]+\\\]\)?\$" [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    place_pin -pin_name $name -layer $west_pin_layer -location [list [microns [$die xMin]] $y] \
      -pin_size $pin_size_west -force_to_die_boundary
    set y [expr {$y + $west_pin_pitch}]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

# Stores inside the core, on the manufacturing grid, clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach lane $lanes {
  foreach kind {coef ref} {
    set box [[dict get $stores $lane $kind] getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "floorplan: store $kind of lane $lane leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "floorplan: store $kind of lane $lane is off the manufacturing grid"
    }
    foreach other $placed {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        error "floorplan: store $kind of lane $lane overlaps another"
      }
    }
    lappend placed $box
  }
}


report_design_area
write_db $flow_dir/2_1_floorplan.odb
