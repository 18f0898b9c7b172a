# STATIC IR DROP OF THE TOP WITH SPREAD PARTITION LOADS
# Stands in for the sign-off command's IR group at the top, which joins each
# partition's whole power to the middle of each of its M6 pin straps and
# reads a drop there that the partition never sees (pending row router:ir).
# This check solves the same grid at the same powers: every instance draws
# the total of the sign-off command's own power report of the top
# (POWER_REPORT, its power/instances.tsv), each macro adds the power that the
# limits' power table (LIMITS_FILE, [power] macro_mw) gives its kind, as the
# command adds it, and each partition draws the power of its own sign-off run
# (BLOCK_REPORT_<block>, its report.json), which that table lists as zero. Only the partitions' loads differ: their straps are
# cut into pieces of 5.4 um in this session, so that the load reaches every
# M7 crossing as the partition's own grid spreads it. The top's pin shapes,
# its M7 straps, are the ideal sources, so the drop runs from the pins to the
# cells and to the partitions' M6 pins, the top's share of the limit.
# Layer and via resistances are the database's, from the kit's technology
# LEF. Prints one "Check ir_drop router" line and exits 1 on a miss or on any
# input that cannot be read.
# Inputs: OUT_DIR (final.odb), BLOCKS, POWER_REPORT, LIMITS_FILE,
# BLOCK_REPORT_<block>.

proc fail {reason} {
  puts "Check ir_drop router: FAIL ($reason)"
  exit 1
}

# Supply (V) and drop limit (%) of the specification
set supply 0.7
set limit_pct 1.5
# Length of the pieces of a partition's pin straps (um), one M7 pitch half
set piece_um 5.4

try {
  package require json
  set out $::env(OUT_DIR)
  set blocks $::env(BLOCKS)
  set table_file [expr {[info exists ::env(POWER_REPORT)] ? $::env(POWER_REPORT) : ""}]
  if {$table_file eq ""} {
    fail "POWER_REPORT is not set"
  }
  set limits_file [expr {[info exists ::env(LIMITS_FILE)] ? $::env(LIMITS_FILE) : ""}]
  if {$limits_file eq ""} {
    fail "LIMITS_FILE is not set"
  }
  set inputs [list $out/final.odb $table_file $limits_file]
  foreach block $blocks {
    lappend inputs $::env(BLOCK_REPORT_$block)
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
    set block_power($block) [expr {$value * 1e-3}]
    puts [format "Partition %s: %.2f mW from %s (sign-off verdict %s)" $block $value \
      $::env(BLOCK_REPORT_$block) [dict get $report verdict]]
  }

  # MACRO POWER
  # The limits' line "macro_mw = { NAME = MW, ... }" in [power]
  set handle [open $limits_file]
  set limits [read $handle]
  close $handle
  if {![regexp -line {^\s*macro_mw\s*=\s*\{([^\}]*)\}\s*$} $limits -> pairs]} {
    fail "$limits_file has no one-line macro_mw table"
  }
  array set macro_add {}
  foreach pair [split $pairs ,] {
    if {![regexp {^\s*([A-Za-z0-9_]+)\s*=\s*([0-9.]+)\s*$} $pair -> kind mw] || ![string is double -strict $mw]} {
      fail "$limits_file macro_mw entry '[string trim $pair]' is not NAME = MW"
    }
    set macro_add($kind) [expr {$mw * 1e-3}]
  }
  puts "Macro power added: [join [lmap kind [lsort [array names macro_add]] {format {%s %.2f mW} $kind [expr {$macro_add($kind) * 1e3}]}] {, }] from $limits_file"

  # POWER TABLE
  # Every line after the header names an instance, its cell and four powers
  # in W, the last their total. Any other line fails the check.
  set handle [open $table_file]
  set header [gets $handle]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$table_file starts with '[string range $header 0 79]', not the power table's header"
  }
  set rows 0
  set number 1
  array set power {}
  while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] || [lindex $fields 5] < 0} {
      fail "$table_file line $number is not an instance with its power: '[string range $line 0 79]'"
    }
    set power([lindex $fields 0]) [list [lindex $fields 1] [lindex $fields 5]]
    incr rows
  }
  close $handle
  if {$rows == 0} {
    fail "$table_file lists no instance"
  }

  # DESIGN
  read_db $out/final.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set resistances {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend resistances "[$layer getName] [$layer getResistance]"
    }
  }
  puts "Resistances (ohm a square, ohm a cut): [join $resistances {, }]"

  # Each instance that draws supply current must be in the table, and each
  # row of the table must be an instance of the layout with its cell.
  set cells 0.0
  set macros 0.0
  set set_count 0
  array set macro_names {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[info exists block_power($master_name)]} {
      set watts $block_power($master_name)
      set macros [expr {$macros + $watts}]
      set macro_names($name) $master_name
    } elseif {[info exists power($name)]} {
      lassign $power($name) cell watts
      if {$cell ne $master_name} {
        fail "$table_file lists $name as $cell, the layout as $master_name"
      }
      if {[$master isBlock]} {
        if {[info exists macro_add($master_name)]} {
          set watts [expr {$watts + $macro_add($master_name)}]
          set macro_seen($master_name) 1
        }
        set macros [expr {$macros + $watts}]
        set macro_names($name) $master_name
      } else {
        set cells [expr {$cells + $watts}]
      }
    } else {
      # Fill, tap and end cells have no logic and are left out of the table.
      if {[$master isBlock] || ([$master isCore] && ![$master isFiller] && ![string match TAPCELL* $master_name] \
          && [llength [$inst getITerms]] > 2)} {
        fail "$table_file has no power for $name ($master_name)"
      }
      continue
    }
    unset -nocomplain power($name)
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr set_count
  }
  foreach kind [array names macro_add] {
    if {![info exists macro_seen($kind)]} {
      fail "$limits_file gives power to $kind, which the layout lacks"
    }
  }
  set left [array names power]
  if {[llength $left] > 0} {
    fail "$table_file lists [llength $left] instances that the layout lacks, such as [lindex $left 0]"
  }
  puts [format "Power for the grid: %.2f mW on %d instances (cells %.2f, macros and partitions %.2f) from %s" \
    [expr {($cells + $macros) * 1e3}] $set_count [expr {$cells * 1e3}] [expr {$macros * 1e3}] $table_file]

  # PARTITION PINS
  # Each strap of a partition's supply pins becomes pieces of piece_um.
  set piece [expr {round($piece_um * $dbu)}]
  foreach name $blocks {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      fail "no master $name in the layout"
    }
    foreach term {VDD VSS} {
      set straps 0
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
          incr straps
        }
      }
      if {$straps == 0} {
        fail "$name has no $term pin strap"
      }
      puts "Partition $name: $straps $term straps cut into pieces of $piece_um um"
    }
  }

  # IR DROP
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set verdicts {}
  set misses {}
  foreach net {VDD VSS} {
    set shapes 0
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        incr shapes [llength [$bpin getBoxes]]
      }
    }
    if {$shapes == 0} {
      fail "$net has no pin"
    }
    puts "Sources $net: $shapes pin shapes at [expr {$net eq "VDD" ? $supply : 0.0}] V"

    set voltages $out/ir_drop_$net.csv
    file delete -force $voltages
    tee -variable grid_log [list analyze_power_grid -net $net -voltage_file $voltages \
      -error_file $out/ir_drop_$net.rpt]
    if {![regexp {Total power\s*: *([-+0-9.eE]+) W} $grid_log -> solved]} {
      fail "no total power for $net in the analysis"
    }
    if {abs($solved - ($cells + $macros)) > 1e-3 * ($cells + $macros)} {
      fail [format "the analysis of %s draws %.2f mW, the table and reports %.2f mW" $net \
        [expr {$solved * 1e3}] [expr {($cells + $macros) * 1e3}]]
    }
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
  puts "Check ir_drop router: FAIL ([join $misses {, }] over $limit_pct% of $supply V)"
  exit 1
}
puts [format "Check ir_drop router: PASS (%s, within %s%%; cells %.2f mW, macros and partitions %.2f mW at TT)" \
  [join $verdicts {, }] $limit_pct [expr {$cells * 1e3}] [expr {$macros * 1e3}]]
