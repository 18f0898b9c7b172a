# Netlist edits go through the timer, since odb edits leave its hierarchy
# stale. A new buffer takes the given loads off the net and is placed at the
# given point in um.
proc insert_clock_buffer {net loads name master location} {
  set buffer [make_instance $name $master]
  set buffer_net [make_net ${name}_net]
  foreach load $loads {
    disconnect_pin [get_nets -of_objects $load] $load
    connect_pin $buffer_net $load
  }
  connect_pin $net [get_pins -of_objects $buffer -filter "direction == input"]
  connect_pin $buffer_net [get_pins -of_objects $buffer -filter "direction == output"]
  place_inst -name $name -location $location -status PLACED
  return $buffer_net
}

proc instance_location {cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc net_loads {net} {
  return [get_pins -of_objects $net -filter "direction == input"]
}

# PHY WIRES
# Each PHY pin meets its port buffer in the strip above the partitions. The
# top's budgets for those pins count from the PHY clock at the port, since no
# top register runs on it, while the partition's arcs carry its own
# insertion. Hold repair may add delay between the port buffer and the
# partition pin, in the strip, but not on the port's own wire: before the
# strip it put 2,000 buffers in the band, two partition heights of wire from
# both pins (r13).
set phy_wires 0
foreach port [get_ports -quiet {phy*_rx_word* phy*_tx_word*}] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {$net ne "NULL"} {
    set_dont_touch [get_nets [$net getName]]
    incr phy_wires
  }
}
puts "PHY wires kept: $phy_wires"

# CLOCK MUXES
# The root, scan and output muxes are plain NAND gates after synthesis, and
# the root mux's sit in the flattened clock unit, found from its output net.
# At the smallest size they add 60 to 100 ps ahead of every tree, so they
# take the largest NAND2.
set root_gate [get_cells -of_objects [lindex [get_pins -of_objects [get_nets u_clocks/core_root_clk] -filter "direction == output"] 0]]
set clock_gates [list [get_full_name $root_gate]]
foreach pin [get_pins -of_objects $root_gate -filter "direction == input"] {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver ne ""} {
    lappend clock_gates [get_full_name [get_cells -of_objects $driver]]
  }
}
foreach cell [get_cells u_clocks/u_*_mux/*] {
  lappend clock_gates [get_full_name $cell]
}
set block [ord::get_db_block]
foreach name $clock_gates {
  set inst [$block findInst $name]
  if {[regexp {^NAND2x[0-9p]+(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix]} {
    $inst swapMaster [[ord::get_db] findMaster NAND2x2$suffix]
  }
}

# CLOCK UNIT
# The placer spreads the clock unit's mux gates towards their loads, and the
# tree builder then moved the scan mux's output gate and cloned it (r11). The
# gates are brought together at the root mux, and each scan mux output drives
# one strong buffer beside them, which the tree builder takes as its root.
# The cfg side (divider, cfg muxes and their root buffer) stands instead at
# the middle of the cfg registers by the AXI pins, where the cfg tree is short.
set root [instance_location $root_gate]
set cfg_x 0.0
set cfg_y 0.0
set cfg_count 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "cfg_clk"} {
    lassign [instance_location [get_cells -of_objects $pin]] x y
    set cfg_x [expr {$cfg_x + $x}]
    set cfg_y [expr {$cfg_y + $y}]
    incr cfg_count
  }
}
if {$cfg_count == 0} {
  error "no register on cfg_clk"
}
set cfg_root [list [expr {$cfg_x / $cfg_count}] [expr {$cfg_y / $cfg_count}]]
foreach name $clock_gates {
  if {[string match u_clocks/u_cfg_* $name]} {
    place_inst -name $name -location $cfg_root -status PLACED
  } else {
    place_inst -name $name -location $root -status PLACED
  }
}

set root_buffer_master BUFx12f_ASAP7_75t_$flop_tag
set root_nets {}
foreach mux {u_core_scan_mux u_cfg_scan_mux} {
  foreach pin [get_pins -of_objects [get_cells u_clocks/$mux/*] -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    if {![string match u_clocks/$mux/* [get_full_name $net]]} {
      set location $root
      if {$mux eq "u_cfg_scan_mux"} {
        set location $cfg_root
      }
      dict set root_nets $mux [insert_clock_buffer $net [net_loads $net] clock_root_$mux $root_buffer_master $location]
    }
  }
}
set core_mux_net [get_nets -of_objects [get_pins -of_objects [get_cells clock_root_u_core_scan_mux] -filter "direction == input"]]

# EARLY BRANCH
# The partitions' registers sit some 330 ps of their own tree behind their
# clock pins, and the cfg tree starts behind the divider. The partition pins
# and the divider therefore take the scan mux output through a buffer of
# their own, ahead of the top's tree.
set early_loads {}
foreach inst [get_cells -hierarchical -filter "ref_name == link_port"] {
  lappend early_loads [get_pins -of_objects $inst -filter "lib_pin_name == core_clk"]
}
set divider [get_cells u_clocks/cfg_divide_q*]
lappend early_loads [get_pins -of_objects $divider -filter "lib_pin_name == CLK"]
insert_clock_buffer $core_mux_net $early_loads clock_early $root_buffer_master $root
place_inst -name [get_full_name $divider] -location $cfg_root -status PLACED
foreach pin [get_pins -of_objects $divider -filter "direction == output"] {
  foreach load [net_loads [get_nets -of_objects $pin]] {
    set cell [get_full_name [get_cells -of_objects $load]]
    if {[string match u_clocks/* $cell] && ![string match *_mux/* $cell]} {
      place_inst -name $cell -location $cfg_root -status PLACED
    }
  }
}
detailed_placement

# CLOCK GATES
# The register block's gate, an ICGx1 at the west end, drove the first buffer
# of its 47 registers' subtree through a long wire, and that branch arrived
# 270 ps after the other core registers (r15, 213 ps from CLK to GCLK at SS).
# Every gate of 16 registers or more takes the ICGx4 size and stands at the
# middle of its registers, where the tree builder puts its subtree's root.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flop_tag]
set gates_moved 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set loads [net_loads [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]]
  if {[llength $loads] < 16} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [instance_location [get_cells -of_objects $load]] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set inst [sta::sta_to_db_inst $cell]
  $inst swapMaster $gate_master
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x / [llength $loads] * $dbu)}] [expr {round($y / [llength $loads] * $dbu)}]
  $inst setPlacementStatus PLACED
  incr gates_moved
}
puts "Clock gates: $gates_moved upsized and moved to their registers"
detailed_placement

# FAR GATES
# The register block stands at the west end, some 350 um of wire from the
# root. The tree builder reached its gate through a leaf wire that the slew
# repair then cut with repeaters, and its registers arrived at 1,080 ps
# against about 775 ps for the others (r20). Each clock gate more than
# 200 um from the root takes the early branch instead, whose trunk brings
# the clock across the band in strong stages, and the gated balance then
# delays it to the others (trial r23: hold buffers 11,734 to 7,676).
set early_net [[[sta::sta_to_db_inst [get_cells clock_early]] findITerm Y] getNet]
set root_net [[[sta::sta_to_db_inst [get_cells clock_root_u_core_scan_mux]] findITerm Y] getNet]
lassign $root root_x root_y
set far_gates 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  if {[[sta::sta_to_db_pin $pin] getNet] ne $root_net} {
    continue
  }
  lassign [instance_location $cell] x y
  if {abs($x - $root_x) + abs($y - $root_y) > 200.0} {
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin [get_nets [$early_net getName]] $pin
    incr far_gates
  }
}
puts "Far gates: $far_gates on the early branch"

# HALF-RATE SOURCE
# core_half_clk is no clock of the func_full constraints that this stage
# reads, so the tree builder left the root mux's half-rate registers on the
# port's wire, and sign-off's func_half found them with no tree (r20). They
# take a buffer of their own at their middle.
set half_net [get_nets [[[[ord::get_db_block] findBTerm core_half_clk] getNet] getName]]
set half_loads {}
set half_x 0.0
set half_y 0.0
foreach load [net_loads $half_net] {
  set cell [get_cells -of_objects $load]
  if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
    lappend half_loads $load
    lassign [instance_location $cell] x y
    set half_x [expr {$half_x + $x}]
    set half_y [expr {$half_y + $y}]
  }
}
if {[llength $half_loads] == 0} {
  error "no register on core_half_clk"
}
set half_count [llength $half_loads]
insert_clock_buffer $half_net $half_loads clock_half_regs BUFx4_ASAP7_75t_$flop_tag \
  [list [expr {$half_x / $half_count}] [expr {$half_y / $half_count}]]
puts "Half-rate source: $half_count registers behind clock_half_regs"
detailed_placement

# TREES
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_$flop_tag \
  -buf_list [list BUFx4_ASAP7_75t_$flop_tag BUFx8_ASAP7_75t_$flop_tag BUFx12f_ASAP7_75t_$flop_tag] \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# ROOT CHAIN
# The tree builder strings two root buffers of fanout one between
# core_full_clk and the root mux, and two more behind the root mux and behind
# the scan mux each, whose nets reach only the next mux and the root buffers
# beside them: 65 ps ahead of every register (r20).
set root_chain {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clkbuf_[0-9_]+(_f)?_(core_full_clk|core_clk|u_clocks\\?/core_root_clk)$} [$inst getName]]} {
    lappend root_chain [$inst getName]
  }
}
# remove_buffers leaves the three behind the root mux, whose nets cross the
# clock unit's boundary (r28: 37 ps ahead of every register), so each buffer
# of the chain hands its loads to its input net and goes.
set bypassed 0
foreach name $root_chain {
  set cell [get_cells $name]
  set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  set output_pin [get_pins -of_objects $cell -filter "direction == output"]
  set output_net [get_nets -of_objects $output_pin]
  foreach load [net_loads $output_net] {
    disconnect_pin $output_net $load
    connect_pin $input_net $load
  }
  set output_db_net [sta::sta_to_db_net $output_net]
  foreach pin [get_pins -of_objects $cell] {
    disconnect_pin [get_nets -of_objects $pin] $pin
  }
  delete_instance $name
  # The emptied net keeps the tree's wide rule, and an empty net has no
  # extent to judge it by.
  if {[llength [$output_db_net getITerms]] == 0 && [llength [$output_db_net getBTerms]] == 0} {
    odb::dbNet_destroy $output_db_net
  }
  incr bypassed
}
puts "Root chain: $bypassed buffers bypassed"

# PARTITION TRUNK
# The tree builder reached the partition pins through some 450 ps of
# clustered tree and wire repeaters across the band (r13), and every other
# branch then waited for them. The early branch's buffers are taken out, and each partition
# pin and the divider get a chain of their own from the early buffer: strong
# buffers every 70 um of wire, first along the band and then up to the pin.
proc pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set early_net [get_nets -of_objects [get_pins -of_objects [get_cells clock_early] -filter "direction == output"]]
set subtree {}
set sinks {}
set pending [list $early_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [net_loads $net] {
    set cell [get_cells -of_objects $load]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend subtree [get_full_name $cell]
      lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend sinks $load
    }
  }
}
if {[llength $subtree] > 0} {
  remove_buffers {*}$subtree
}
puts "Partition trunk: [llength $subtree] tree buffers removed, [llength $sinks] sinks"

# A chain of strong buffers from a point to each sink, every stride of
# Manhattan wire, first along x and then along y
proc clock_trunk {net sinks start prefix} {
  global root_buffer_master
  set stride 70.0
  set count 0
  foreach sink $sinks {
    lassign $start x0 y0
    lassign [pin_location $sink] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {int($length / $stride)}]
    set chain $net
    set names {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set along [expr {$stage * $length / ($stages + 1)}]
      set run [expr {abs($x1 - $x0)}]
      if {$along <= $run} {
        set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run)}]
      }
      incr count
      set chain [insert_clock_buffer $chain [list $sink] ${prefix}_$count $root_buffer_master [list $x $y]]
      lappend names ${prefix}_$count
    }
    puts [format "Clock trunk: %s, %.0f um, %d buffers" [get_full_name $sink] $length $stages]
    set ::trunk_stages([get_full_name $sink]) $stages
    set ::trunk_buffers([get_full_name $sink]) $names
  }
}

set early_net [get_nets -of_objects [get_pins -of_objects [get_cells clock_early] -filter "direction == output"]]
clock_trunk $early_net $sinks [instance_location [get_cells clock_early]] clock_trunk

# SCAN CLOCK
# scan_clk is held still in the functional modes, so the tree builder leaves
# its net alone: one wire from the west pin to the partitions' scan_clk pins
# and to the scan and output muxes at both roots. In shift it reached the
# core scan mux at the centre 1.1 ns after the pin (r15). It gets the same
# chains as the partition pins.
set scan_port [[ord::get_db_block] findBTerm scan_clk]
set scan_net [get_nets [[$scan_port getNet] getName]]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set scan_box [$scan_port getBBox]
set scan_start [list [expr {[$scan_box xMax] / double($dbu)}] [expr {([$scan_box yMin] + [$scan_box yMax]) / 2.0 / $dbu}]]
clock_trunk $scan_net [net_loads $scan_net] $scan_start scan_trunk
detailed_placement

# ROOT BALANCE
# A chain of BUFx4 ahead of each root buffer, and ahead of each early partition
# pin, brings the mean arrival of the top's ungated registers, of the cfg
# registers and of each partition's registers (its pin and its own
# insertion) to that of the latest, in up to three passes.
source flow/$level/latency.tcl

# What clocks a register through buffers only: {root NAME} for a root
# buffer, {gate CELL} for the nearest clock gate (the timer's object, since
# gate names can hold brackets), or nothing
proc clock_origin {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match clock_root_* [get_full_name $cell]]} {
      return [list root [get_full_name $cell]]
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [list gate $cell]
    }
    if {![string match BUF* [get_property $cell ref_name]]} {
      return ""
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

# The mean arrival of the core and cfg registers behind each origin of the
# given kind
proc origin_means {kind} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] in {core_clk cfg_clk}} {
      lassign [clock_origin $pin] origin name
      if {$origin eq $kind} {
        dict lappend arrivals $name [get_property $pin arrival_max_rise]
      }
    }
  }
  set means {}
  dict for {name values} $arrivals {
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  return $means
}

proc timing_with_tree {} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE) func_full
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  unset_timing_derate
}

# FAR REGISTERS
# The bridge's core-side registers and the core reset synchronizer stand by
# the AXI pins at the west edge, some 360 um from the root. The register
# tree reached them through two wire repeaters, and they arrived 120 ps after
# the other top registers (trial r23: 948.6 to 960.3 ps against about
# 830 ps). Every register on the core root that stands west of it and more
# than 250 um of wire from it, which only those do, moves to a buffer of its own at their
# middle, fed from the end of the divider's trunk, which already crosses the
# band to the west. The root balance then delays that branch like a root's,
# and CTS buffers left without loads are removed. At a bound of 400 um the
# 37 such registers of trial t35 (346 to 376 um away) stayed on the tree,
# 125 ps after the root's mean at this stage and 220 ps after it at the
# global route, where they launched most setup misses. The east registers
# below have a rule of their own: taken onto this branch, three of them
# stood 600 ps of wire from its buffer (trial t36).
# The tree buffers above the given nets that are left without a load go,
# up to the first that still drives one; the count is returned.
proc remove_empty_branches {nets} {
  set removed 0
  foreach net $nets {
    while {$net ne "" && [llength [net_loads $net]] == 0} {
      set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
      if {$driver eq "" || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set upper [get_nets -of_objects $input]
      disconnect_pin $upper $input
      disconnect_pin $net $driver
      delete_instance $cell
      delete_net $net
      incr removed
      set net $upper
    }
  }
  return $removed
}

# The ungated registers on the core root, each as {pin x y}
proc core_root_registers {} {
  set items {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] ||
        [clock_origin $pin] ne [list root clock_root_u_core_scan_mux]} {
      continue
    }
    lassign [instance_location $cell] x y
    lappend items [list $pin $x $y]
  }
  return $items
}

set far_loads {}
set far_x 0.0
set far_y 0.0
foreach item [core_root_registers] {
  lassign $item pin x y
  if {$x < $root_x && abs($x - $root_x) + abs($y - $root_y) > 250.0} {
    lappend far_loads $pin
    set far_x [expr {$far_x + $x}]
    set far_y [expr {$far_y + $y}]
  }
}
if {[llength $far_loads] > 0} {
  set old_nets [lsort -unique [lmap pin $far_loads {get_nets -of_objects $pin}]]
  set divider_pin [lindex [get_pins -of_objects [get_cells u_clocks/cfg_divide_q*] -filter "lib_pin_name == CLK"] 0]
  set far_count [llength $far_loads]
  insert_clock_buffer [get_nets -of_objects $divider_pin] $far_loads clock_root_core_west $root_buffer_master \
    [list [expr {$far_x / $far_count}] [expr {$far_y / $far_count}]]
  puts "Far registers: $far_count behind clock_root_core_west, [remove_empty_branches $old_nets] tree buffers removed"
  detailed_placement
}

# EAST REGISTERS
# The core root's registers stand packed between x 286 and 418 um, but the
# crossbar's and allocator's registers for the east ports stand by those
# ports' pins. The tree builder hung them on a leaf 193 um east of the tree
# node that drove it, through a wire repeater into 170 ps of slew, 110 ps
# after the tree's mean (trial t31, u_xbar/out_valid_q[2] at 782 ps). Every
# register on the core root more than 100 um east of the root's median
# register moves to a buffer of its own at their middle, with a trunk from
# the early buffer, and the root balance then delays that branch like a
# root's (trial t33: 4 registers, the root's tree 654 to 715 ps).
set root_registers [core_root_registers]
set median_x [lindex [lindex [lsort -real -index 1 $root_registers] [expr {[llength $root_registers] / 2}]] 1]
set east_loads {}
set east_x 0.0
set east_y 0.0
foreach item $root_registers {
  lassign $item pin x y
  if {$x > $median_x + 100.0} {
    lappend east_loads $pin
    set east_x [expr {$east_x + $x}]
    set east_y [expr {$east_y + $y}]
  }
}
if {[llength $east_loads] > 0} {
  set old_nets [lsort -unique [lmap pin $east_loads {get_nets -of_objects $pin}]]
  set east_count [llength $east_loads]
  set early_net [get_nets -of_objects [get_pins -of_objects [get_cells clock_early] -filter "direction == output"]]
  set east_net [insert_clock_buffer $early_net {} clock_root_core_east $root_buffer_master \
    [list [expr {$east_x / $east_count}] [expr {$east_y / $east_count}]]]
  foreach pin $east_loads {
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin $east_net $pin
  }
  clock_trunk $early_net [list [get_pins clock_root_core_east/A]] [instance_location [get_cells clock_early]] east_trunk
  puts "East registers: $east_count behind clock_root_core_east, [remove_empty_branches $old_nets] tree buffers removed"
  detailed_placement
}

set insertion [partition_insertion]
set buffer_delay 25.0
set chain_master BUFx4_ASAP7_75t_$flop_tag
set chains 0
for {set pass 0} {$pass < 3} {incr pass} {
  timing_with_tree
  set branches [origin_means root]
  foreach inst [get_cells -hierarchical -filter "ref_name == link_port"] {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == core_clk"]
    dict set branches [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] + $insertion}]
  }
  set target [tcl::mathfunc::max {*}[dict values $branches]]

  set added 0
  dict for {branch mean} $branches {
    set count [expr {min(40, int(($target - $mean) / $buffer_delay))}]
    puts [format "Root balance %d: %s at %.1f ps, %d buffers" $pass $branch $mean $count]
    for {set i 0} {$i < $count} {incr i} {
      incr chains
      if {[string match clock_root_* $branch]} {
        # The chain goes ahead of the root buffer, which keeps driving its
        # loads: behind it, a BUFx4 drove the 40 registers of the west
        # branch into 263 ps of slew (trial t36).
        set pin [get_pins -of_objects [get_cells $branch] -filter "direction == input"]
        set net [get_nets -of_objects $pin]
        insert_clock_buffer $net [list $pin] clock_chain_$chains $chain_master [instance_location [get_cells $branch]]
      } else {
        set pin [get_pins $branch]
        set net [get_nets -of_objects $pin]
        set driver [get_cells -of_objects [lindex [get_pins -of_objects $net -filter "direction == output"] 0]]
        insert_clock_buffer $net [list $pin] clock_chain_$chains $chain_master [instance_location $driver]
      }
      incr added
    }
  }
  detailed_placement
  if {$added == 0} {
    break
  }
}

# GATED BALANCE
# The root balance leaves out the registers behind clock gates, and the
# common stage later brings those branches only up to the median register.
# In r16 the top's gated registers arrived from 468 ps while the partitions'
# registers and the balanced roots stood at about 740 ps, a skew of 464.8 ps
# that the hold repair met with 11,741 buffers. Each gate whose registers'
# mean lies under the root balance's target takes a BUFx4 chain ahead of
# its clock pin, so that the gate and its enable's latch move with its
# registers, in up to two passes.
set gate_chains 0
for {set pass 0} {$pass < 2} {incr pass} {
  timing_with_tree
  set added 0
  dict for {gate mean} [origin_means gate] {
    set count [expr {min(40, int(($target - $mean) / $buffer_delay))}]
    if {$count < 1} {
      continue
    }
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set location [instance_location $gate]
    for {set i 0} {$i < $count} {incr i} {
      incr gate_chains
      insert_clock_buffer [get_nets -of_objects $pin] [list $pin] gate_chain_$gate_chains $chain_master $location
    }
    incr added $count
  }
  puts [format "Gated balance %d: %d buffers to %.1f ps" $pass $added $target]
  detailed_placement
  if {$added == 0} {
    break
  }
}
timing_with_tree
set late 0
set gate_means [origin_means gate]
dict for {gate mean} $gate_means {
  if {$mean < $target - 2 * $buffer_delay} {
    incr late
  }
}
puts [format "Gated balance: %d gates, %d more than %.0f ps under the target" [dict size $gate_means] $late [expr {2 * $buffer_delay}]]

# SHIFT BALANCE
# In the functional modes the cfg tree starts behind the divider and the
# partitions' trees behind their trunks, and the root balance delays the
# core registers to meet them. In shift every scan mux takes scan_clk
# through a chain of its own, so the cfg side and the partitions lost that
# difference (r15: 700 ps between the two ends of every cfg to core path).
# Each scan chain's sink gets a BUFx4 chain, so that scan_clk reaches it as
# much after the core scan mux as the functional clock reaches its
# counterpart after the core root. The scan chains' stages are taken at the
# partition trunk's measured delay per stage, since scan_clk is held still
# in this session.
timing_with_tree

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

set longest {}
foreach {sink names} [array get ::trunk_buffers] {
  if {[string match clock_trunk_* [lindex $names 0]] && [llength $names] > [llength $longest]} {
    set longest $names
  }
}
if {[llength $longest] < 2} {
  error "shift balance: no trunk of two stages to time"
}
set stage_delay [expr {([pin_arrival [lindex $longest end]/Y] - [pin_arrival [lindex $longest 0]/Y]) / ([llength $longest] - 1)}]
puts [format "Shift balance: %.1f ps a trunk stage" $stage_delay]
set core_scan u_clocks/u_core_scan_mux/_3_/A
# The root balance's chain of the core root stands between the core scan mux
# and the root buffer, so it delays the core registers in shift as well.
# The functional reference is therefore the mux's output ahead of that
# chain, where both modes' clocks have passed the same cells. Taken at the
# root buffer's input (behind the chain), it left every scan chain below
# short by the chain's delay: on trial t38's routed wires the partitions'
# paths into the top's registers had 86 to 173 ps less hold at FF in
# scan_shift than in func_full (u_port0/sw_flit_out into u_xbar +173.6 ps
# and +0.2 ps), and the timing ECO's FF repair left -77.9 ps in shift.
set pin [get_pins clock_root_u_core_scan_mux/A]
while {1} {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set cell [get_cells -of_objects $driver]
  if {![string match clock_chain_* [get_full_name $cell]]} {
    break
  }
  set pin [get_pins -of_objects $cell -filter "direction == input"]
}
set core_function [get_property $driver arrival_max_rise]
puts [format "Shift balance: functional reference %s at %.1f ps" [get_full_name $driver] $core_function]
set counterparts [list u_clocks/u_cfg_scan_mux/_3_/A clock_root_u_cfg_scan_mux/A]
foreach inst [get_cells -hierarchical -filter "ref_name == link_port"] {
  set name [get_full_name $inst]
  lappend counterparts $name/scan_clk $name/core_clk
}
set shift_chains 0
foreach {scan_pin function_pin} $counterparts {
  set wanted [expr {[pin_arrival $function_pin] - $core_function}]
  set given [expr {($::trunk_stages($scan_pin) - $::trunk_stages($core_scan)) * $stage_delay}]
  set count [expr {max(0, int(($wanted - $given) / $buffer_delay))}]
  puts [format "Shift balance: %s %.1f ps after the core root, scan chain %.1f ps, %d buffers" $scan_pin $wanted $given $count]
  set pin [get_pins $scan_pin]
  set location [pin_location $pin]
  for {set i 0} {$i < $count} {incr i} {
    incr shift_chains
    insert_clock_buffer [get_nets -of_objects $pin] [list $pin] shift_chain_$shift_chains $chain_master $location
  }
}
detailed_placement
