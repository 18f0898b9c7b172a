set block [ord::get_db_block]

# CELL AREA
# The outline follows the netlist: synthesized cells, plus the scan swap, plus
# the growth from the clock tree, hold buffers and repair, at 53% of the core.
# The routed partition of r10 planned a growth of 1.16 and ended at 51.8%.
# Hold repair in shift has since added some 2,000 buffers, which took the
# same outline to about 53% (r14). On the current RTL and flow the cells grew
# 1.12 times from the netlist to routing, and a growth of 1.16 ended at
# 51.7% (trial lpH), outside the target's point. Planned at 1.12 and 1.14,
# the narrower outlines met it (53.1% and 52.4%) but the grant inputs then
# missed setup at sign-off (-10.3 and -4.6 ps, trials lpJ and lpK), so the
# outline stays at 1.16 until those inputs have a wider window.
set utilization 0.53
set cell_growth 1.16
set scan_extra [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flop_tag] getArea] -
                      [[[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_$flop_tag] getArea]}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / double([dbu 1])**2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set scan_extra [expr {$flops * $scan_extra / double([dbu 1])**2}]
set planned_area [expr {($cell_area + $scan_extra) * $cell_growth + $macro_area}]
set core_area [expr {$planned_area / $utilization}]

# OUTLINE
# The replay pair stands stacked on the east edge and sets the core height.
set rx_fifo [find_macros fakeregfile_64x64]
set replay [find_macros fakeregfile_128x64 *replay*]
set input_buffer [input_buffer_pair]
set route_table [find_macros fakeram7_64x28]
if {[llength $rx_fifo] != 2 || [llength $input_buffer] != 2 || [llength $replay] != 2 || [llength $route_table] != 1} {
  error "link_port macros: [llength $rx_fifo] rx FIFO, [llength $input_buffer] input buffer, [llength $replay] replay, [llength $route_table] route table"
}
set replay_height [microns [[[lindex $replay 0] getMaster] getHeight]]
set replay_width [microns [[[lindex $replay 0] getMaster] getWidth]]
set fifo_height [microns [[[lindex $rx_fifo 0] getMaster] getHeight]]
set table_width [microns [[[lindex $route_table 0] getMaster] getWidth]]

set margin 2.16                         ;# die edge to core, a multiple of rows and M4 tracks
set core_height [snap_up [expr {2 * $replay_height}] $row_height]
set core_width [snap_up [expr {$core_area / $core_height}] [expr {2 * $site_width}]]
set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -core_area [list $x0 $y0 $x1 $y1] \
  -site $site
source $platform/openRoad/make_tracks.tcl
puts [format "Floorplan: cells %.0f um2 (%d flops), planned %.0f um2 with macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $flops $planned_area $macro_area $core_width $core_height]

# MACROS
# Data enter at the north-west, fall through the rx FIFO and route table to the
# input buffer at the south centre, and leave through the replay pair at the
# east. Every pin side faces the logic that it talks to.
set xc [expr {($x0 + $x1) / 2}]

set y [expr {$y1 - $fifo_height}]
foreach inst $rx_fifo {
  place_macro_at $inst $x0 $y MY
  set y [expr {[lindex [macro_box $inst] 1] - $fifo_height}]
}
foreach inst $replay index {0 1} {
  place_macro_at $inst [expr {$x1 - $replay_width}] [expr {$y0 + $index * $replay_height}] R0
}
place_macro_at [lindex $input_buffer 0] [expr {$xc - $replay_width}] $y0 R0
place_macro_at [lindex $input_buffer 1] [snap_up $xc $site_width $x0] $y0 MY
# The route table's lowest pin lies 0.048 um above its bottom edge, so on the
# input buffer pair's top edge its wire broke the M4 spacing to the pair's
# obstruction in r14 to r18. Ten M4 tracks are left between them.
place_macro_at $route_table [expr {$xc - $table_width / 2}] [expr {$y0 + $replay_height + 10 * $macro_pitch_y}] R0

# KEEP-OUTS
# The rows are cut 1.08 um around every macro. A further 2.16 um on the pin side
# is kept from global placement and left to the buffers that repair puts on the
# macro pins.
set macro_halo 1.08
set buffer_strip 2.16
foreach inst [all_macros] {
  lassign [macro_box $inst] left bottom right top
  if {[$inst getOrient] eq "MY"} {
    set strip [list [expr {$right + $macro_halo}] $bottom [expr {$right + $macro_halo + $buffer_strip}] $top]
  } else {
    set strip [list [expr {$left - $macro_halo - $buffer_strip}] $bottom [expr {$left - $macro_halo}] $top]
  }
  lassign $strip left bottom right top
  set left [expr {max($left, $x0)}]
  set right [expr {min($right, $x1)}]
  if {$right > $left} {
    create_blockage -region [list $left $bottom $right $top] -soft
  }
}

# PINS
source flow/$level/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 {*}$pin_exclude
