proc fail {reason} {
  puts "Check power_ir router: FAIL ($reason)"
  exit 1
}

# Macro power (W), supply (V) and drop limit (%)
array set macro_power {fakeregfile_128x64 1.5e-3 fakeregfile_64x64 1.0e-3 fakeram7_64x28 0.5e-3}
set supply 0.7
set limit_pct 1.5

try {
  source flow/platform.tcl
  package require json

  # INPUTS
  set activity_file [expr {[info exists ::env(ACTIVITY_FILE)] ? $::env(ACTIVITY_FILE) : ""}]
  if {$activity_file eq ""} {
    fail "ACTIVITY_FILE is not set"
  }
  set inputs [list $out/final.odb $out/final.spef $::env(SDC_FILE) $activity_file]

  # load_stage reads BLOCK_LIB_<block> at every corner but FF, and the flow
  # points it at the SS view, so the TT view is put in its place here.
  foreach block $blocks {
    set ::env(BLOCK_LIB_$block) $::env(BLOCK_LIB_TT_$block)
    lappend inputs $::env(BLOCK_LIB_TT_$block) $::env(BLOCK_REPORT_$block)
  }
  foreach file $inputs {
    if {![file readable $file]} {
      fail "missing input $file"
    }
  }

  # PARTITION POWER
  # Each partition instance draws the total power of its own signed-off run.
  foreach block $blocks {
    set handle [open $::env(BLOCK_REPORT_$block)]
    set report [json::json2dict [read $handle]]
    close $handle
    if {[dict get $report name] ne $block} {
      fail "$::env(BLOCK_REPORT_$block) is the report of [dict get $report name], not $block"
    }
    set value [dict get $report figures power_mw]
    if {![string is double -strict $value] || $value <= 0} {
      fail "power_mw of $block reads '$value'"
    }
    set macro_power($block) [expr {$value * 1e-3}]
    puts [format "Partition %s: %.2f mW from %s (sign-off verdict %s)" $block $value \
      $::env(BLOCK_REPORT_$block) [dict get $report verdict]]
  }

  # DESIGN
  load_stage $out/final.odb tt
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE) func_full
  read_spef $out/final.spef
  set_propagated_clock [all_clocks]

  # PARTITION PINS
  # psm joins an instance's load to the centre of each of its pin shapes,
  # which puts a partition's whole current on the middle of its M6 straps
  # and reads a drop there that the partition never sees. The straps are cut
  # into pieces of 5.4 um in this session, so that the load reaches every
  # M7 crossing, as the partition's own grid spreads it.
  set piece [dbu 5.4]
  foreach block $blocks {
    set master [[ord::get_db] findMaster $block]
    foreach term {VDD VSS} {
      foreach mpin [[$master findMTerm $term] getMPins] {
        set rects {}
        foreach box [$mpin getGeometry] {
          lappend rects [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach rect $rects {
          lassign $rect layer x0 y0 x1 y1
          set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
          set length [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
          set count [expr {int(ceil(double($length) / $piece))}]
          for {set i 0} {$i < $count} {incr i} {
            set low [expr {$i * $length / $count}]
            set high [expr {($i + 1) * $length / $count}]
            if {$along_x} {
              odb::dbBox_create $mpin $layer [expr {$x0 + $low}] $y0 [expr {$x0 + $high}] $y1
            } else {
              odb::dbBox_create $mpin $layer $x0 [expr {$y0 + $low}] $x1 [expr {$y0 + $high}]
            }
          }
        }
      }
    }
  }

  # ACTIVITY
  # Each pin toggles as in the measure window of the bench's workload run on
  # the netlists of both levels (scripts/workload_activity.sh). Clock pins
  # are then set to the rate of their fastest clock with every gate open,
  # because the trace of a gated clock shows only the cycles that the
  # workload opened it for.
  #
  # The VCD reader warns that every clock's period differs from the SDC by a
  # factor of 1000, although the rates that it sets are right (a core flop's
  # clock pin reads 2.40e9 toggles a second). The warning is suppressed, and
  # the clock pins do not take their rates from the file anyway.
  suppress_message STA 1452
  if {[catch {tee -variable vcd_log [list read_vcd -scope router_tb/dut $activity_file]} message]} {
    fail "cannot read $activity_file: $message"
  }
  if {![regexp {Annotated [0-9]+ pin activities} $vcd_log]} {
    fail "no annotation count from reading $activity_file"
  }

  # The share counts the signal pins of the top's own cells outside the
  # clock network, since the partitions and macros draw fixed powers below.
  # It is taken from the reader's list of annotated pins rather than from
  # each pin's activity, because the timer keeps a file's activity only on
  # pins that its propagation from the inputs and registers reaches (about
  # 5% of the placed top's pins lay outside it). The share must reach 98%.
  # The simulated netlist is the routed one, so a netlist of another stage
  # or a trace of another scope falls well below.
  set min_share_pct 98.0
  tee -quiet -variable annotation_log {report_activity_annotation -report_annotated}
  array set from_file {}
  foreach line [split $annotation_log \n] {
    if {[regexp {^\s+vcd\s+(\S+)$} $line -> name]} {
      set from_file($name) 1
    }
  }
  array set macro_inst {}
  foreach inst [all_macros] {
    set macro_inst([$inst getName]) 1
  }
  set own_pins 0
  set annotated 0
  set clock_pins {}
  foreach pin [get_pins -hierarchical *] {
    set name [get_full_name $pin]
    if {[info exists macro_inst([string range $name 0 [expr {[string last / $name] - 1}]])]} {
      continue
    }
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
      continue
    }
    incr own_pins
    if {[info exists from_file($name)]} {
      incr annotated
    }
  }
  set share_pct [expr {$own_pins > 0 ? 100.0 * $annotated / $own_pins : 0.0}]
  puts [format "Activity: %d of %d pins of the top's own cells from %s (%.2f%%), %d clock pins apart" \
    $annotated $own_pins $activity_file $share_pct [llength $clock_pins]]
  report_activity_annotation
  if {$share_pct < $min_share_pct} {
    fail [format "%s annotates %d of %d pins of the top's own cells (%.2f%%), under %.0f%%" \
      $activity_file $annotated $own_pins $share_pct $min_share_pct]
  }

  # Pins of the clock network that no clock of the mode reaches lie behind
  # the stopped rate's side of a mux, which the constraints hold still. They
  # keep the file's activity.
  array set clock_pins_of {}
  set stopped 0
  foreach pin $clock_pins {
    set fastest ""
    foreach clock [get_property $pin clocks] {
      if {$fastest eq "" || [get_property $clock period] < [get_property $fastest period]} {
        set fastest $clock
      }
    }
    if {$fastest eq ""} {
      incr stopped
      continue
    }
    lappend clock_pins_of([get_property $fastest full_name]) $pin
  }
  set counts {}
  foreach name [lsort [array names clock_pins_of]] {
    set_power_activity -pins $clock_pins_of($name) -activity 2.0 -duty 0.5 -clock [get_clocks $name]
    lappend counts "$name [llength $clock_pins_of($name)]"
  }
  puts "Activity: clock pins at their clock's rate: [join $counts {, }]; $stopped without a clock keep the file's"

  # CELL POWER
  report_power
  set scene [sta::cmd_scene]
  set groups [sta::design_power $scene]
  if {[llength $groups] != 24} {
    fail "the power report has [llength $groups] figures, not 24"
  }
  set total [lindex $groups 3]
  set macro_sta [lindex $groups 19]
  set pad [lindex $groups 23]
  set cells [expr {$total - $macro_sta - $pad}]
  if {![string is double -strict $cells] || $cells <= 0} {
    fail "the top's own cell power reads '$cells'"
  }
  puts [format "Power of the top's own cells at TT: %.2f mW" [expr {$cells * 1e3}]]

  # MACRO POWER
  # psm adds the power that is set for an instance to the power that the
  # timer finds for it, so each macro and partition gets the difference
  # from its Liberty figure, which may be negative.
  array set placed {}
  foreach inst [all_macros] {
    set master [[$inst getMaster] getName]
    if {![info exists macro_power($master)]} {
      fail "no power for macro [$inst getName] ($master)"
    }
    set name [$inst getName]
    set liberty [lindex [sta::instance_power [get_cells $name] $scene] 3]
    set_pdnsim_inst_power -inst $name -power [expr {$macro_power($master) - $liberty}]
    lappend placed($master) $name
    set macro_names($name) $master
  }
  set macros 0.0
  foreach master [lsort [array names placed]] {
    set count [llength $placed($master)]
    set macros [expr {$macros + $count * $macro_power($master)}]
    puts [format "Macro power: %d x %s at %.2f mW" $count $master [expr {$macro_power($master) * 1e3}]]
  }
  puts [format "Power for the grid: %.2f mW (cells %.2f, macros and partitions %.2f)" \
    [expr {($cells + $macros) * 1e3}] [expr {$cells * 1e3}] [expr {$macros * 1e3}]]

  # IR DROP
  # psm takes the top's pin shapes, its M7 straps, as ideal sources, so the
  # drop runs from the pins to the cells and to the partitions' M6 pins, the
  # top's share of the budget.
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set verdicts {}
  set misses {}
  foreach net {VDD VSS} {
    set shapes 0
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        incr shapes [llength [$bpin getBoxes]]
      }
    }
    if {$shapes == 0} {
      fail "$net has no pin"
    }
    puts "Sources $net: $shapes pin shapes at [expr {$net eq "VDD" ? $supply : 0.0}] V"

    set voltages $out/power_ir_$net.csv
    file delete -force $voltages
    tee -variable grid_log [list analyze_power_grid -net $net -voltage_file $voltages \
      -error_file $out/power_ir_$net.rpt]
    if {![regexp {Worstcase IR drop: *([-+0-9.eE]+) V} $grid_log -> drop]} {
      fail "no worst drop for $net in the analysis"
    }

    # Worst pins
    set handle [open $voltages]
    gets $handle
    array unset worst
    while {[gets $handle line] >= 0} {
      lassign [split $line ,] inst term layer x y voltage
      set pin_drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
      set kind [expr {[info exists macro_names($inst)] ? "macro" : "cell"}]
      if {![info exists worst($kind)] || $pin_drop > [lindex $worst($kind) 0]} {
        set worst($kind) [list $pin_drop "$inst/$term at ($x, $y) um"]
      }
    }
    close $handle
    if {![info exists worst(cell)] || ![info exists worst(macro)]} {
      fail "no cell or macro voltages in $voltages"
    }

    set pct [expr {100.0 * $drop / $supply}]
    lappend verdicts [format "%s %.2f mV (%.3f%%)" $net [expr {$drop * 1e3}] $pct]
    puts [format "IR drop %s: worst %.2f mV, %.3f%% of %.2f V" $net [expr {$drop * 1e3}] $pct $supply]
    foreach kind {cell macro} label {"standard cell" "macro and partition"} {
      lassign $worst($kind) pin_drop where
      puts [format "IR drop %s: worst %s pin %.2f mV at %s" $net $label [expr {$pin_drop * 1e3}] $where]
    }
    if {$pct > $limit_pct} {
      lappend misses [format "%s %.3f%%" $net $pct]
    }
  }
} on error {message} {
  fail "error: $message"
}

# VERDICT
if {[llength $misses] > 0} {
  puts "Check power_ir router: FAIL ([join $misses {, }] over $limit_pct% of $supply V)"
  exit 1
}
puts [format "Check power_ir router: PASS (%s, within %s%%; cells %.2f mW, macros and partitions %.2f mW at TT)" \
  [join $verdicts {, }] $limit_pct [expr {$cells * 1e3}] [expr {$macros * 1e3}]]
