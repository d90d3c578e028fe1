# ROUTED-DATABASE ECO OF THE TOP
# Runs after detailed routing and filling, on extracted parasitics, and
# writes 5_route.odb for the finish stage. It always starts again from
# 5_3_fillcell.odb, so a second run gives the same result.
#
# Its repairs keep the routed database: a cell on a failing path goes to
# the faster threshold of the same cell, whose outline and pins are the
# same, so no wire changes. Only where that is not enough does a cell
# change size or a net get a buffer, and then only the nets touched, with
# the nets that the route stage left with violations, are routed again,
# in the global route's own guides, around the other nets' wires.
#
# Earlier forms of this stage (run t10) repaired with the resizer and
# routed the whole block again from a fresh global route; hold buffers
# judged without parasitics then took setup to -228 ps after the reroute.
# The resizer's setup repair on this database crashed (run t14 trial), and
# a global route restored from the database reroutes every net in the
# detailed router, so neither is used here.
# The repository, for the project's flat timing script and constraints
set ::repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $::env(SCRIPTS_DIR)/load.tcl

# Variables of earlier stages, read before they are cleared
set dont_use $::env(DONT_USE_CELLS)
set fill_cells $::env(FILL_CELLS)
set slice_views $::env(SLICE_VIEWS)
set route_end_iter [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] ? \
  $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
# Margins of this stage, in ps: setup is repaired to this slack, and no
# threshold swap may leave hold below the floor. Flat timing counts the
# port budgets from the mean of every register, the slices' with the
# top's, and in flat timing the slices' registers sit later than the
# top's (+11.6 to +55.1 ps at SS in run t14), so the top's port paths
# need more slack than the top's own sign-off asks.
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 12}]
set hold_floor [expr {[env_var_exists_and_non_empty ECO_HOLD_FLOOR] ? $::env(ECO_HOLD_FLOOR) : 3}]
erase_non_stage_variables route
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# One extraction, read for each corner. The extractor rewrites the wires
# that it reads (it orders them, and drops the router's minimum-area
# patches), and a detailed route over such wires started with hundreds of
# thousands of violations in a trial of this stage, so the routed database
# is extracted in a process of its own and only the parasitics are read
# here.
proc extract_for_timing {odb name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(OBJECTS_DIR)/$name.tcl
  set stream [open $script w]
  puts $stream [list read_db $odb]
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $stream [list write_spef $spef]
  close $stream
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -exit -no_init -no_splash -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}] $script >& $::env(LOG_DIR)/$name.log
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_eco {when} {
  utl::info FLW 940 [format "ECO %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps, slew %d, capacitance %d" \
    $when [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

extract_for_timing $::env(RESULTS_DIR)/5_3_fillcell.odb 5_4_eco_before

# INPUT HOLD
# The flow's constraints let every input arrive 20 ps early, to cover the
# estimates. On extracted parasitics the inputs' own minimum (0) is used,
# as in the sign-off's modes.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -min 0 [all_inputs -no_clocks]
report_eco before

# SLICE CLOCK FEEDS
# The tree stage builds each slice's clock feed to reach the slice's clk
# pin early by the slice's own insertion delay (the mean of the clock tree
# path arcs of its slow Liberty) against the mean of the top's registers
# (top_cts.tcl). The route can make a feed late: in run t14 slice 4's feed
# along the spine's crowded west end came 25.7 ps late on this stage's
# parasitics, the other slices 3.2 to 19.3 ps early, and flat timing put
# every slice 29 to 31 ps later than this figure (slice 4 at +55.1 ps from
# the top's registers, limit 30 ps, the others +11.6 to +26.1 ps), since
# the view's clock tree arcs are written without the derates and the
# slice's own parasitics. A feed that is not at least 30 ps early gets its
# buffers on the faster threshold, one at a time from the pin back, until
# it is; a swap that takes hold under the floor is undone, and the feed
# ends there. Earlier slices also bring flat timing's register mean, from
# which the port budgets count, nearer the top's.
set ::feed_target -30.0
set liberty [open $slice_views/oit_slice_slow.lib]
set text [read $liberty]
close $liberty
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> earliest] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latest]} {
  error "ECO: no clock tree path arcs in $slice_views/oit_slice_slow.lib"
}
set insertion [expr {($earliest + $latest) / 2}]
proc top_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "oit_slice"} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "ECO: no top register has a clock arrival"
  }
  return [expr {$sum / $count}]
}
proc balance_slice_feeds {insertion hold_floor when} {
  set block [ord::get_db_block]
  set feed_target $::feed_target
  set feed_swaps 0
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "oit_slice"} {
      continue
    }
    set name [$slice getName]
    set buffers {}
    foreach inst [$block getInsts] {
      if {[regexp "^${name}_clock_feed_buffer_(\[0-9\]+)\$" [$inst getName] -> stage]} {
        lappend buffers [list $stage $inst]
      }
    }
    if {[llength $buffers] == 0} {
      error "ECO: $name has no clock feed buffers"
    }
    set wanted [expr {[top_register_mean] - $insertion}]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set late [expr {$arrival - $wanted}]
    set first_late $late
    foreach entry [lsort -integer -decreasing -index 0 $buffers] {
      if {$late <= $feed_target} {
        break
      }
      set inst [lindex $entry 1]
      set master [$inst getMaster]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> cell]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
      if {$faster eq "NULL"} {
        continue
      }
      set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
      $inst swapMaster $faster
      if {[sta::worst_slack_cmd min] * 1e12 < min($hold_floor, $hold_before)} {
        $inst swapMaster $master
        utl::warn FLW 949 "ECO: $name's feed buffer [$inst getName] left on its threshold for hold"
        break
      }
      incr feed_swaps
      set late [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $wanted}]
    }
    utl::info FLW 948 [format "ECO slice clock: %s late by %.1f ps before, %.1f ps after (target %.1f ps)" \
      $name $first_late $late $feed_target]
  }
  utl::info FLW 950 "ECO $when: $feed_swaps slice feed buffers on the faster threshold"
}

# THRESHOLD SWAPS
# Clock tree cells, clock gates and latches keep their threshold, so that
# the tree's balance stays as the flow left it; a register on a failing
# path may swap (a shorter setup time and clock-to-output), under the hold
# guard below.
set ::swapped {}
proc faster_threshold {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> cell vt]} {
    return ""
  }
  if {[regexp {^(DHL|DLL|ICG)} $cell] || [regexp {^clk|_clk_|clkbuf|_clock_feed_} [$inst getName]]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  return [expr {$faster eq "NULL" ? "" : $faster}]
}
proc swap_threshold {inst} {
  set faster [faster_threshold $inst]
  if {$faster eq ""} {
    return 0
  }
  lappend ::swapped [list $inst [$inst getMaster]]
  $inst swapMaster $faster
  return 1
}
proc path_cells {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && $inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators -no_line_splits }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc driver_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
  return [expr {$inst eq "NULL" || [[$inst getMaster] isBlock] ? "" : $inst}]
}
proc threshold_repair {setup_margin hold_floor when} {
  for {set round 1} {$round <= 4} {incr round} {
    set swaps 0
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 2000 \
      -endpoint_path_count 1] {
      foreach inst [path_cells $path] {
        incr swaps [swap_threshold $inst]
      }
    }
    foreach pin [slew_violators] {
      set inst [driver_of $pin]
      if {$inst ne ""} {
        incr swaps [swap_threshold $inst]
      }
    }
    utl::info FLW 941 [format "ECO %s, threshold round %d: %d cells swapped, setup %.1f ps, hold %.1f ps, slew %d" \
      $when $round $swaps [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
      [sta::max_slew_violation_count]]
    if {$swaps == 0} {
      break
    }
  }
  # A swap that leaves a hold path under the floor is undone.
  set undone 0
  foreach path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 2000 \
    -endpoint_path_count 1] {
    foreach inst [path_cells $path] {
      set index [lsearch -index 0 $::swapped $inst]
      if {$index >= 0} {
        $inst swapMaster [lindex $::swapped $index 1]
        set ::swapped [lreplace $::swapped $index $index]
        incr undone
      }
    }
  }
  utl::info FLW 942 "ECO $when: [llength $::swapped] cells on a faster threshold in all, $undone swaps undone for hold"
}

balance_slice_feeds $insertion $hold_floor "on the routed database"
threshold_repair $setup_margin $hold_floor "on the routed database"
report_eco swapped

# SIZES FOR SETUP
# A path that the faster threshold leaves under the margin gets its slowest
# gate one size stronger, a round at a time. Its nets are routed again
# below, so the sizes are judged here on the old wires.
set ::sizes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^([A-Z][A-Za-z0-9]*?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base size f vt]} {
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        dict lappend ::sizes ${base}_$vt [list $size $f $name]
      }
    }
  }
}
proc stronger_size {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base size f vt] ||
      ![dict exists $::sizes ${base}_$vt]} {
    return ""
  }
  set best ""
  foreach entry [dict get $::sizes ${base}_$vt] {
    lassign $entry other other_f other_name
    if {$other > $size && ($best eq "" || $other < [lindex $best 0] || ($other == [lindex $best 0] && $other_f eq "f"))} {
      set best $entry
    }
  }
  return [expr {$best eq "" ? "" : [[ord::get_db] findMaster [lindex $best 2]]}]
}
set ::touched_insts {}
set ::touched_nets {}
proc grow {inst master} {
  set box [$inst getBBox]
  lappend ::touched_insts [list $inst [list [$box xMin] [$box yMin]]]
  $inst swapMaster $master
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend ::touched_nets [$iterm getNet]
    }
  }
}
proc path_slack {endpoint} {
  set paths [find_timing_paths -to $endpoint -path_delay max]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}
for {set round 1} {$round <= 3} {incr round} {
  set grown 0
  set tried 0
  # The paths are read first: a change of a cell frees the timer's paths.
  set work {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    # The path's gates that have no faster threshold left, slowest first
    set gates {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [faster_threshold $inst] eq "" &&
            ![regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]] && [stronger_size $inst] ne ""} {
          lappend gates [list [expr {$arrival - $previous}] $inst]
        }
      }
      set previous $arrival
    }
    lappend work [list $endpoint $gates]
  }
  foreach item $work {
    lassign $item endpoint gates
    # A size is kept only if it helps its path and leaves the worst slack no worse.
    foreach entry [lsort -real -decreasing -index 0 $gates] {
      set inst [lindex $entry 1]
      # A gate on several paths may have been grown to its largest size by an
      # earlier path of this round (run t20 stopped here on a swap to no cell).
      set stronger [stronger_size $inst]
      if {$stronger eq ""} {
        continue
      }
      set before [path_slack $endpoint]
      set worst_before [sta::worst_slack_cmd max]
      set old [$inst getMaster]
      $inst swapMaster $stronger
      incr tried
      if {[path_slack $endpoint] > $before + 0.5 && [sta::worst_slack_cmd max] >= $worst_before - 1e-14} {
        $inst swapMaster $old
        grow $inst $stronger
        incr grown
        break
      }
      $inst swapMaster $old
    }
  }
  utl::info FLW 951 [format "ECO setup sizes, round %d: %d of %d tried gates one size stronger, setup %.1f ps, hold %.1f ps" \
    $round $grown $tried [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {$grown == 0} {
    break
  }
}

# FLAT REPAIR
# The top's view of a slice prices each input by one setup and one hold
# value, taken at the sharp edge of the slice constraints' driving cell.
# The top drives some slice inputs with slow edges over long nets, and the
# slice's first cell behind such a pin (an input hold buffer) is then much
# slower than the view says: in run t15 the spine stage's packet bit 81,
# one BUFx2 driving the pins of four slices, had +93.3 ps into slice 3 in
# the top's view and -23.9 ps in flat timing. So the paths are also judged
# here as the project's flat timing judges them (scripts/flat_timing.tcl,
# on the top's present netlist and extraction, each slice on its own
# extraction), in the func mode: a path under the flat setup margin at
# the slow corner gets its top cells on the faster threshold and the top
# cell that drives it into a slice one size stronger, a round at a time;
# a cell on a path under the flat hold floor at the fast corner is put
# back and left alone from then on.
set flat_setup_margin [expr {[env_var_exists_and_non_empty ECO_FLAT_SETUP_MARGIN] ? $::env(ECO_FLAT_SETUP_MARGIN) : 8}]
set flat_hold_floor [expr {[env_var_exists_and_non_empty ECO_FLAT_HOLD_FLOOR] ? $::env(ECO_FLAT_HOLD_FLOOR) : 5}]
set ::flat_frozen {}
set ::flat_grown {}
# The lines of each flat path under its limit, written from inside the
# flat timing script (its EXTRA_SDC hook): the check, the slack in ps, the
# top cell that drives the path into a slice ("-" if none), and the path's
# top cells.
set ::flat_dump $::env(OBJECTS_DIR)/eco_flat_dump.tcl
set stream [open $::flat_dump w]
puts $stream {# Written by top_eco.tcl: the flat paths under the ECO's limits, for its flat repair
set out [open $::env(ECO_FLAT_OUT) w]
# Names of its own, since the flat timing script goes on with its own variables after this
set eco_slices [lmap cell [get_cells -filter "ref_name == oit_slice" *] { get_full_name $cell }]
proc eco_in_slice {name slices} {
  foreach slice $slices {
    if {[string first "$slice/" $name] == 0} {
      return 1
    }
  }
  return 0
}
foreach {kind limit} [list max $::env(ECO_FLAT_SETUP) min $::env(ECO_FLAT_HOLD)] {
  foreach path [find_timing_paths -path_delay $kind -slack_max $limit -group_path_count 2000 -endpoint_path_count 1] {
    set cells {}
    set driver "-"
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[eco_in_slice $cell $eco_slices]} {
        if {$previous ne "" && $driver eq "-"} {
          set driver $previous
        }
        set previous ""
        continue
      }
      if {$cell ni $cells} {
        lappend cells $cell
      }
      set previous $cell
    }
    puts $out [list $kind [get_property $path slack] $driver $cells]
  }
}
puts $out END
close $out
}
close $stream

proc flat_paths {spef tag} {
  # Runs the flat timing script at the slow corner (setup) and the fast
  # corner (hold), side by side, on the present netlist and the given
  # extraction, and returns the dumped lines of both.
  set dir $::env(OBJECTS_DIR)/eco_flat
  file mkdir $dir/top/parasitics $dir/slice/parasitics
  foreach flavour {SS FF} {
    file delete $dir/top/parasitics/$flavour.spef $dir/slice/parasitics/$flavour.spef
    file link -symbolic $dir/top/parasitics/$flavour.spef $spef
    file link -symbolic $dir/slice/parasitics/$flavour.spef $::slice_views/6_final.spef
  }
  write_verilog $dir/oit_top.v -remove_cells [find_physical_only_masters]
  set sta [expr {[info exists ::env(OPENSTA_EXE)] ? $::env(OPENSTA_EXE) : "sta"}]
  set commands {}
  foreach corner {slow fast} {
    file delete $dir/$corner.out
    lappend commands "env MODE=func CORNER=$corner TOP_NETLIST=$dir/oit_top.v SLICE_NETLIST=$::slice_views/6_final.v\
      TOP_OUT=$dir/top SLICE_OUT=$dir/slice EXTRA_SDC=$::flat_dump ECO_FLAT_OUT=$dir/$corner.out\
      ECO_FLAT_SETUP=[expr {$corner eq "slow" ? $::flat_setup_margin : -1e6}]\
      ECO_FLAT_HOLD=[expr {$corner eq "fast" ? $::flat_hold_floor : -1e6}]\
      $sta -no_init -exit $::repo/scripts/flat_timing.tcl > $::env(LOG_DIR)/5_4_eco_flat_${tag}_$corner.log 2>&1"
  }
  exec sh -c "cd $::repo && { [lindex $commands 0] & [lindex $commands 1] & wait; }"
  set lines {}
  foreach corner {slow fast} {
    if {![file exists $dir/$corner.out]} {
      error "ECO: flat timing at the $corner corner wrote no paths, see 5_4_eco_flat_${tag}_$corner.log"
    }
    set stream [open $dir/$corner.out]
    set text [split [string trim [read $stream]] "\n"]
    close $stream
    if {[lindex $text end] ne "END"} {
      error "ECO: flat timing at the $corner corner stopped before the end of its paths"
    }
    lappend lines {*}[lrange $text 0 end-1]
    set log [open $::env(LOG_DIR)/5_4_eco_flat_${tag}_$corner.log]
    foreach line [split [read $log] "\n"] {
      if {[regexp {^FLAT (func|clock)} $line]} {
        utl::info FLW 952 "ECO flat $tag: $line"
      }
    }
    close $log
  }
  return $lines
}
proc top_inst {name} {
  # The database keeps a flattened name's brackets escaped.
  set inst "NULL"
  foreach form [list $name [string map {\\ ""} $name] [string map {[ \\[ ] \\]} $name]] {
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst $form]
    }
  }
  return [expr {$inst ne "NULL" && ![[$inst getMaster] isBlock] ? $inst : ""}]
}
proc flat_repair {spef tag rounds allow_grow} {
  # The round after the last only checks, and puts back.
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    set last [expr {$round > $rounds}]
    set lines [flat_paths $spef ${tag}_$round]
    set setup_paths 0
    set hold_paths 0
    set worst_setup 1e9
    set worst_hold 1e9
    # Hold first: a cell on a short path is put back and frozen.
    set undone 0
    foreach line $lines {
      lassign $line kind slack driver cells
      if {$kind ne "min"} {
        continue
      }
      incr hold_paths
      set worst_hold [expr {min($worst_hold, $slack)}]
      foreach name $cells {
        set inst [top_inst $name]
        if {$inst eq ""} {
          continue
        }
        set index [lsearch -index 0 $::swapped $inst]
        if {$index >= 0} {
          $inst swapMaster [lindex $::swapped $index 1]
          set ::swapped [lreplace $::swapped $index $index]
          incr undone
        }
        set index [lsearch -index 0 $::flat_grown $inst]
        if {$index >= 0} {
          $inst swapMaster [lindex $::flat_grown $index 1]
          set ::flat_grown [lreplace $::flat_grown $index $index]
          incr undone
        }
        if {$inst ni $::flat_frozen} {
          lappend ::flat_frozen $inst
        }
      }
    }
    set swaps 0
    set grown 0
    set grown_now {}
    foreach line $lines {
      lassign $line kind slack driver cells
      if {$kind ne "max"} {
        continue
      }
      incr setup_paths
      set worst_setup [expr {min($worst_setup, $slack)}]
      if {$last} {
        continue
      }
      foreach name $cells {
        set inst [top_inst $name]
        if {$inst eq ""} {
          utl::warn FLW 954 "ECO flat: $name of a flat path is not a cell of the top's database"
        } elseif {$inst ni $::flat_frozen} {
          incr swaps [swap_threshold $inst]
        }
      }
      # The driver into the slice grows one size a round; the first size
      # is kept for a put-back.
      set inst [expr {$driver eq "-" ? "" : [top_inst $driver]}]
      if {$allow_grow && $inst ne "" && $inst ni $::flat_frozen && $inst ni $grown_now} {
        set master [stronger_size $inst]
        if {$master ne ""} {
          if {[lsearch -index 0 $::flat_grown $inst] < 0} {
            lappend ::flat_grown [list $inst [$inst getMaster]]
          }
          grow $inst $master
          lappend grown_now $inst
          incr grown
        }
      }
    }
    utl::info FLW 953 [format "ECO flat %s, round %d: %d setup paths under %.1f ps (worst %.1f ps), %d hold paths under %.1f ps (worst %.1f ps); %d cells swapped, %d grown, %d put back" \
      $tag $round $setup_paths $::flat_setup_margin [expr {$setup_paths ? $worst_setup : 0}] $hold_paths $::flat_hold_floor \
      [expr {$hold_paths ? $worst_hold : 0}] $swaps $grown $undone]
    if {$swaps + $grown + $undone == 0} {
      break
    }
  }
}

flat_repair $::env(RESULTS_DIR)/5_4_eco_before.spef routed 3 1
report_eco "flat repaired"

# HOLD BY A SLOWER THRESHOLD
# The flow repairs hold on the global route's estimates, with a margin, and
# the detailed route can still leave a path short (run t23: a scan hop from
# a register on the south strip to one on the spine3 strip, -1.2 ps at FF
# in this stage's view). A cell on a path under the hold floor goes to the
# next slower threshold of the same cell (SLVT to LVT, LVT to RVT), whose
# outline and pins are the same, so no wire changes: from the endpoint
# back, one cell at a time, until the path reaches the floor. Registers,
# clock cells and latches keep their threshold. A swap that takes setup
# under the margin, or under what it was where that is less, is undone.
proc slower_threshold {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> cell vt]} {
    return ""
  }
  if {[regexp {^(DHL|DLL|ICG|DFF|SDF|ASYNC)} $cell] || [regexp {^clk|_clk_|clkbuf|_clock_feed_} [$inst getName]]} {
    return ""
  }
  set slower [[ord::get_db] findMaster ${cell}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]]
  return [expr {$slower eq "NULL" ? "" : $slower}]
}
proc hold_slack {endpoint} {
  set paths [find_timing_paths -to $endpoint -path_delay min]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}
proc hold_repair {hold_floor setup_margin when} {
  set setup_floor [expr {min($setup_margin, [sta::worst_slack_cmd max] * 1e12)}]
  # The paths are read first: a change of a cell frees the timer's paths.
  set work {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 200 -endpoint_path_count 1] {
    lappend work [list [get_property $path endpoint] [lreverse [path_cells $path]]]
  }
  set slowed 0
  set undone 0
  foreach entry $work {
    lassign $entry endpoint insts
    foreach inst $insts {
      if {[hold_slack $endpoint] >= $hold_floor} {
        break
      }
      set slower [slower_threshold $inst]
      while {$slower ne ""} {
        set old [$inst getMaster]
        $inst swapMaster $slower
        if {[sta::worst_slack_cmd max] * 1e12 < $setup_floor} {
          $inst swapMaster $old
          incr undone
          break
        }
        incr slowed
        if {[hold_slack $endpoint] >= $hold_floor} {
          break
        }
        set slower [slower_threshold $inst]
      }
    }
  }
  utl::info FLW 957 [format "ECO %s: %d hold paths under %.1f ps, %d threshold steps slower, %d undone for setup; setup %.1f ps, hold %.1f ps" \
    $when [llength $work] $hold_floor $slowed $undone [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

hold_repair $hold_floor $setup_margin "on the routed database"

# SIZES AND SPLITS FOR SLEW
# A slew that the faster threshold leaves over the limit comes from a long
# route: in the crowded west margin the global router takes some nets
# round the north margin. The driver is made one size stronger a round; a
# driver with no stronger size gets a BUFx12f at the net's guide box
# farthest from its pins, the far end of the detour. Each net keeps the
# global route's guides, a new net takes its parent's, and boxes over the
# cells that moved join them.
set stronger {
  INVx1 INVx3 INVx2 INVx4 INVx3 INVx5 INVx4 INVx6 INVx5 INVx8 INVx6 INVx8 INVx8 INVx11
  BUFx2 BUFx4 BUFx3 BUFx5 BUFx4 BUFx6f BUFx5 BUFx8 BUFx6f BUFx10 BUFx8 BUFx12f BUFx10 BUFx12f
  BUFx12 BUFx16f BUFx12f BUFx16f
}
set ::split_count 0
proc gcell_box {box} {
  # The box grown to whole gcells of the global route's grid
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  return [list [expr {[$box xMin] / $step_x * $step_x}] [expr {[$box yMin] / $step_y * $step_y}] \
    [expr {([$box xMax] / $step_x + 1) * $step_x}] [expr {([$box yMax] / $step_y + 1) * $step_y}]]
}
proc add_guides {net coords} {
  set tech [[ord::get_db] getTech]
  # A stack from M1 to M7, each box joined by vias to the one above
  foreach {name above} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6 M6 M7 M7 M7} {
    odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $above] [odb::new_Rect {*}$coords] 0
  }
}
proc split_at_far_end {inst} {
  set block [ord::get_db_block]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    return 0
  }
  set net [$output getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set far ""
  set far_distance -1
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [tcl::mathfunc::min {*}[lmap pin $pins { expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])} }]]
    if {$distance > $far_distance} {
      set far [list $x $y]
      set far_distance $distance
    }
  }
  if {$far eq "" || $far_distance < 40 * [$block getDbUnitsPerMicron]} {
    return 0
  }
  return [split_at $inst $output $net $far]
}
proc split_at_middle {inst} {
  # A long net that a driver of the largest size cannot drive within the
  # limit gets a BUFx12f in the guide box nearest the middle between its
  # driver and the centre of its loads, so that each half carries half the
  # wire.
  set block [ord::get_db_block]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq "" || [string match eco_slew_net_* [[$output getNet] getName]]} {
    return 0
  }
  set net [$output getNet]
  set box [$inst getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set sx 0
  set sy 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      set box [$iterm getBBox]
      incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
  }
  if {$loads == 0} {
    return 0
  }
  set x1 [expr {$sx / $loads}]
  set y1 [expr {$sy / $loads}]
  if {abs($x1 - $x0) + abs($y1 - $y0) < 60 * [$block getDbUnitsPerMicron]} {
    return 0
  }
  set mx [expr {($x0 + $x1) / 2}]
  set my [expr {($y0 + $y1) / 2}]
  set middle ""
  set best -1
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$best < 0 || $distance < $best} {
      set middle [list $x $y]
      set best $distance
    }
  }
  if {$middle eq ""} {
    return 0
  }
  return [split_at $inst $output $net $middle]
}
proc split_at {inst output net far} {
  set block [ord::get_db_block]
  set n [incr ::split_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] eco_slew_buffer_$n]
  set far_net [odb::dbNet_create $block eco_slew_net_$n]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      $iterm disconnect
      $iterm connect $far_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach guide [$net getGuides] {
    set via [$guide getViaLayer]
    if {$via eq "NULL"} {
      set via [$guide getLayer]
    }
    odb::dbGuide_create $far_net [$guide getLayer] $via [$guide getBox] [$guide isCongested]
  }
  $buffer setLocation [lindex $far 0] [lindex $far 1]
  $buffer setPlacementStatus PLACED
  lappend ::touched_insts [list $buffer $far]
  lappend ::touched_nets $net $far_net
  utl::info FLW 943 [format "ECO: %s split at %.1f %.1f um" [$net getName] \
    [expr {double([lindex $far 0]) / [$block getDbUnitsPerMicron]}] [expr {double([lindex $far 1]) / [$block getDbUnitsPerMicron]}]]
  return 1
}

# SLICE INPUTS
# The slice's Liberty views give its input pins no slew limit, so neither
# the flow's repair nor the top's sign-off limits the edge at a slice pin,
# while the slice's first cell behind each input (an input or hold buffer)
# has the library's 320 ps. In run t15 the top drove slice inputs with up
# to 694.6 ps at SS: flat timing had 243 pins in the slices over the limit
# at the slow corner and 145 at the fast one, each at the edge of the
# slice pin before it (694.6 ps at the pin of slice 3's scan_in[3] in the
# top's view, 694.9 ps at the hold buffer behind it in flat timing). So
# each slice input whose edge in the top's view is over this stage's limit
# (the library's less a margin for the slice's own wire and for flat
# timing's extraction) counts as a slew violator here.
#
# This repair is off unless ECO_SLICE_INPUT_SLEW gives the limit in ps. On
# run t15's routed database (run t16) 280 ps took 299 sizes and 60 splits,
# and the reroute of their 369 nets took 75 to 100 minutes and ended with
# violations or longer paths; the edges are better limited before routing,
# by a slew limit on the slice view's inputs that the flow's own repairs
# obey. Off, the stage still reports the slice inputs over 280 ps.
set slice_input_repair [env_var_exists_and_non_empty ECO_SLICE_INPUT_SLEW]
set slice_input_slew [expr {$slice_input_repair ? $::env(ECO_SLICE_INPUT_SLEW) : 280}]
set ::slice_input_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == oit_slice" *] -filter "direction == input"] {
  if {![string match */clk [get_full_name $pin]]} {
    lappend ::slice_input_pins $pin
  }
}
proc slice_input_violators {limit} {
  set pins {}
  foreach pin $::slice_input_pins {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}
utl::info FLW 955 "ECO: [llength [slice_input_violators $slice_input_slew]] of [llength $::slice_input_pins] slice inputs over $slice_input_slew ps"

for {set round 1} {$round <= 5} {incr round} {
  set drivers {}
  set slew_drivers {}
  set slice_drivers {}
  foreach pin [slew_violators] {
    set inst [driver_of $pin]
    if {$inst ne "" && $inst ni $slew_drivers} {
      lappend slew_drivers $inst
    }
  }
  foreach pin [expr {$slice_input_repair ? [slice_input_violators $slice_input_slew] : {}}] {
    set inst [driver_of $pin]
    if {$inst ne "" && $inst ni $slice_drivers} {
      lappend slice_drivers $inst
    }
  }
  foreach inst [concat $slew_drivers $slice_drivers] {
    if {$inst ni $drivers} {
      lappend drivers $inst
    }
  }
  if {[llength $drivers] == 0} {
    break
  }
  set changed 0
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    set new "NULL"
    if {[regexp {^([A-Z]+x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> cell flavour] && [dict exists $stronger $cell]} {
      set new [[ord::get_db] findMaster [dict get $stronger $cell]$flavour]
    }
    if {$new eq "NULL" && $inst in $slice_drivers && ![regexp {^(BUF|INV)} $master]} {
      # A gate that drives a long net: its next size, where the flow allows one
      set new [stronger_size $inst]
      if {$new eq ""} {
        set new "NULL"
      }
    }
    if {$new ne "NULL"} {
      grow $inst $new
      incr changed
    } elseif {$inst in $slice_drivers && $inst ni $slew_drivers} {
      # A slice input's net: a detour's far end would leave the whole wire
      # on one side (run t16 trial: a BUFx12f at a detour's end, 282.6 ps
      # into slice 5), so the net is split in the middle.
      if {[split_at_middle $inst]} {
        incr changed
      } else {
        utl::warn FLW 944 "ECO: [$inst getName] ($master) has no stronger size and no long net to split"
      }
    } elseif {[split_at_far_end $inst]} {
      incr changed
    } else {
      utl::warn FLW 944 "ECO: [$inst getName] ($master) has no stronger size and no detour to split"
    }
  }
  utl::info FLW 945 [format "ECO slew round %d: %d drivers, %d changed, slew %d, slice inputs over %.0f ps %d" $round \
    [llength $drivers] $changed [sta::max_slew_violation_count] $slice_input_slew \
    [llength [slice_input_violators $slice_input_slew]]]
  if {$changed == 0} {
    break
  }
}

# NETS TO ROUTE AGAIN
# The nets touched above, and those that the route stage's detailed
# router left with violations.
set drc_nets 0
set drc_net_list {}
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  error "ECO: the route stage's violation report $drc_report is missing"
}
set stream [open $drc_report]
foreach line [split [read $stream] "\n"] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend ::touched_nets $net
      lappend drc_net_list $net
      incr drc_nets
    }
  }
}
close $stream
set ::touched_nets [lsort -unique $::touched_nets]
utl::info FLW 946 "ECO: [llength $::touched_nets] nets to route again, $drc_nets from the route stage's violations"

if {[llength $::touched_nets] > 0} {
  # PLACEMENT
  # Fillers out; the cells that grew or were added are legalized with every
  # other cell held where it is.
  remove_fillers
  set moved [lmap entry $::touched_insts { lindex $entry 0 }]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  # Guides over each moved cell, from its old place to its new one, join
  # its pins to its nets' guides.
  foreach entry $::touched_insts {
    lassign $entry inst old
    set box [$inst getBBox]
    set join [odb::new_Rect [tcl::mathfunc::min [$box xMin] [lindex $old 0]] [tcl::mathfunc::min [$box yMin] [lindex $old 1]] \
      [tcl::mathfunc::max [$box xMax] [lindex $old 0]] [tcl::mathfunc::max [$box yMax] [lindex $old 1]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        add_guides $net [gcell_box $join]
      }
    }
  }

  # A net that the route stage left with a violation gets each guide box
  # grown by a gcell on every side, so that the router may take its via or
  # its trunk from a neighbouring track. In run t14 a guide column straddled
  # slice 6's east edge and left an M7-to-M6 via 0.12 um beside the slice's
  # M6 blockage, and a scan enable net ran its M3 trunk along a grid via
  # stack in the channel beside it.
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set die [$block getDieArea]
  foreach net [lsort -unique $drc_net_list] {
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$guide getLayer] [$guide getViaLayer] [expr {max([$die xMin], [$box xMin] - $step)}] \
        [expr {max([$die yMin], [$box yMin] - $step)}] [expr {min([$die xMax], [$box xMax] + $step)}] \
        [expr {min([$die yMax], [$box yMax] + $step)}]]
    }
    foreach entry $boxes {
      lassign $entry layer via x0 y0 x1 y1
      # A guide without a via layer gets its own layer, since a guide
      # cannot be made without one.
      if {$via eq "NULL"} {
        set via $layer
      }
      odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
  }

  # ROUTING AGAIN
  foreach net $::touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -droute_end_iter $route_end_iter
  set violations [detailed_route_num_drvs]
  utl::info FLW 947 "ECO: detailed routing ended with $violations violations"
  # Violations that the router leaves are routed once or twice more: the
  # nets in its report lose their wires and get each guide box grown by a
  # gcell on every side, as the route stage's were above.
  for {set pass 2} {$violations > 0 && $pass <= 3} {incr pass} {
    set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    if {![file exists $report]} {
      error "ECO: the detailed router's violation report $report is missing"
    }
    set stream [open $report]
    set again {}
    foreach line [split [read $stream] "\n"] {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $again} {
          lappend again $net
        }
      }
    }
    close $stream
    if {[llength $again] == 0} {
      utl::warn FLW 958 "ECO: $violations route violations name no signal net"
      break
    }
    foreach net $again {
      set boxes {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$guide getLayer] [$guide getViaLayer] [expr {max([$die xMin], [$box xMin] - $step)}] \
          [expr {max([$die yMin], [$box yMin] - $step)}] [expr {min([$die xMax], [$box xMax] + $step)}] \
          [expr {min([$die yMax], [$box yMax] + $step)}]]
      }
      foreach entry $boxes {
        lassign $entry layer via x0 y0 x1 y1
        if {$via eq "NULL"} {
          set via $layer
        }
        odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $report -verbose 1 -droute_end_iter $route_end_iter
    set violations [detailed_route_num_drvs]
    utl::info FLW 957 "ECO: detailed routing pass $pass, on [llength $again] nets, ended with $violations violations"
  }
  filler_placement $fill_cells
  global_connect
  check_placement

  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  extract_for_timing $::env(RESULTS_DIR)/5_route.odb 5_4_eco_routed
  report_eco rerouted
  # The new parasitics may leave a feed late or a path short again;
  # threshold swaps change no wire.
  balance_slice_feeds $insertion $hold_floor "after the reroute"
  threshold_repair $setup_margin $hold_floor "after the reroute"
  # Threshold swaps only, on the new wires
  flat_repair $::env(RESULTS_DIR)/5_4_eco_routed.spef rerouted 2 0
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
extract_for_timing $::env(RESULTS_DIR)/5_route.odb 5_4_eco_after
report_eco after
set worst_input 0.0
foreach pin $::slice_input_pins {
  set worst_input [expr {max($worst_input, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
utl::info FLW 956 [format "ECO after: %d slice inputs over %.0f ps, %d over 320 ps, worst %.1f ps" \
  [llength [slice_input_violators $slice_input_slew]] $slice_input_slew [llength [slice_input_violators 320]] $worst_input]
report_check_types -max_slew -violators
