# ----------------------------------------------------------------------------
# hold_census.tcl
# Hold buffers of a routed block, by endpoint and cause
# ----------------------------------------------------------------------------
# usage: openroad -no_splash -exit -threads 2 tools/hold_census.tcl
#   run from the repository root; HOLD_BUILD names a build folder other
#   than build/, HOLD_ODB a database other than its 6_final.odb

proc fail {message} {
  puts stderr "hold_census: $message"
  exit 1
}

proc need {path what} {
  if {![file readable $path]} {
    fail "missing $what: $path"
  }
}

proc read_text {path what} {
  need $path $what
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc ps {seconds} {
  set value [expr {$seconds * 1e12}]
  format %.1f [expr {abs($value) < 0.05 ? 0.0 : $value}]
}

set root    [pwd]
set build   [file normalize [expr {[info exists ::env(HOLD_BUILD)] ? $::env(HOLD_BUILD) : "build"}]]
set results $build/flow/results/asap7/imdc/base
set logs    $build/flow/logs/asap7/imdc/base
set signoff $build/signoff/imdc
set odb     [expr {[info exists ::env(HOLD_ODB)] ? $::env(HOLD_ODB) : "$results/6_final.odb"}]
set sdc     constraints/imdc_func.sdc

set corners      {SS TT FF}
set hold_corners {SS FF}

need $sdc "functional constraints (run from the repository root)"
if {![regexp -line {^export HOLD_SLACK_MARGIN\s*=\s*(\S+)} [read_text flow/config.mk "flow configuration"] -> flow_margin]} {
  fail "no HOLD_SLACK_MARGIN in flow/config.mk"
}
if {![regexp {ECO_HOLD_MARGIN\) : (\S+)\}} [read_text flow/scripts/eco_repair.tcl "ECO repair script"] -> eco_margin]} {
  fail "no default ECO_HOLD_MARGIN in flow/scripts/eco_repair.tcl"
}
need $odb "database"
foreach corner $corners {
  set spef($corner) $signoff/parasitics/$corner.spef
  need $spef($corner) "$corner SPEF"
}

# ----------------------------------------------------------------------------
# Stage of each hold buffer
# ----------------------------------------------------------------------------

proc hold_names {path} {
  need $path "stage database"
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set names [dict create]
  foreach inst [[[$database getChip] getBlock] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $database
  return $names
}

set stage_names {tree grt eco}
set after_tree  [hold_names $results/4_cts.odb]
set after_route [hold_names $results/5_1_grt.odb]
set before_eco  [hold_names $results/5_3_fillcell.odb]

proc stage_of {name} {
  global after_tree after_route
  if {[dict exists $after_tree $name]} {
    return tree
  } elseif {[dict exists $after_route $name]} {
    return grt
  }
  return eco
}

# ----------------------------------------------------------------------------
# Design and timing
# ----------------------------------------------------------------------------

proc liberty_list {corner} {
  global signoff
  set script $signoff/timing/func/$corner/sta.tcl
  set text [read_text $script "$corner sign-off timing script"]
  if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> quoted]} {
    fail "no Liberty list (::so::libs) in $script"
  }
  set libs {}
  foreach lib $quoted {
    # The sign-off run keeps patched copies of some views in its own folder,
    # under the absolute path of the build it ran in, so they are looked up
    # in this build.
    regsub {^.*/signoff/imdc/liberty/} $lib $signoff/liberty/ lib
    need $lib "$corner Liberty view"
    lappend libs $lib
  }
  return $libs
}

# Liberty noise: views read once per corner, RVT views without LEF
foreach {tool number} {STA 1111 STA 1140 STA 1212 ORD 2056} {
  suppress_message $tool $number
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [liberty_list $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $odb
set block [ord::get_db_block]

set cells 0
set holds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match hold* [$inst getName]]} {
    lappend holds $inst
  }
}
if {[llength $holds] == 0} {
  fail "$odb holds no hold buffers (no instance named hold*)"
}

foreach corner $corners {
  read_spef -corner $corner $spef($corner)
}
set ::clock_tree_built 1
read_sdc $sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_gated_clk_checks_enabled 1
# The port loads of the SDC reach the reduced nets only when the parasitics
# are read again after it, as the sign-off run does.
foreach corner $corners {
  read_spef -corner $corner $spef($corner)
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set masters [dict create]
proc kind_of_master {name} {
  global masters
  if {![dict exists $masters $name]} {
    set kind logic
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[regexp {^(fakeram|fakeregfile)} $name]} {
      set kind sram
    } elseif {[string match ICG* $name]} {
      set kind gate
    } elseif {[string match SDFH* $name]} {
      set kind flop
    } elseif {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
      set kind buffer
    }
    dict set masters $name $kind
  }
  return [dict get $masters $name]
}

proc sink_class {kind pin} {
  switch -- $kind {
    sram    { return sram }
    gate    { return [expr {$pin eq "ENA" ? "gate" : "other"}] }
    flop    { return [expr {$pin eq "SI" ? "scan" : ($pin eq "D" ? "data" : "other")}] }
    default { return other }
  }
}

# ----------------------------------------------------------------------------
# Census by sink
# ----------------------------------------------------------------------------

# Each buffer is followed forward through buffers and inverters to the pins
# it serves. A buffer whose pins fall in more than one class is counted in
# the first class of this order, which puts the scarce classes first.
set classes {sram gate port data scan other}

set sinks_of   [dict create]
set class_of   [dict create]
set mixed      0
set mixed_sets [dict create]
set other_pins [dict create]
foreach inst $holds {
  set name  [$inst getName]
  set found [dict create]
  set nets  [list [[$inst findITerm Y] getNet]]
  set seen  [dict create]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set found [$bterm getName] port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set kind [kind_of_master [[$sink getMaster] getName]]
      if {$kind eq "buffer"} {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      set pin   [[$iterm getMTerm] getName]
      set class [sink_class $kind $pin]
      dict set found "[$sink getName]/$pin" $class
      if {$class eq "other"} {
        dict incr other_pins "[[$sink getMaster] getName]/$pin"
      }
    }
  }
  set present [lsort -unique [dict values $found]]
  if {[llength $present] > 1} {
    incr mixed
    dict incr mixed_sets [join $present +]
  }
  set class other
  foreach candidate $classes {
    if {$candidate in $present} {
      set class $candidate
      break
    }
  }
  dict set sinks_of $name $found
  dict set class_of $name $class
}

set hold_count [llength $holds]
puts ""
puts "==== Census by sink ===="
puts "database            [file normalize $odb]"
puts "standard cells      $cells"
puts "hold buffers        $hold_count ([format %.1f [expr {100.0 * $hold_count / $cells}]]% of the cells)"
set by_master [dict create]
foreach inst $holds {
  dict incr by_master [[$inst getMaster] getName]
}
dict for {master count} $by_master {
  puts [format "  %-22s %6d" $master $count]
}
puts "hold margins of the flow: $flow_margin ps after the tree and global route, $eco_margin ps in the ECO"
puts "buffers with sinks in more than one class: $mixed"
dict for {set count} $mixed_sets {
  puts [format "  %-22s %6d" $set $count]
}
puts ""
puts [format "%-8s %8s %8s %8s %8s %10s" class {*}$stage_names buffers endpoints]
set totals [dict create tree 0 grt 0 eco 0]
foreach class $classes {
  set counts [dict create tree 0 grt 0 eco 0]
  set pins [dict create]
  dict for {name found} $sinks_of {
    dict for {pin sink_class} $found {
      if {$sink_class eq $class} {
        dict set pins $pin 1
      }
    }
    if {[dict get $class_of $name] eq $class} {
      dict incr counts [stage_of $name]
      dict incr totals [stage_of $name]
    }
  }
  set stages [lmap stage $stage_names {dict get $counts $stage}]
  puts [format "%-8s %8d %8d %8d %8d %10d" $class {*}$stages [tcl::mathop::+ {*}$stages] [dict size $pins]]
}
puts [format "%-8s %8d %8d %8d %8d" total {*}[lmap stage $stage_names {dict get $totals $stage}] $hold_count]
puts ""
puts "sink pins of class other, most frequent:"
foreach {pin count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $other_pins] 0 15] {
  puts [format "  %-28s %6d" $pin $count]
}

# ---- Stage databases and logs ----------------------------------------------

puts ""
puts "hold* instances by database: 4_cts [dict size $after_tree], 5_1_grt [dict size $after_route],\
      5_3_fillcell [dict size $before_eco], final $hold_count"
foreach stage $stage_names {
  set numbers {}
  set stage_masters [dict create]
  foreach inst $holds {
    if {[stage_of [$inst getName]] eq $stage} {
      regexp {(\d+)$} [$inst getName] -> number
      lappend numbers $number
      dict incr stage_masters [[$inst getMaster] getName]
    }
  }
  set numbers [lsort -integer $numbers]
  puts "  $stage: [llength $numbers] buffers, hold[lindex $numbers 0] to hold[lindex $numbers end], $stage_masters"
}

# Endpoints found, buffers inserted and the first and last WNS of the hold
# repair table in a repair log.
proc hold_repair {path} {
  set found ""
  set inserted ""
  set first ""
  set last ""
  set in_table 0
  foreach line [split [read_text $path "flow log"] "\n"] {
    if {[regexp {RSZ-0046\] Found (\d+) endpoints with hold} $line -> found]} {
      set in_table 1
    } elseif {[regexp {RSZ-0032\] Inserted (\d+) hold buffers} $line -> inserted]} {
      set in_table 0
    } elseif {$in_table && [regexp {^\s*(\d+|final)\s*\|} $line]} {
      set wns [string trim [lindex [split $line |] 5]]
      if {$first eq ""} {
        set first $wns
      }
      set last $wns
    }
  }
  if {$inserted eq ""} {
    fail "no hold repair (RSZ-0032) in $path"
  }
  return [list $found $inserted $first $last]
}

proc extracted_hold {path} {
  set text [read_text $path "flow log"]
  if {![regexp {worst slack min (\S+)} $text -> slack] ||
      ![regexp {hold violations (\d+)} $text -> violations]} {
    fail "no extracted hold figures in $path"
  }
  return [list $slack $violations]
}

puts ""
puts "hold repair in the logs (ps):"
puts [format "  %-22s %9s %9s %9s %9s" log endpoints inserted "WNS from" "WNS to"]
# Since release 1.1 the tree stage repairs no hold, so its log is read only
# where its database holds hold* instances; a stage that added them must
# show its repair.
foreach log {4_1_cts 5_1_grt 5_4_eco} {
  if {$log eq "4_1_cts" && [dict size $after_tree] == 0} {
    puts [format "  %-22s %9s" $log "no hold* instances after the tree, no repair read"]
    continue
  }
  lassign [hold_repair $logs/$log.log] found inserted first last
  puts [format "  %-22s %9s %9s %9s %9s" $log $found $inserted $first $last]
}
foreach log {5_4_eco_extract 5_4_eco_after} {
  lassign [extracted_hold $logs/$log.log] slack violations
  puts "  $log: worst hold $slack ps, $violations violations"
}

# ----------------------------------------------------------------------------
# Hold paths
# ----------------------------------------------------------------------------

set instance_masters [dict create]
proc instance_kind {pin} {
  global instance_masters
  if {[$pin is_top_level_port]} {
    return port
  }
  set instance [$pin instance]
  set name [get_full_name $instance]
  if {![dict exists $instance_masters $name]} {
    dict set instance_masters $name [kind_of_master [[[sta::sta_to_db_inst $instance] getMaster] getName]]
  }
  return [dict get $instance_masters $name]
}

# Early or late arrival of the rising clock edge at a clock pin
proc clock_arrival {pin side corner} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $corner || ![string match "*(clock prop)*" [$path tag]]} {
      continue
    }
    set time [$path arrival]
    if {$found eq "" || ($side eq "min" && $time < $found) || ($side eq "max" && $time > $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    fail "no $side arrival of a propagated clock at [get_full_name $pin] at $corner"
  }
  return $found
}

# Leaf buffer and clock gate of a clock path, listed from the clock pin back
proc branch {pins} {
  set leaf [expr {[llength $pins] > 1 ? [get_full_name [[lindex $pins 1] instance]] : ""}]
  set gate ""
  foreach pin [lrange $pins 1 end] {
    if {![$pin is_top_level_port] && [instance_kind $pin] eq "gate"} {
      set gate [get_full_name [$pin instance]]
      break
    }
  }
  return [list $leaf $gate]
}

proc endpoint_class {pin} {
  set kind [instance_kind $pin]
  if {$kind eq "port"} {
    return port
  }
  return [sink_class $kind [get_property $pin lib_pin_name]]
}

# One record for the worst hold path of an endpoint at a corner, in ps:
# launch and capture clock arrival, reconvergence credit, uncertainty,
# library hold, clock-to-output, hold buffer delay, the rest of the data
# path and the slack, with the clock branches at both ends.
proc path_record {path_end corner} {
  set path         [$path_end path]
  set start_pins   [[$path start_path] pins]
  set start        [lindex $start_pins 0]
  set target       [$path_end target_clk_path]
  set capture_pins [expr {$target eq "NULL" ? {} : [$target pins]}]
  set launch_clock  [get_name [get_property $path_end startpoint_clock]]
  set capture_clock [get_name [$path_end target_clk]]

  set points  [get_property $path_end points]
  set first   [sta::time_ui_sta [get_property [lindex $points 0] arrival]]
  set arrival [$path_end data_arrival_time]
  set hold_delay 0.0
  set buffers {}
  set previous $first
  foreach point [lrange $points 1 end] {
    set time [sta::time_ui_sta [get_property $point arrival]]
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^(hold\d+)/Y$} $name -> buffer]} {
      set hold_delay [expr {$hold_delay + $time - $previous}]
      lappend buffers $buffer [ps [expr {$time - $previous}]]
    }
    set previous $time
  }

  set from_port [$start is_top_level_port]
  if {$from_port} {
    set launch_early [[$path start_path] arrival]
    set clock_to_output 0.0
    lassign {"" ""} launch_leaf launch_gate
  } else {
    set launch_early [clock_arrival [lindex $start_pins 1] min $corner]
    set clock_to_output [expr {$first - $launch_early}]
    lassign [branch [lrange $start_pins 1 end]] launch_leaf launch_gate
  }
  set capture_late [$path_end target_clk_delay]
  lassign [branch $capture_pins] capture_leaf capture_gate
  # Hold uncertainty and derates as imdc_common.sdc sets them
  set uncertainty [expr {$launch_clock eq $capture_clock ? 8e-12 : 28e-12}]
  set library [$path_end margin]
  set credit [expr {$capture_late + $uncertainty + $library - [$path_end data_required_time]}]

  if {$from_port} {
    set relation port
  } elseif {$launch_clock ne $capture_clock} {
    set relation clocks
  } elseif {[instance_kind $start] eq "sram" || [instance_kind [lindex $capture_pins 0]] eq "sram"} {
    set relation sram
  } elseif {$launch_leaf eq $capture_leaf} {
    set relation leaf
  } elseif {$launch_gate eq $capture_gate} {
    set relation [expr {$launch_gate eq "" ? "ungated" : "gate"}]
  } else {
    set relation gates
  }

  set launch_nominal  [expr {$launch_early / 0.95}]
  set capture_nominal [expr {$capture_late / 1.05}]
  dict create \
    endpoint [get_full_name [$path_end pin]] class [endpoint_class [$path_end pin]] corner $corner \
    launch_clock $launch_clock endpoint_clock $capture_clock \
    start [get_full_name $start] relation $relation \
    launch_leaf $launch_leaf capture_leaf $capture_leaf launch_gate $launch_gate capture_gate $capture_gate \
    launch [ps $launch_early] capture [ps $capture_late] \
    launch_derate [ps [expr {$launch_nominal - $launch_early}]] \
    capture_derate [ps [expr {$capture_late - $capture_nominal}]] \
    skew [ps [expr {$capture_nominal - $launch_nominal}]] \
    derate [ps [expr {$capture_late - $capture_nominal + $launch_nominal - $launch_early - $credit}]] \
    credit [ps $credit] uncertainty [ps $uncertainty] library [ps $library] \
    clock_to_output [ps $clock_to_output] \
    rest [ps [expr {$arrival - $first - $hold_delay}]] \
    hold_delay [ps $hold_delay] buffers $buffers slack [ps [$path_end slack]]
}

foreach corner $hold_corners {
  set records($corner) {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} {
      continue
    }
    lappend records($corner) [path_record $path_end $corner]
  }
}

# Binding corner of each endpoint
set binding [dict create]
foreach corner $hold_corners {
  foreach record $records($corner) {
    set endpoint [dict get $record endpoint]
    if {![dict exists $binding $endpoint] || [dict get $record slack] < [dict get $binding $endpoint slack]} {
      dict set binding $endpoint $record
    }
  }
}
puts ""
puts "==== Hold paths ===="
set binds [dict create SS 0 FF 0]
dict for {endpoint record} $binding {
  dict incr binds [dict get $record corner]
}
foreach corner $hold_corners {
  puts "$corner: [llength $records($corner)] hold endpoints, [dict get $binds $corner] bind here"
}

# Each buffer goes to the worst endpoint whose binding path runs through it.
set ranked [lsort -real -index 1 [lmap {endpoint record} $binding {list $endpoint [dict get $record slack]}]]
set owner [dict create]
foreach item $ranked {
  set record [dict get $binding [lindex $item 0]]
  foreach {buffer delay} [dict get $record buffers] {
    if {![dict exists $owner $buffer]} {
      dict set owner $buffer $record
    }
  }
}
puts "buffers on a binding path: [dict size $owner] of $hold_count"

# Average delay of one hold buffer on the worst paths at each corner
foreach corner $hold_corners {
  set sum 0.0
  set count 0
  foreach record $records($corner) {
    foreach {buffer delay} [dict get $record buffers] {
      set sum [expr {$sum + $delay}]
      incr count
    }
  }
  set average($corner) [expr {$count ? $sum / $count : 0.0}]
  puts [format "average hold buffer delay at %s: %.1f ps over %d buffers on worst paths" $corner $average($corner) $count]
}

# The identity behind the attribution, checked on every binding path
set residual 0.0
dict for {endpoint record} $binding {
  set sum 0.0
  foreach part {skew derate uncertainty library slack} {
    set sum [expr {$sum + [dict get $record $part]}]
  }
  set sum [expr {$sum - [dict get $record clock_to_output] - [dict get $record rest] - [dict get $record hold_delay]}]
  set residual [expr {max($residual, abs($sum))}]
}
puts [format "largest residual of the attribution identity: %.2f ps" $residual]

# ----------------------------------------------------------------------------
# Census by clock branches
# ----------------------------------------------------------------------------

proc count_of {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

set relations {leaf gate ungated gates sram clocks port none}
puts ""
puts "==== Census by clock branches ===="
puts "relation of launch and capture clock pins on the binding path that owns each buffer:"
puts "  leaf     same leaf buffer"
puts "  gate     other leaves under the same clock gate"
puts "  ungated  other leaves, both ungated"
puts "  gates    under different clock gates, or one gated"
puts "  sram     one end on an SRAM clock pin"
puts "  clocks   clk against axil_clk"
puts "  port     launched from an input port"
puts "  none     on no binding path"
puts ""
puts [format "%-8s %s" buffers [join [lmap relation $relations {format %8s $relation}] ""]]
foreach class $classes {
  set counts [dict create]
  dict for {name class_name} $class_of {
    if {$class_name eq $class} {
      dict incr counts [expr {[dict exists $owner $name] ? [dict get $owner $name relation] : "none"}]
    }
  }
  puts [format "%-8s %s" $class [join [lmap relation $relations {format %8d [count_of $counts $relation]}] ""]]
}

puts ""
puts "endpoints whose binding path holds hold buffers:"
puts [format "%-8s %s" endpoint [join [lmap relation $relations {format %8s $relation}] ""]]
foreach class $classes {
  set counts [dict create]
  dict for {endpoint record} $binding {
    if {[dict get $record class] eq $class && [llength [dict get $record buffers]]} {
      dict incr counts [dict get $record relation]
    }
  }
  puts [format "%-8s %s" $class [join [lmap relation $relations {format %8d [count_of $counts $relation]}] ""]]
}

puts ""
puts "buffers of class other by the endpoint that owns them:"
set counts [dict create]
dict for {name class_name} $class_of {
  if {$class_name eq "other"} {
    dict incr counts [expr {[dict exists $owner $name] ? [dict get $owner $name class] : "none"}]
  }
}
dict for {class count} $counts {
  puts [format "  %-8s %6d" $class $count]
}

# ---- Scan links ------------------------------------------------------------

set links [dict create]
dict for {endpoint record} $binding {
  if {[dict get $record class] eq "scan"} {
    dict incr links [dict get $record relation]
    if {[llength [dict get $record buffers]]} {
      dict incr links "[dict get $record relation] buffered"
    }
  }
}
puts ""
puts "scan links (SI endpoints) by relation of the two flops' clock pins:"
foreach relation $relations {
  if {[count_of $links $relation]} {
    puts [format "  %-8s %6d links, %6d with hold buffers" $relation [count_of $links $relation] \
            [count_of $links "$relation buffered"]]
  }
}

# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------

# On the binding path of each endpoint the hold buffers' delay equals
#   skew + derate + uncertainty + library hold + slack - intrinsic
# where skew is the nominal capture minus launch clock arrival, derate the
# 5% on both clock paths less the reconvergence credit, and intrinsic the
# clock-to-output and the rest of the data path (logic, wire, other
# buffers), all as timed at the binding corner. The slack splits into the
# flow's margin (HOLD_SLACK_MARGIN, or the ECO's margin on paths that it
# repaired) and the excess above it.
proc group_of {record} {
  set class [dict get $record class]
  if {$class ne "data"} {
    return $class
  }
  switch -- [dict get $record relation] {
    clocks  { return data_clocks }
    port    { return data_port }
    default { return data_clk }
  }
}

set groups {sram scan data_clocks data_port data_clk gate port other}
set parts  {skew derate uncertainty library margin excess intrinsic hold_delay}
foreach group [concat $groups total] {
  set sums($group) [dict create ends 0 SS 0 FF 0 buffers [dict create]]
  foreach part $parts {
    dict set sums($group) $part 0.0
    dict set sums($group) $part/buffers 0.0
  }
}
dict for {endpoint record} $binding {
  if {![llength [dict get $record buffers]]} {
    continue
  }
  set group [group_of $record]
  set margin $flow_margin
  foreach {buffer delay} [dict get $record buffers] {
    if {[stage_of $buffer] eq "eco"} {
      set margin $eco_margin
    }
  }
  set slack [dict get $record slack]
  set values [dict create \
    skew [dict get $record skew] derate [dict get $record derate] \
    uncertainty [dict get $record uncertainty] library [dict get $record library] \
    margin [expr {min($slack, $margin)}] excess [expr {max(0.0, $slack - $margin)}] \
    intrinsic [expr {[dict get $record clock_to_output] + [dict get $record rest]}] \
    hold_delay [dict get $record hold_delay]]
  set buffer_delay $average([dict get $record corner])
  foreach sum [list $group total] {
    foreach part $parts {
      dict set sums($sum) $part [expr {[dict get $sums($sum) $part] + [dict get $values $part]}]
      dict set sums($sum) $part/buffers [expr {[dict get $sums($sum) $part/buffers] + [dict get $values $part] / $buffer_delay}]
    }
    foreach {buffer delay} [dict get $record buffers] {
      dict set sums($sum) buffers $buffer 1
    }
    dict incr sums($sum) ends
    dict incr sums($sum) [dict get $record corner]
  }
}

puts ""
puts "==== Attribution at the binding corner (ps, summed over endpoints whose binding path holds hold buffers) ===="
set header [format "%-12s %6s %5s %5s %8s" group ends SS FF buffers]
foreach part $parts {
  append header [format " %9s" $part]
}
puts $header
foreach group [concat $groups total] {
  if {[dict get $sums($group) ends] == 0} {
    continue
  }
  set line [format "%-12s %6d %5d %5d %8d" $group [dict get $sums($group) ends] [dict get $sums($group) SS] \
              [dict get $sums($group) FF] [dict size [dict get $sums($group) buffers]]]
  foreach part $parts {
    append line [format " %9.0f" [dict get $sums($group) $part]]
  }
  puts $line
}
puts ""
puts "the same in buffers, each endpoint's share divided by the average buffer delay at its binding corner:"
set header [format "%-12s %6s %8s" group ends buffers]
foreach part $parts {
  append header [format " %9s" $part]
}
puts $header
foreach group [concat $groups total] {
  if {[dict get $sums($group) ends] == 0} {
    continue
  }
  set line [format "%-12s %6d %8d" $group [dict get $sums($group) ends] [dict size [dict get $sums($group) buffers]]]
  foreach part $parts {
    append line [format " %9.0f" [dict get $sums($group) $part/buffers]]
  }
  puts $line
}
puts ""
puts "per endpoint (ps):"
set header [format "%-12s" group]
foreach part $parts {
  append header [format " %9s" $part]
}
puts $header
foreach group [concat $groups total] {
  set ends [dict get $sums($group) ends]
  if {$ends == 0} {
    continue
  }
  set line [format "%-12s" $group]
  foreach part $parts {
    append line [format " %9.1f" [expr {[dict get $sums($group) $part] / $ends}]]
  }
  puts $line
}

# ---- Details by group ------------------------------------------------------

# Scan links between flops on different leaves owe their skew and derate to
# the stitch order alone.
set order 0.0
set order_buffers 0.0
set directions [dict create]
set sram_launch [dict create]
dict for {endpoint record} $binding {
  if {![llength [dict get $record buffers]]} {
    continue
  }
  set group [group_of $record]
  if {$group eq "scan" && [dict get $record relation] ne "leaf"} {
    set share [expr {[dict get $record skew] + [dict get $record derate]}]
    set order [expr {$order + $share}]
    set order_buffers [expr {$order_buffers + $share / $average([dict get $record corner])}]
  }
  if {$group eq "data_clocks"} {
    dict incr directions "[dict get $record launch_clock] to [dict get $record endpoint_clock]"
  }
  if {$group eq "sram"} {
    set from [expr {[dict get $record launch_gate] eq "" ? "ungated" : "gated"}]
    dict incr sram_launch "$from ends"
    foreach part {skew derate credit hold_delay} {
      dict set sram_launch "$from $part" [expr {[count_of $sram_launch "$from $part"] + [dict get $record $part]}]
    }
  }
}
puts ""
puts [format "scan links on different leaves: skew and derate %.0f ps, %.0f buffers" $order $order_buffers]

# An endpoint shares its chain when a worse endpoint owns one of its buffers.
set shares [dict create]
dict for {endpoint record} $binding {
  if {![llength [dict get $record buffers]]} {
    continue
  }
  set kind own
  foreach {buffer delay} [dict get $record buffers] {
    if {[dict get $owner $buffer endpoint] ne $endpoint} {
      set kind shared
    }
  }
  set group [group_of $record]
  dict incr shares "$group $kind"
  dict set shares "$group $kind slack" [expr {[count_of $shares "$group $kind slack"] + [dict get $record slack]}]
}

# Launch and capture that share no clock path but the port get no
# reconvergence credit, so the whole 5% of both clock paths counts.
set credits [dict create]
dict for {endpoint record} $binding {
  if {[llength [dict get $record buffers]]} {
    set group [group_of $record]
    dict incr credits $group
    if {[dict get $record credit] < 0.5} {
      dict incr credits "$group none"
      dict set credits "$group none derate" [expr {[count_of $credits "$group none derate"] + [dict get $record derate]}]
    }
  }
}
puts "endpoints with no common clock path but the port:"
foreach group $groups {
  set none [count_of $credits "$group none"]
  if {$none} {
    puts [format "  %-12s %5d of %5d, derate %.1f ps per endpoint" $group $none [dict get $credits $group] \
            [expr {[dict get $credits "$group none derate"] / $none}]]
  }
}

puts "slack left per endpoint, endpoints with a chain of their own against those sharing one:"
foreach group $groups {
  set line [format "  %-12s" $group]
  foreach kind {own shared} {
    set ends [count_of $shares "$group $kind"]
    append line [format "  %-6s %5d ends %6s ps" $kind $ends \
                   [expr {$ends ? [format %.1f [expr {[dict get $shares "$group $kind slack"] / $ends}]] : "-"}]]
  }
  if {[count_of $shares "$group own"] + [count_of $shares "$group shared"]} {
    puts $line
  }
}
puts "data endpoints across clocks, by direction:"
dict for {direction count} $directions {
  puts [format "  %-22s %6d" $direction $count]
}
set macros [dict create]
dict for {endpoint record} $binding {
  if {[group_of $record] eq "sram" && [llength [dict get $record buffers]]} {
    set macro [file dirname $endpoint]
    dict incr macros "$macro ends"
    dict set macros "$macro delay" [expr {[count_of $macros "$macro delay"] + [dict get $record hold_delay]}]
    dict set macros "$macro skew" [expr {[count_of $macros "$macro skew"] + [dict get $record skew]}]
  }
}
puts "SRAM endpoints by macro:"
foreach key [lsort [dict keys $macros "* ends"]] {
  set macro [lindex $key 0]
  set ends [dict get $macros $key]
  puts [format "  %-36s %4d endpoints, hold buffers %5.1f ps, skew %5.1f ps per endpoint" $macro $ends \
          [expr {[dict get $macros "$macro delay"] / $ends}] [expr {[dict get $macros "$macro skew"] / $ends}]]
}
puts "SRAM endpoints by launch branch (ps per endpoint):"
foreach from {gated ungated} {
  set ends [count_of $sram_launch "$from ends"]
  if {$ends} {
    puts [format "  %-8s %4d endpoints, skew %5.1f, derate %5.1f, credit %5.1f, hold buffers %5.1f" $from $ends \
            {*}[lmap part {skew derate credit hold_delay} {expr {[dict get $sram_launch "$from $part"] / $ends}}]]
  }
}

# ---- SRAM clock pins -------------------------------------------------------

# Nominal arrival at FF of every SRAM clock pin against the mean of the clk
# register clock pins
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins -clock clk] {
  if {[instance_kind $pin] eq "flop"} {
    set sum [expr {$sum + ([clock_arrival $pin min FF] / 0.95 + [clock_arrival $pin max FF] / 1.05) / 2}]
    incr count
  }
}
set mean [expr {$sum / $count}]
puts ""
puts [format "clk register clock pins at FF: %d, mean nominal arrival %s ps" $count [ps $mean]]
puts "SRAM clock pins at FF (nominal arrival, ps):"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {clk wclk rclk} {
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    if {$pin eq ""} {
      continue
    }
    set arrival [expr {([clock_arrival $pin min FF] / 0.95 + [clock_arrival $pin max FF] / 1.05) / 2}]
    puts [format "  %-44s %7s  %6s" [get_full_name $pin] [ps $arrival] [ps [expr {$arrival - $mean}]]]
  }
}

# ----------------------------------------------------------------------------
# Worst hold at FF
# ----------------------------------------------------------------------------

puts ""
puts "==== Worst hold endpoints at FF (ps) ===="
set worst [lrange [lsort -real -index 1 [lmap record $records(FF) {list $record [dict get $record slack]}]] 0 9]
foreach item $worst {
  set record [lindex $item 0]
  puts ""
  puts "[dict get $record endpoint]  slack [dict get $record slack]"
  puts "  from [dict get $record start]  ([dict get $record relation])"
  puts "  launch  [dict get $record launch_leaf] under [expr {[dict get $record launch_gate] eq "" ? "no gate" : [dict get $record launch_gate]}]"
  puts "  capture [dict get $record capture_leaf] under [expr {[dict get $record capture_gate] eq "" ? "no gate" : [dict get $record capture_gate]}]"
  foreach {label key} {
    "launch clock arrival (early)"  launch
    "  of which derate 0.95"        launch_derate
    "capture clock arrival (late)"  capture
    "  of which derate 1.05"        capture_derate
    "reconvergence credit"          credit
    "nominal skew"                  skew
    "derate less credit"            derate
    "uncertainty"                   uncertainty
    "library hold"                  library
    "clock to output"               clock_to_output
    "logic and wire"                rest
    "hold buffers"                  hold_delay
  } {
    puts [format "  %-32s %8.1f" $label [dict get $record $key]]
  }
  set required [expr {[dict get $record skew] + [dict get $record derate] + [dict get $record uncertainty] + [dict get $record library]}]
  set intrinsic [expr {[dict get $record clock_to_output] + [dict get $record rest]}]
  puts [format "  %-32s %8.1f" "requirement" $required]
  puts [format "  %-32s %8.1f" "clock to output, logic and wire" $intrinsic]
  foreach corner {SS TT} {
    set other [lindex [find_timing_paths -path_delay min -corner $corner -to [get_pins [dict get $record endpoint]] \
                         -endpoint_path_count 1 -group_path_count 1] 0]
    puts [format "  %-32s %8s" "slack at $corner" [ps [$other slack]]]
  }
}

# ----------------------------------------------------------------------------
# Margin at each corner
# ----------------------------------------------------------------------------

proc report_worst {path} {
  set worst ""
  foreach line [split [read_text $path "sign-off hold report"] "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "no slack in $path"
  }
  return [ps [expr {$worst * 1e-9}]]
}

puts ""
puts "==== Hold margin past the 8 ps uncertainty (ps) ===="
puts [format "%-6s %10s %10s" corner "this run" "sign-off"]
foreach corner $corners {
  set path_end [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
  puts [format "%-6s %10s %10s   %s" $corner [ps [$path_end slack]] \
          [report_worst $signoff/timing/func/$corner/hold.rpt] [get_full_name [$path_end pin]]]
}
foreach line [split [read_text runs/signoff.csv "run table figures"] "\n"] {
  if {[regexp {^imdc,hold_slack_ns,(\S+)} $line -> slack]} {
    puts "runs/signoff.csv hold_slack_ns: [ps [expr {$slack * 1e-9}]] ps"
  }
}
puts ""
puts "hold_census: done"
