# CLOCK MUXES
# The clock muxes are plain NAND gates after synthesis, and at the smallest
# size they add 60 to 90 ps ahead of every tree. They take the largest NAND2.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *clock_mux* [$inst getName]] || [string match *scan_mux* [$inst getName]]} {
    if {[regexp {^NAND2x[0-9p]+(_ASAP7_75t_\w+)$} $master -> suffix]} {
      $inst swapMaster [[ord::get_db] findMaster NAND2x2$suffix]
    }
  }
}

# CLOCK GATES
# The tree builder balanced every core branch to the deepest one, a gate
# behind a leaf of the macro tree with a subtree of its own, and put 37
# delay buffers into the core tree (130 ps ahead of the register tree's
# root), so the core registers sat 316 to 354 ps behind the clock pin at SS
# (r28). Each gate now drives its registers itself: a gate of more than 40
# registers is cloned into gates of at most 32, every gate stands at the
# middle of its registers and takes the ICGx4 size (ICGx5 above 24
# registers, ICGx2 under 16), and the tree builder leaves the gated nets
# alone. The clones share the gate's clock, enable and test pins, so they
# gate as the one gate did.
proc net_loads_db {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clones 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set gated_net [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]
  set loads [get_pins -of_objects $gated_net -filter "direction == input"]
  set count [llength $loads]
  # A link-clock gate is cloned above 24 registers, since an ICGx5 alone on
  # the rx snapshot's 32 gave 62 ps of clock slew at TT against 60 ps (lpB),
  # and a subtree under it made the tx word late at its port (lpC).
  set clocks [lmap clock [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks] \
    {get_property $clock name}]
  if {"core_clk" in $clocks} {
    set limit 40
    set most 32
  } else {
    set limit 24
    set most 24
  }
  if {$count <= $limit} {
    continue
  }
  set parts [expr {int(ceil($count / double($most)))}]
  set size [expr {int(ceil($count / double($parts)))}]
  set items {}
  foreach load $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
    lappend items [list $load $x $y]
  }
  set items [lsort -real -index 1 $items]
  for {set part 1} {$part < $parts} {incr part} {
    incr clones
    set clone [make_instance clock_gate_clone_$clones [get_property $cell ref_name]]
    foreach name {CLK ENA SE} {
      connect_pin [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == $name"]] \
        [get_pins -of_objects $clone -filter "lib_pin_name == $name"]
    }
    set clone_net [make_net clock_gate_clone_${clones}_gclk]
    connect_pin $clone_net [get_pins -of_objects $clone -filter "lib_pin_name == GCLK"]
    foreach item [lrange $items [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      disconnect_pin $gated_net [lindex $item 0]
      connect_pin $clone_net [lindex $item 0]
    }
    place_inst -name clock_gate_clone_$clones -status PLACED -location {0 0}
  }
}

set gated_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads [net_loads_db $net]
  set count [llength $loads]
  set size ICGx4
  if {$count < 16} {
    set size ICGx2
  } elseif {$count > 24} {
    set size ICGx5
  }
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flop_tag]
  if {$count > 0} {
    set x 0.0
    set y 0.0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    $inst setPlacementStatus PLACED
  }
  lappend gated_nets [$net getName]
}
puts "Clock gates: $clones clones, [llength $gated_nets] gates at their registers"
set_cts_config -skip_nets $gated_nets
detailed_placement

# TREES
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_$flop_tag \
  -buf_list [list BUFx4_ASAP7_75t_$flop_tag BUFx8_ASAP7_75t_$flop_tag BUFx12f_ASAP7_75t_$flop_tag] \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# Each buffer of the list hands its loads to its input net and goes, with
# its emptied net; remove_buffers leaves those whose nets cross a module's
# boundary.
proc bypass_buffers {names} {
  foreach name $names {
    set cell [get_cells $name]
    set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    set output_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set output_db_net [sta::sta_to_db_net $output_net]
    foreach load [get_pins -of_objects $output_net -filter "direction == input"] {
      disconnect_pin $output_net $load
      connect_pin $input_net $load
    }
    foreach pin [get_pins -of_objects $cell] {
      disconnect_pin [get_nets -of_objects $pin] $pin
    }
    delete_instance $name
    if {[llength [$output_db_net getITerms]] == 0 && [llength [$output_db_net getBTerms]] == 0} {
      odb::dbNet_destroy $output_db_net
    }
  }
}

# The tree builder takes -skip_nets by names without their escapes, so it
# still builds small trees behind the slot gates, whose names hold brackets
# (two levels, 45 ps behind each gate). They stay: with them taken out
# (trial lp31) the gates drove their 20 registers alone, and 1,317 clock
# pins stood over the 60 ps clock slew limit at TT (86 ps at worst).
set gated_buffers {}

# CORE GATE DRIVERS
# The core tree's delay buffers come out, and the core gates leave the macro
# tree's leaves for a branch of their own: one root buffer on the core
# tree's root net and a driver for every ten gates or fewer, each at the
# middle of its gates. On r28's placement at SS (estimated wires) the core
# registers came to 237 to 269 ps (r28's tree stage: 320 to 355 ps). The rx
# and tx trees keep their balance.
set delay_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "*delaybuf_*_core_clk" [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
}
set core_root_net [get_nets -of_objects [get_pins -of_objects [get_cells clkbuf_0_core_clock] -filter "direction == input"]]
set core_gates {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "core_clk"} {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend core_gates [list $pin $x $y]
  }
}
if {[llength $core_gates] == 0} {
  error "no clock gate on core_clk"
}
proc centre_of {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / [llength $items] / $dbu}] [expr {$y / [llength $items] / $dbu}]]
}
set gate_root [make_instance clkbuf_gates_root BUFx12f_ASAP7_75t_$flop_tag]
set gate_root_net [make_net clknet_gates_root]
connect_pin $core_root_net [get_pins -of_objects $gate_root -filter "direction == input"]
connect_pin $gate_root_net [get_pins -of_objects $gate_root -filter "direction == output"]
place_inst -name clkbuf_gates_root -status PLACED -location [centre_of $core_gates]
set core_gates [lsort -real -index 1 $core_gates]
set parts [expr {int(ceil([llength $core_gates] / 10.0))}]
set size [expr {int(ceil([llength $core_gates] / double($parts)))}]
for {set part 0} {$part < $parts} {incr part} {
  set group [lrange $core_gates [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  set driver [make_instance clkbuf_gates_$part BUFx12f_ASAP7_75t_$flop_tag]
  set driver_net [make_net clknet_gates_$part]
  foreach item $group {
    set pin [lindex $item 0]
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin $driver_net $pin
  }
  connect_pin $gate_root_net [get_pins -of_objects $driver -filter "direction == input"]
  connect_pin $driver_net [get_pins -of_objects $driver -filter "direction == output"]
  place_inst -name clkbuf_gates_$part -status PLACED -location [centre_of $group]
}
# MACRO CLOCKS
# Without the delay buffers the macro tree's leaves reached the core macros'
# clock pins from 170 to 284 ps at SS (trial lp30, routed), and the replay
# buffer's write clock, 16 ps behind the registers' mean, missed hold by
# 4.5 ps at FF from the flit inputs. Each core macro clock pin takes a
# driver of its own beside it, fed from a root buffer by the scan mux
# through a BUFx4 for every 42 ps that it stands under the registers' mean
# less 15 ps: a BUFx4 ahead of the driver added 42 ps at SS in a trial on
# r28's placement. Fed from the mux's own net, the drivers slowed every
# register by 50 ps.
proc timing_with_tree {} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE) func_full
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  unset_timing_derate
}

proc core_clock_pin {pin} {
  set clocks [get_property $pin clocks]
  return [expr {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "core_clk"}]
}

# The write clock pins are no register clock pins to the timer, so every
# clock pin of a macro is taken by name.
set macro_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk} && [core_clock_pin $pin]} {
      lappend macro_pins $pin
    }
  }
}
set macro_root [make_instance clkbuf_macros_root BUFx12f_ASAP7_75t_$flop_tag]
set macro_root_net [make_net clknet_macros_root]
connect_pin $core_root_net [get_pins -of_objects $macro_root -filter "direction == input"]
connect_pin $macro_root_net [get_pins -of_objects $macro_root -filter "direction == output"]
set mux_box [[[ord::get_db_block] findInst u_core_scan_mux/_6_] getBBox]
place_inst -name clkbuf_macros_root -status PLACED -location [list [expr {[$mux_box xMin] / double($dbu)}] [expr {[$mux_box yMin] / double($dbu)}]]
set macro_drivers {}
set count 0
foreach pin $macro_pins {
  incr count
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set driver [make_instance clkbuf_macro_$count BUFx12f_ASAP7_75t_$flop_tag]
  set driver_net [make_net clknet_macro_$count]
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin $driver_net $pin
  connect_pin $macro_root_net [get_pins -of_objects $driver -filter "direction == input"]
  connect_pin $driver_net [get_pins -of_objects $driver -filter "direction == output"]
  place_inst -name clkbuf_macro_$count -status PLACED -location $location
  lappend macro_drivers [list clkbuf_macro_$count $pin $location]
}
timing_with_tree
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match fake* [get_property $cell ref_name]] && [core_clock_pin $pin]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set macro_chain 0
foreach item $macro_drivers {
  lassign $item name pin location
  set arrival [get_property $pin arrival_max_rise]
  set stages [expr {max(0, int(round(($register_mean - 15.0 - $arrival) / 42.0)))}]
  set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr macro_chain
    set buffer [make_instance clkbuf_macro_chain_$macro_chain BUFx4_ASAP7_75t_$flop_tag]
    set buffer_net [make_net clknet_macro_chain_$macro_chain]
    set net [get_nets -of_objects $input]
    disconnect_pin $net $input
    connect_pin $buffer_net $input
    connect_pin $net [get_pins -of_objects $buffer -filter "direction == input"]
    connect_pin $buffer_net [get_pins -of_objects $buffer -filter "direction == output"]
    place_inst -name clkbuf_macro_chain_$macro_chain -status PLACED -location $location
    set input [get_pins -of_objects $buffer -filter "direction == input"]
  }
  puts [format "Macro clock %s: %.1f ps against the registers' mean %.1f ps, %d buffers" [get_full_name $pin] $arrival $register_mean $stages]
}

# Tree buffers that drove only gates or macros are left without a load.
set emptied 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] <= 1} {
    set cell [get_cells [$inst getName]]
    foreach pin [get_pins -of_objects $cell] {
      set pin_net [get_nets -quiet -of_objects $pin]
      if {$pin_net ne ""} {
        disconnect_pin $pin_net $pin
      }
    }
    delete_instance [$inst getName]
    incr emptied
  }
}
puts "Core gates: [llength $delay_buffers] delay buffers out, [llength $gated_buffers] gated tree buffers out, [llength $core_gates] gates behind $parts drivers, $emptied empty tree buffers out"

# ROOT BUFFERS
# The tree builder strings two root buffers of fanout one between the
# tx_full_clk pin and its mux, some 35 ps of insertion that the PHY pin's own
# drive can carry.
set root_chain {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clkbuf_.*_tx_full_clk$} [$inst getName]]} {
    lappend root_chain [$inst getName]
  }
}
bypass_buffers $root_chain

# HALF-RATE WORD CLOCK
# The tree is built for func_full, where tx_clk is tx_full_clk, so the five
# registers of the glitch-free mux on the tx_half_clk side (its select and
# enable synchronizers and the enable register) hang on the pin itself. A
# clock buffer by them gives them a tree of their own; the mux's own input
# stays on the pin. The first sign-off run (r10) found them bare in func_half.
set half_net [get_nets [[[[ord::get_db_block] findBTerm tx_half_clk] getNet] getName]]
set registers [all_registers -cells]
set half_sinks {}
foreach pin [get_pins -of_objects $half_net -filter "direction == input"] {
  if {[get_cells -of_objects $pin] in $registers} {
    lappend half_sinks $pin
  }
}
if {[llength $half_sinks] > 0} {
  set buffer [make_instance clkbuf_tx_half_regs BUFx4_ASAP7_75t_$flop_tag]
  set buffer_net [make_net clknet_tx_half_regs]
  set x 0.0
  set y 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach pin $half_sinks {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set x [expr {$x + [lindex $location 0] / double($dbu)}]
    set y [expr {$y + [lindex $location 1] / double($dbu)}]
    disconnect_pin $half_net $pin
    connect_pin $buffer_net $pin
  }
  connect_pin $half_net [get_pins -of_objects $buffer -filter "direction == input"]
  connect_pin $buffer_net [get_pins -of_objects $buffer -filter "direction == output"]
  set count [llength $half_sinks]
  place_inst -name clkbuf_tx_half_regs -status PLACED -location [list [expr {$x / $count}] [expr {$y / $count}]]
  puts "Half-rate clock: $count registers behind clkbuf_tx_half_regs"
} else {
  error "tx_half_clk drives no register: the glitch-free mux has changed"
}

# GRANT REGISTERS
# The grant inputs come from the allocator's answer registers at the top and
# keep 18% of the period, counted from the core registers' mean arrival. In
# r14 grant_valid_q sat on a leaf 44 ps ahead of that mean and missed setup
# by 20.2 ps at sign-off, and in r16 it stood 30 ps ahead after routing
# while this stage's estimate put it on the mean. A register that the grant
# pins reach and that stands more than 5 ps ahead of the mean gets a clock
# buffer of its own for every 22 ps, at least one.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) func_full
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_timing_derate
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "core_clk"} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set core_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set grant_registers {}
set visited {}
set front {}
foreach port [get_ports sw_grant_*] {
  lappend front [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getName]]
}
for {set depth 0} {$depth < 4 && [llength $front] > 0} {incr depth} {
  set next {}
  foreach net $front {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name [get_cells -of_objects $load]]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      if {[dict exists $registers $name]} {
        lappend grant_registers $name
      } else {
        foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
          lappend next [get_nets -of_objects $output]
        }
      }
    }
  }
  set front $next
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set grant_buffers 0
foreach name $grant_registers {
  set clock_pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
  set early [expr {$core_mean - [get_property $clock_pin arrival_max_rise]}]
  puts [format "Grant register %s: %.1f ps ahead of the core mean" $name $early]
  if {$early < 5.0} {
    continue
  }
  set count [expr {max(1, int(round($early / 22.0)))}]
  set net [get_nets -of_objects $clock_pin]
  set location [[sta::sta_to_db_inst [get_cells $name]] getLocation]
  for {set i 0} {$i < $count} {incr i} {
    incr grant_buffers
    set buffer [make_instance clkbuf_grant_$grant_buffers BUFx2_ASAP7_75t_$flop_tag]
    set buffer_net [make_net clknet_grant_$grant_buffers]
    disconnect_pin $net $clock_pin
    connect_pin $buffer_net $clock_pin
    connect_pin $net [get_pins -of_objects $buffer -filter "direction == input"]
    connect_pin $buffer_net [get_pins -of_objects $buffer -filter "direction == output"]
    place_inst -name clkbuf_grant_$grant_buffers -status PLACED \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    set net $buffer_net
  }
}
puts [format "Grant registers: %d, core mean %.1f ps, %d clock buffers" [llength $grant_registers] $core_mean $grant_buffers]
