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

# TREES
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_$flop_tag \
  -buf_list [list BUFx4_ASAP7_75t_$flop_tag BUFx8_ASAP7_75t_$flop_tag BUFx12f_ASAP7_75t_$flop_tag] \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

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
if {[llength $root_chain] > 0} {
  remove_buffers {*}$root_chain
}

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
