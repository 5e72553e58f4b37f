# ============================================================================
# views.tcl  Hand-off views of the block, one step per session
# ============================================================================

set views_dir [file dirname [file normalize [info script]]]

set step    $::env(VIEWS_STEP)
set odb     $::env(VIEWS_ODB)
set out_dir $::env(VIEWS_DIR)
set source  [file tail $odb]
set modes   {func shift capture}
set work_dir $out_dir/work
file mkdir $out_dir $work_dir

if {![file exists $odb]} {
  error "views: database $odb is missing"
}

# Puts one comment line ahead of a file that a tool wrote as PATH.raw
proc stamp {path comment} {
  set raw [open $path.raw r]
  set stamped [open $path.new w]
  puts $stamped $comment
  fcopy $raw $stamped
  close $raw
  close $stamped
  file delete $path.raw
  file rename -force $path.new $path
}

proc read_text {path} {
  if {![file exists $path]} {
    error "views: $path is missing"
  }
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

# Driver of a net: {port NAME} or {inst INSTANCE}, empty without one
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list inst [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}

# Source of a net, past buffers and delay cells
proc upstream {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $driver
    }
    set master [[$object getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return $driver
    }
    set net [[$object findITerm A] getNet]
  }
  return {}
}

# Scan clock ports that reach a clock pin in test mode. A group mux takes
# its scan clock on A1 when test_mode is high, and a clock gate passes CLK.
proc scan_clocks {iterm} {
  global clock_memo
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[info exists clock_memo($key)]} {
    return $clock_memo($key)
  }
  set found {}
  lassign [net_driver $net] kind object
  if {$kind eq "port"} {
    if {[string match clk_scan* $object]} {
      set found [list $object]
    }
  } elseif {$kind eq "inst"} {
    set master [[$object getMaster] getName]
    if {[string match sg13g2_mux2* $master]} {
      set found [scan_clocks [$object findITerm A1]]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set found [scan_clocks [$object findITerm CLK]]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set found [scan_clocks [$object findITerm A]]
    }
  }
  set clock_memo($key) $found
  return $found
}

# Port budgets of one mode, from the constraints as write_sdc gives them:
# a dict of kind, clocks, max and min, each by port
proc port_budgets {sdc_path} {
  set text [string map [list "\\\n" " "] [read_text $sdc_path]]
  set budgets [dict create kind {} clocks {} max {} min {}]
  foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]\s*$} \
          $line -> direction value clock options port]} {
      set sides {}
      foreach side {min max} {
        if {[string match "* -$side *" " $options "]} {
          lappend sides $side
        }
      }
      if {$sides eq ""} {
        set sides {min max}
      }
      dict set budgets kind $port $direction
      dict update budgets clocks clocks {
        dict lappend clocks $port $clock
      }
      foreach side $sides {
        dict update budgets $side values {
          dict lappend values $port $value
        }
      }
    } elseif {[regexp {^set_max_delay\s.*-from\s+(\[list .*\]|\[get_ports \{\S+\}\])\s+(\S+)\s*$} \
                $line -> ports value]} {
      foreach {-> port} [regexp -all -inline {get_ports \{(\S+)\}} $ports] {
        dict set budgets kind $port path
        dict update budgets clocks clocks max values {
          dict lappend clocks $port none
          dict lappend values $port $value
        }
      }
    }
  }
  return $budgets
}

# ============================================================================
# Abstract
# ============================================================================
# The tool's abstract gives the outline and the pins. views_antenna.py then
# replaces its obstructions and adds the antenna areas.
if {$step eq "abstract"} {
  read_db $odb
  set block [ord::get_db_block]
  write_abstract_lef $work_dir/[$block getName]_abstract.lef
}

# ============================================================================
# Netlists
# ============================================================================
if {$step eq "netlists"} {
  read_db $odb
  set block  [ord::get_db_block]
  set design [$block getName]

  # The logical netlist leaves out cells without signal pins (fill, decap,
  # taps).
  set physical_only {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical_only [$master getName]
    }
  }
  set physical_only [lsort -unique $physical_only]
  puts "views: logical netlist leaves out $physical_only"

  set logical $out_dir/$design.v
  set powered $out_dir/${design}_power.v
  write_verilog -remove_cells $physical_only $logical.raw
  write_verilog -include_pwr_gnd $powered.raw

  # Every signal port of the block must be a port of both netlists, and the
  # supplies of the second.
  foreach path [list $logical.raw $powered.raw] supplies {0 1} {
    set text [read_text $path]
    if {![regexp "module $design \\((\[^;\]*)\\);" $text -> header]} {
      error "views: $path has no module $design"
    }
    set declared [lmap name [split $header ","] {string trim $name}]
    foreach bterm [$block getBTerms] {
      if {!$supplies && [$bterm getSigType] in {POWER GROUND}} continue
      set name [regsub {\[\d+\]$} [$bterm getName] {}]
      if {$name ni $declared} {
        error "views: $path lacks port $name"
      }
    }
  }
  stamp $logical "// Generated by flow/views.tcl from $source, without physical-only cells"
  stamp $powered "// Generated by flow/views.tcl from $source, every cell with its supply pins"
  puts "views: both netlists declare every port"
}

# ============================================================================
# Pin list
# ============================================================================
# Clocks and budgets of each port come from the hand-off constraints of each
# mode, so a port that a mode leaves unconstrained shows a dash there.
if {$step eq "pins"} {
  read_db $odb
  set block  [ord::get_db_block]
  set design [$block getName]
  set dbu    [$block getDefUnits]
  set die    [$block getDieArea]

  set clocks {}
  foreach mode $modes {
    set mode_sdc $out_dir/${design}_$mode.sdc
    dict set budgets $mode [port_budgets $mode_sdc]
    foreach {-> clock} [regexp -all -inline -line {^create_clock -name (\S+)} [read_text $mode_sdc]] {
      lappend clocks $clock
    }
    if {[dict size [dict get $budgets $mode kind]] == 0} {
      error "views: $mode_sdc gives no port a budget"
    }
  }

  set rows {}
  set widths {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict incr widths $bus
    } else {
      set bus $name
      set bit -
      dict set widths $bus 1
    }
    set use [string tolower [$bterm getSigType]]
    if {$name in $clocks} {
      set use clock
    }

    set timing {}
    foreach mode $modes {
      set budget [dict get $budgets $mode]
      if {[dict exists $budget kind $name]} {
        lappend timing [join [lsort -unique [dict get $budget clocks $name]] ,]
        foreach side {max min} {
          if {[dict exists $budget $side $name]} {
            lappend timing [format %.3f [tcl::mathfunc::$side {*}[dict get $budget $side $name]]]
          } else {
            lappend timing -
          }
        }
      } else {
        lappend timing - - -
      }
    }

    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
      error "views: port $name has no pin shape"
    }
    foreach box $boxes {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [lindex [lsort -integer -index 1 [list \
        [list west  [expr {$x - [$die xMin]}]] \
        [list east  [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] \
        [list north [expr {[$die yMax] - $y}]]]] 0 0]
      lappend rows [list $bus $bit $name [string tolower [$bterm getIoType]] $use \
        [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        $edge $timing]
    }
  }
  set rows [lsort -index 0 [lsort -dictionary -index 1 $rows]]

  set pin_file [open $out_dir/${design}_pins.tsv w]
  puts $pin_file "# Generated by flow/views.tcl from $source and the hand-off constraints of each mode"
  puts $pin_file "# Coordinates are pin shape centres in um from the block's lower left corner. A budget"
  puts $pin_file "# is the input or output delay outside the block in ns against its clock at the mean"
  puts $pin_file "# register arrival of that clock, or a path bound where the clock is none."
  set header {pin bus bit width direction use layer x_um y_um edge}
  foreach mode $modes {
    lappend header ${mode}_clock ${mode}_max_ns ${mode}_min_ns
  }
  puts $pin_file [join $header \t]
  foreach row $rows {
    lassign $row bus bit name direction use layer x y edge timing
    puts $pin_file [join [concat [list $name $bus $bit [dict get $widths $bus] $direction $use $layer \
      [format %.3f $x] [format %.3f $y] $edge] $timing] \t]
  }
  close $pin_file
  puts "views: [llength $rows] pin shapes of [llength [$block getBTerms]] ports in ${design}_pins.tsv"
}

# ============================================================================
# Scan chains
# ============================================================================
# Each chain is traced in the database from its scan_out port back to its
# scan_in port, past buffers and delay cells. The stitcher's own list, where
# given, must name the same cells in the same order.
if {$step eq "chains"} {
  read_db $odb
  set block  [ord::get_db_block]
  set design [$block getName]
  set test_mode [list port test_mode]

  set chain 0
  set chains {}
  while {[set out_port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
    set gate [upstream [$out_port getNet]]
    if {[lindex $gate 0] ne "inst" || ![string match sg13g2_and2* [[[lindex $gate 1] getMaster] getName]]} {
      error "views: scan_out\[$chain\] is not driven by an AND gate with test_mode"
    }
    set inputs [lmap pin {A B} {upstream [[[lindex $gate 1] findITerm $pin] getNet]}]
    if {[llength [lsearch -all -exact $inputs $test_mode]] != 1} {
      error "views: the gate of scan_out\[$chain\] does not take test_mode on one input"
    }
    set current [lindex [lsearch -all -inline -not -exact $inputs $test_mode] 0]

    set elements {}
    while {[lindex $current 0] eq "inst"} {
      set inst [lindex $current 1]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        set kind flop
        set data SCD
        set clock_pin CLK
      } elseif {[string match sg13g2_dll* $master]} {
        set kind lockup
        set data D
        set clock_pin GATE_N
      } else {
        error "views: chain $chain passes [$inst getName] ($master), neither scan flop nor lockup latch"
      }
      set clock [scan_clocks [$inst findITerm $clock_pin]]
      if {[llength $clock] != 1} {
        error "views: [$inst getName] in chain $chain takes scan clocks {$clock}"
      }
      set elements [linsert $elements 0 [list $kind [$inst getName] $master $clock]]
      set current [upstream [[$inst findITerm $data] getNet]]
      if {[llength $elements] > 100000} {
        error "views: chain $chain does not end"
      }
    }
    if {$current ne [list port "scan_in\[$chain\]"]} {
      error "views: chain $chain starts at {$current}, not at scan_in\[$chain\]"
    }
    set clock [lsort -unique [lmap element $elements {lindex $element 3}]]
    if {[llength $clock] != 1} {
      error "views: chain $chain takes scan clocks {$clock}"
    }
    dict set chains $chain $elements
    incr chain
  }
  if {$chain == 0} {
    error "views: $source has no scan_out port"
  }
  if {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    error "views: $source has scan_in\[$chain\] but no scan_out\[$chain\]"
  }

  set stitched_path $::env(VIEWS_CHAINS)
  if {$stitched_path ne ""} {
    set stitched {}
    foreach line [split [read_text $stitched_path] \n] {
      if {[string match #* $line] || $line eq ""} continue
      lassign [split $line \t] number position group root kind name
      dict lappend stitched $number $name
    }
    dict for {number elements} $chains {
      set traced [lmap element $elements {lindex $element 1}]
      if {![dict exists $stitched $number]} {
        error "views: chain $number of $source is not in [file tail $stitched_path]"
      }
      set listed [dict get $stitched $number]
      if {$listed ne $traced} {
        set index 0
        while {[lindex $listed $index] eq [lindex $traced $index]} {
          incr index
        }
        error "views: chain $number of $source differs from [file tail $stitched_path] at position $index:\
          [lindex $traced $index] in the database, [lindex $listed $index] in the list"
      }
    }
    if {[dict size $stitched] != [dict size $chains]} {
      error "views: [file tail $stitched_path] holds [dict size $stitched] chains, $source [dict size $chains]"
    }
    puts "views: every chain agrees with [file tail $stitched_path]"
  }

  # The element rows keep six columns with the kind fifth, as the stitcher's
  # list has them, so that the shift simulation reads either. Instances are
  # named as the netlist and the constraints name them, without the
  # database's escapes.
  set chain_file [open $out_dir/${design}_scan_chains.tsv w]
  puts $chain_file "# Generated by flow/views.tcl from $source, each chain traced from scan_out to scan_in"
  puts $chain_file "# A chain row gives its ports, group, scan clock, length in flops and lockup latches."
  puts $chain_file "# Element rows follow in shift order, position 0 next to scan_in. A scan flop takes"
  puts $chain_file "# SCD while SCE is high, a lockup latch takes D while GATE_N is low, and scan_out is"
  puts $chain_file "# the last element's Q through an AND with test_mode. Buffers are not listed."
  puts $chain_file "# [join {chain index scan_in scan_out group clock flops lockups} \t]"
  puts $chain_file "# [join {chain position group clock kind instance} \t]"
  dict for {number elements} $chains {
    set clock [lindex $elements 0 3]
    set group [string range $clock end end]
    set flops [llength [lsearch -all -index 0 $elements flop]]
    set lockups [llength [lsearch -all -index 0 $elements lockup]]
    puts $chain_file [join [list chain $number "scan_in\[$number\]" "scan_out\[$number\]" $group $clock \
      $flops $lockups] \t]
    set position 0
    foreach element $elements {
      lassign $element kind name master
      puts $chain_file [join [list $number $position $group $clock $kind [string map {\\ {}} $name]] \t]
      incr position
    }
    puts "views: chain $number clocked by $clock, $flops flops, $lockups lockups"
  }
  close $chain_file
  puts "views: [dict size $chains] chains in ${design}_scan_chains.tsv"
}

# ============================================================================
# Liberty of one corner
# ============================================================================
proc read_corner_liberty {corner} {
  set tags {slow 1p08V_125C fast 1p32V_m typ 1p20V_25C}
  if {![dict exists $tags $corner]} {
    error "views: no corner $corner"
  }
  set libraries $::env(VIEWS_LIBERTY)
  if {[llength $libraries] == 0} {
    error "views: no Liberty given for corner $corner"
  }
  foreach liberty $libraries {
    if {![string match "*_${corner}_[dict get $tags $corner]*" [file tail $liberty]]} {
      error "views: $liberty is not a $corner corner view"
    }
    if {![file exists $liberty]} {
      error "views: $liberty is missing"
    }
    read_liberty $liberty
  }
}

# Stops on a driven net with loads that the SPEF leaves out
proc check_annotation {block spef} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set open {}
  foreach line [lrange [split $report \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
    } else {
      set bterm [$block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    error "views: $spef leaves [llength $open] connected drivers without parasitics,\
      [lrange $open 0 4] among them"
  }
  puts "views: every connected net annotated from [file tail $spef]"
}

# The hand-off constraints of a mode without set_driving_cell.
# write_timing_model counts a driver's delay into every arc of its port, and
# the chip counts its own driver again.
proc model_constraints {sdc_path model_path} {
  set text [string map [list "\\\n" " "] [read_text $sdc_path]]
  set output [open $model_path w]
  puts $output "# Generated by flow/views.tcl from [file tail $sdc_path] without set_driving_cell"
  set dropped 0
  foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
      continue
    }
    puts $output $line
  }
  close $output
  if {$dropped == 0} {
    error "views: $sdc_path sets no driving cell, so it is not a hand-off constraint file"
  }
  puts "views: $dropped set_driving_cell commands left out of [file tail $model_path]"
}

# ============================================================================
# Constraints of one mode
# ============================================================================
# The mode's constraints are written back with every reference register
# named, so that the view needs no script of its own. The registers nearest
# the mean arrival are chosen at the slow corner.
if {$step eq "constraints"} {
  set mode $::env(VIEWS_MODE)
  read_corner_liberty slow
  read_db $odb
  set block  [ord::get_db_block]
  set design [$block getName]
  read_spef $::env(VIEWS_SPEF)
  check_annotation $block $::env(VIEWS_SPEF)

  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  if {[llength [all_clocks]] == 0} {
    error "views: $::env(VIEWS_SDC) defines no clock"
  }
  foreach clock [all_clocks] {
    puts [format "views: %s mean register arrival %.3f ns at the slow corner" \
      [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }

  set sdc $out_dir/${design}_$mode.sdc
  write_sdc -no_timestamp $sdc.raw
  set budgets [port_budgets $sdc.raw]
  set budgeted [dict size [dict get $budgets kind]]
  if {$budgeted == 0} {
    error "views: $sdc gives no port a budget"
  }
  puts "views: $sdc gives $budgeted ports a budget"
  stamp $sdc "# Generated by flow/views.tcl from constraints/[file tail $::env(VIEWS_SDC)] on $source,\
    reference registers chosen at the slow corner"
}

# ============================================================================
# Parasitics of one corner
# ============================================================================
if {$step eq "spef"} {
  read_db $odb
  set block  [ord::get_db_block]
  set design [$block getName]
  set corner $::env(VIEWS_CORNER)
  set spef   $out_dir/${design}_$corner.spef
  set parasitics $::env(VIEWS_PARASITICS)

  if {$parasitics eq "extracted"} {
    # A database without detailed routing would give a SPEF without wires.
    set open_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
      }
    }
    if {[llength $open_nets] > 0} {
      error "views: $source has [llength $open_nets] nets without detailed routing,\
        [lrange $open_nets 0 4] among them"
    }

    # The kit's rules hold its nominal interconnect alone, so each corner
    # scales the extracted resistance and capacitance.
    lassign $::env(VIEWS_RC_FACTORS) res_factor coupling_factor ground_factor
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
    adjust_rc -res_factor $res_factor -cc_factor $coupling_factor -gndc_factor $ground_factor
    write_spef $spef.raw
    stamp $spef "// Generated by flow/views.tcl from $source, corner $corner, extracted with resistance\
      x$res_factor, coupling x$coupling_factor, ground capacitance x$ground_factor"
  } elseif {$parasitics in {global_routing placement}} {
    # An early view from an unrouted database. The estimate takes the
    # corner's Liberty only for the pin capacitances.
    read_corner_liberty $corner
    set ::env(PARASITICS_CORNER) $corner
    source [file join $::views_dir parasitics.tcl]
    unset ::env(PARASITICS_CORNER)
    estimate_parasitics -$parasitics -spef_file $spef.raw
    if {![file exists $spef.raw]} {
      error "views: estimate_parasitics wrote no $spef.raw"
    }
    stamp $spef "// Generated by flow/views.tcl from $source, corner $corner, estimated from $parasitics"
  } else {
    error "views: parasitics $parasitics are neither extracted nor estimated"
  }
}

# ============================================================================
# Timing model of one mode at one corner
# ============================================================================
# Only the corner's Liberty is loaded, because with several corners in one
# session every model takes the slow corner's clock tree.
if {$step eq "model"} {
  set corner $::env(VIEWS_CORNER)
  set mode   $::env(VIEWS_MODE)

  read_corner_liberty $corner
  read_db $odb
  set block  [ord::get_db_block]
  set design [$block getName]
  read_spef $::env(VIEWS_SPEF)
  check_annotation $block $::env(VIEWS_SPEF)

  set view_sdc $work_dir/${mode}_${corner}_model.sdc
  model_constraints $::env(VIEWS_SDC) $view_sdc
  read_sdc $view_sdc

  # The model carries the tree's insertion delay, and the chip adds its own
  # source latency.
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  set liberty $out_dir/${design}_${mode}_$corner.lib
  write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $liberty.raw

  # write_timing_model gives the supply ports as inputs. They become supply
  # pins on the corner's voltage, so that the chip connects them as such.
  set text [read_text $liberty.raw]
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
    error "views: $liberty.raw has no nominal voltage"
  }
  set text [regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text \
    "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"]
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set count [regsub "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text \
      "pg_pin(\"$supply\") {\n      pg_type : $type;\n      voltage_name : \"$supply\";\n    }" text]
    if {$count != 1} {
      error "views: $liberty.raw has no plain pin $supply to make a supply pin"
    }
  }
  set handle [open $liberty.raw w]
  puts -nonewline $handle $text
  close $handle

  # Every port that the mode budgets must have an arc, unless no cell reads
  # it (an unread input) or a tie cell drives it (a constant output).
  set model [get_lib_cells ${design}_${mode}_$corner/$design]
  if {[llength $model] == 0} {
    error "views: $liberty holds no cell $design"
  }
  set timed {}
  foreach arc_set [concat {*}[get_timing_edges -of_objects $model]] {
    foreach port [list [$arc_set from] [$arc_set to]] {
      if {$port ne "NULL"} {
        dict set timed [get_name $port] 1
      }
    }
  }
  set names [lmap port [get_lib_pins -of_objects $model] {get_name $port}]
  set bits {}
  foreach name [lsort -unique $names] {
    if {[lsearch -glob $names "$name\\\[*"] < 0} {
      lappend bits $name
    }
  }
  if {[llength $bits] != [llength [$block getBTerms]]} {
    error "views: $liberty holds [llength $bits] ports, the block has [llength [$block getBTerms]]"
  }

  set budgets [port_budgets $::env(VIEWS_SDC)]
  set held [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} [read_text $::env(VIEWS_SDC)]]
  set held [lmap {line name} $held {set name}]
  set bare {}
  set missing {}
  foreach name $bits {
    if {[dict exists $timed $name] || $name in {VDD VSS}} continue
    lappend bare $name
    if {![dict exists $budgets kind $name] || [dict get $budgets kind $name] eq "path" || $name in $held} continue
    set net [[$block findBTerm $name] getNet]
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $cells] == 0 || [lsearch -glob $cells sg13g2_tie*] >= 0} continue
    lappend missing $name
  }
  puts "views: [llength $bare] ports without arcs: [lsort -dictionary $bare]"
  if {[llength $missing] > 0} {
    error "views: $liberty gives [llength $missing] budgeted ports no arc, [lrange $missing 0 4] among them"
  }
  stamp $liberty "/* Generated by flow/views.tcl from $source, mode $mode, corner $corner */"
}
