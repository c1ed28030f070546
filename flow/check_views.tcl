# Checks of the kpd hand-off views
set views $::env(VIEWS_DIR)
set corners $::env(VIEW_CORNERS)
array set rc_scale $::env(VIEW_RC_SCALES)
set modes $::env(VIEWS_MODES)
set keepout $::env(KEEPOUT)
set failures 0

proc result {passed name detail} {
  if {$passed} {
    puts [format "PASS  %-14s %s" $name $detail]
  } else {
    puts [format "FAIL  %-14s %s" $name $detail]
    incr ::failures
  }
}

# Ends the check early, once the timing sessions have ended too
proc stop {} {
  if {[info exists ::sessions]} {
    foreach channel [dict values $::sessions] {
      if {$channel ne ""} {
        catch {close $channel}
      }
    }
  }
  puts "views: $::failures checks failed"
  exit 1
}

set expected {kpd.gds kpd.lef kpd.v}
foreach mode $modes {
  lappend expected kpd_$mode.sdc
}
foreach corner $corners {
  lappend expected kpd_$corner.lib kpd_$corner.spef
}

if {![info exists ::env(VIEW_CHECK_CORNER)]} {
  # Every view present and not empty
  set absent [lmap name [concat $expected kpd.views.txt] {
    expr {[file isfile $views/$name] && [file size $views/$name] > 0 ? [continue] : $name}
  }]
  result [expr {[llength $absent] == 0}] files \
    "[llength $expected] views and the manifest, missing or empty: [expr {[llength $absent] ? $absent : {none}}]"

  # Timing sessions of each mode's constraints, started now and read at the end
  # Each mode is timed twice at one corner: under the project's SDC with the
  # helper, as the sign-off reads it, and under the hand-off SDC in a plain
  # session of the timing tool.
  set check_dir $::env(CHECK_DIR)
  set sdc_corner $::env(SDC_CORNER)
  set timing_tool [expr {[info exists ::env(OPENSTA_EXE)] ? $::env(OPENSTA_EXE) : ""}]
  file delete -force $check_dir
  file mkdir $check_dir
  set sessions {}
  foreach mode $modes {
    foreach kind {project handoff} {
      set sdc [expr {$kind eq "project" ? "$::env(PROJECT_SDC_DIR)/kpd_$mode.sdc" : "$views/kpd_$mode.sdc"}]
      set command [list env SDC_KIND=$kind SDC_FILE=$sdc SDC_OUT=$check_dir/$mode.$kind.sdc \
        SDC_LIB_FILES=$::env(SDC_LIB_FILES) NETLIST_FILE=$views/kpd.v SPEF_FILE=$views/kpd_$sdc_corner.spef \
        timeout $::env(VIEWS_TIMEOUT_S) $timing_tool -no_init -exit [file dirname [file normalize [info script]]]/check_views_sdc.tcl \
        2>@1]
      if {$timing_tool eq "" || [catch {open |$command r} channel]} {
        set channel ""
      }
      dict set sessions $mode,$kind $channel
    }
  }
}

# Abstract read back
if {![file isfile $views/kpd.lef] || [file size $views/kpd.lef] == 0} {
  result 0 lef "no abstract to read"
  stop
}
read_lef $::env(TECH_LEF)
read_lef $views/kpd.lef
set master [[ord::get_db] findMaster kpd]
if {$master eq "NULL"} {
  result 0 lef "no macro kpd in kpd.lef"
  stop
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set keep_x [expr {$width - round($keepout * $dbu)}]
set keep_y [expr {$height - round($keepout * $dbu)}]

proc in_keepout {box} {
  expr {[$box xMax] > $::keep_x && [$box yMax] > $::keep_y}
}

proc on_edge {box} {
  expr {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $::width || [$box yMax] == $::height}
}

set signal_pins {}
set supply_layers {}
set pin_layers {}
set bad_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  if {!$supply} {
    dict set signal_pins $name [string tolower [$mterm getIoType]]
  }
  set shapes 0
  set reachable 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      incr shapes
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [in_keepout $box]} {
        lappend bad_pins $name
        continue
      }
      if {$supply} {
        dict set supply_layers $name [$layer getName] 1
      } else {
        dict set pin_layers [$layer getName] 1
        if {[on_edge $box]} {
          set reachable 1
        }
      }
    }
  }
  if {$shapes == 0 || (!$supply && !$reachable)} {
    lappend bad_pins $name
  }
}

# Liberty of each corner, each read in a session of its own
# With several corners loaded in one session, the timer took the model's
# clock tree delay of the first corner at every corner. We therefore run this
# script once more for each corner and collect its figures.
if {[info exists ::env(VIEW_CHECK_CORNER)]} {
  set corner $::env(VIEW_CHECK_CORNER)
  read_liberty $views/kpd_$corner.lib
  set library [lindex [get_libs *] 0]
  set cell [$library find_liberty_cell kpd]
  if {$cell eq "NULL" || $cell eq ""} {
    result 0 liberty "kpd_$corner.lib has no cell kpd"
    exit 1
  }
  set pins {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus] || [$port is_pwr_gnd]} continue
    dict set pins [get_name $port] [get_property $port direction]
  }
  set arc_sets [$cell timing_arc_sets]
  set arcs 0
  foreach arc_set $arc_sets {
    incr arcs [llength [$arc_set timing_arcs]]
  }
  set differ [lmap {name direction} $signal_pins {
    expr {[dict exists $pins $name] && [dict get $pins $name] eq $direction ? [continue] : $name}
  }]
  result [expr {[get_name $library] eq "kpd_$corner"}] liberty "kpd_$corner.lib holds library [get_name $library]"
  result [expr {[dict size $pins] == [dict size $signal_pins] && [llength $differ] == 0 && $arcs > 0}] liberty \
    "$corner: [dict size $pins] pins, [llength $arc_sets] arc sets, $arcs arcs, unlike the LEF: [expr {[llength $differ] ? [lrange $differ 0 4] : {none}}]"
  puts "figure arc_sets [llength $arc_sets]"

  # The model's minimum period of clk, and one output and one input bit
  # through it: the clock-to-output with the specification's 50 fF, and the
  # setup as the period less the required time. The clock is propagated, so
  # the model's own tree counts as it does in the chip. Any period serves.
  set wrapper [file tempfile wrapper_file .v]
  set buses {}
  foreach name [dict keys $signal_pins] {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    } else {
      dict set buses $name {}
    }
  }
  set declarations {}
  set connections {}
  dict for {base indices} $buses {
    set first_bit [expr {[llength $indices] ? "$base\[[lindex $indices 0]\]" : $base}]
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    lappend declarations "  [dict get $signal_pins $first_bit] $range$base;"
    lappend connections ".$base\($base\)"
  }
  puts $wrapper "module kpd_check ([join [dict keys $buses] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  kpd u_kpd ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design kpd_check
  file delete $wrapper_file

  set period 10.0
  set output_port [get_ports {kp_tdata[0]}]
  set input_port [get_ports {pix_tdata[0]}]
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
  set_load 0.050 $output_port
  set_output_delay 0.0 -clock clk $output_port
  set_input_delay 0.0 -clock clk $input_port

  with_output_to_variable text { report_check_types -min_period -verbose }
  if {[regexp {(-?[0-9.]+)\s+min period} $text -> minimum]} {
    puts "figure minimum_period [expr {abs($minimum)}]"
  }
  set path [lindex [find_timing_paths -to $output_port -path_delay max] 0]
  if {$path ne ""} {
    puts "figure clock_to_output [get_property [lindex [get_property $path points] end] arrival]"
  }
  set path [lindex [find_timing_paths -from $input_port -path_delay max] 0]
  if {$path ne ""} {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts "figure setup [expr {$period - $arrival - [get_property $path slack]}]"
  }
  exit [expr {$failures > 0}]
}

# Abstract: class, pins, supplies, obstructions and the keep-out
set bad_pins [lsort -unique $bad_pins]
result [expr {[$master getType] eq "BLOCK"}] lef "macro kpd of class [$master getType], [format %.2f [expr {double($width) / $dbu}]] x [format %.2f [expr {double($height) / $dbu}]] um"
result [expr {[dict size $signal_pins] > 0 && [llength $bad_pins] == 0}] lef \
  "[dict size $signal_pins] signal pins on [lsort [dict keys $pin_layers]] at the die edge, faulty: [expr {[llength $bad_pins] ? [lrange $bad_pins 0 4] : {none}}]"
set supplies [lmap {name layers} $supply_layers { list $name [lsort [dict keys $layers]] }]
result [expr {[dict exists $supply_layers VDD] && [dict exists $supply_layers VSS]}] lef "supply pins $supplies"

set obstruction_layers {}
set keepout_shapes 0
foreach box [$master getObstructions] {
  dict set obstruction_layers [[$box getTechLayer] getName] 1
  if {[in_keepout $box]} {
    incr keepout_shapes
  }
}
set blocked [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5} { expr {[dict exists $obstruction_layers $name] ? [continue] : $name} }]
result [expr {[llength $blocked] == 0}] lef "obstructions on [lsort [dict keys $obstruction_layers]]"
result [expr {$keepout_shapes == 0}] lef "$keepout_shapes shapes in the ${keepout} um keep-out at the north-east corner"

# Manifest: every view listed, with its size and hash
set listed {}
if {![file readable $views/kpd.views.txt]} {
  result 0 manifest "no $views/kpd.views.txt"
} else {
  set manifest [open $views/kpd.views.txt]
  set number 0
  while {[gets $manifest line] >= 0} {
    incr number
    if {$number == 1 && [string match "#*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 1]]} {
      result 0 manifest "line $number not understood: $line"
      continue
    }
    lassign $fields name size hash command
    lappend listed $name
    set path $views/$name
    if {![file isfile $path]} {
      result 0 manifest "$name is listed but missing"
    } elseif {[file size $path] != $size} {
      result 0 manifest "$name has [file size $path] bytes, the manifest $size"
    } elseif {[lindex [exec sha256sum $path] 0] ne $hash} {
      result 0 manifest "$name does not match its sha256"
    } elseif {$command eq ""} {
      result 0 manifest "$name has no command"
    }
  }
  close $manifest
  set unlisted [lmap name $expected { expr {$name in $listed ? [continue] : $name} }]
  result [expr {[llength $unlisted] == 0}] manifest "[llength $listed] files listed, views not listed: [expr {[llength $unlisted] ? $unlisted : {none}}]"
}

array set figure {}
set arc_counts {}
foreach corner $corners {
  set ::env(VIEW_CHECK_CORNER) $corner
  set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1} output]
  unset ::env(VIEW_CHECK_CORNER)
  foreach line [split $output \n] {
    if {[regexp {^figure (\S+) (\S+)$} $line -> item value]} {
      set figure($item,$corner) $value
    } elseif {[regexp {^(PASS|FAIL)  } $line]} {
      puts $line
      if {[string match FAIL* $line]} {
        incr failures
      }
    }
  }
  if {$status} {
    result 0 liberty "$corner: the session failed: [lindex [split [string trim $output] \n] end]"
  }
  lappend arc_counts [expr {[info exists figure(arc_sets,$corner)] ? $figure(arc_sets,$corner) : "none"}]
}
result [expr {[llength [lsort -unique $arc_counts]] == 1}] liberty "arc sets by corner: $arc_counts"

# Slow against fast
# A fast view written with the slow corner loaded too can get the slow
# corner's figures (its minimum period, or its clock-to-output). Every figure
# must shrink clearly from slow to fast, and the typical one lie between. An
# input's setup counts from the clock at the block's pin, which reaches the
# registers only through the block's tree, so it is negative and shrinks in
# size.
foreach {item label} {
  minimum_period "minimum period of clk"
  clock_to_output "clk to kp_tdata[0]"
  setup "setup of pix_tdata[0]"
} {
  set missing [lmap corner $corners { expr {[info exists figure($item,$corner)] ? [continue] : $corner} }]
  if {[llength $missing]} {
    result 0 corners "$label: no timed path at $missing"
    continue
  }
  set text [join [lmap corner $corners { format "%s %.3f ns" $corner $figure($item,$corner) }] ", "]
  set slow [expr {abs($figure($item,slow))}]
  set fast [expr {abs($figure($item,fast))}]
  set passed [expr {$fast < 0.85 * $slow}]
  if {"typ" in $corners} {
    set typical [expr {abs($figure($item,typ))}]
    set passed [expr {$passed && $fast < $typical && $typical < $slow}]
  }
  result $passed corners "$label: $text, fast/slow [format %.2f [expr {$slow > 0 ? $fast / $slow : 1.0}]]"
}

# Parasitics of each corner
foreach corner $corners {
  set path $views/kpd_$corner.spef
  if {![file readable $path]} {
    result 0 spef "no kpd_$corner.spef"
    continue
  }
  set spef [open $path]
  set design ""
  set capacitance ""
  set resistance ""
  while {[gets $spef line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*DESIGN\s+"(.*)"} $line -> design
    regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> capacitance
    regexp {^\*R_UNIT\s+(\S+)\s+OHM} $line -> resistance
  }
  close $spef
  set passed [expr {$design eq "kpd" && $capacitance ne "" && $resistance ne "" &&
    $capacitance == $rc_scale($corner) && $resistance == 1}]
  result $passed spef "$corner: design '$design', capacitance unit $capacitance pF, resistance unit $resistance ohm"
}

# Wire capacitance against the frozen set
# Views of a changed kit must carry its extraction rules: the total wire
# capacitance of each corner's SPEF, in picofarads, lies within the bounds
# above the frozen set's at the same corner.
proc total_capacitance {path} {
  if {![file readable $path]} {
    return ""
  }
  set script {
    /^\*C_UNIT/ { unit = $2; kind = $3 }
    /^\*D_NET/ { total += $3; nets += 1 }
    END { if (kind == "PF" && nets > 0) printf "%.6f\n", total * unit }
  }
  if {[catch {exec awk $script $path} total] || ![string is double -strict $total]} {
    return ""
  }
  return $total
}

if {[info exists ::env(FROZEN_VIEWS_DIR)]} {
  lassign $::env(CAPACITANCE_RATIO) low high
  foreach corner $corners {
    set own [total_capacitance $views/kpd_$corner.spef]
    set frozen [total_capacitance $::env(FROZEN_VIEWS_DIR)/kpd_$corner.spef]
    if {$own eq "" || $frozen eq "" || $frozen <= 0} {
      result 0 capacitance "$corner: no total in kpd_$corner.spef of this set ('$own') or of $::env(FROZEN_VIEWS_DIR) ('$frozen')"
      continue
    }
    set ratio [expr {$own / $frozen}]
    result [expr {$ratio >= $low && $ratio <= $high}] capacitance \
      [format "%s: %.1f pF against the frozen %.1f pF, ratio %.4f, bounds %s to %s" $corner $own $frozen $ratio $low $high]
  }
}

# Hand-off SDC of each mode
# As text: no line that sources a file or calls the helper
foreach mode $modes {
  set path $views/kpd_$mode.sdc
  if {![file readable $path]} {
    result 0 sdc "$mode: no kpd_$mode.sdc"
    continue
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set bad {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {[string match "#*" $line]} continue
    if {[lindex [split $line] 0] eq "source" || [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|sdc\.tcl} $line]} {
      lappend bad "line $number: $line"
    }
  }
  result [expr {[llength $bad] == 0}] sdc \
    "$mode: plain SDC, lines that source a file or call the helper: [expr {[llength $bad] ? [lrange $bad 0 2] : {none}}]"
}

# The sessions' figures, and their constraints as the timing tool wrote them
proc session {mode kind} {
  set channel [dict get $::sessions $mode,$kind]
  set log $::check_dir/$mode.$kind.log
  if {$channel eq ""} {
    return [list 0 "could not start the timing tool '$::timing_tool'" {}]
  }
  set text [read $channel]
  set failed [catch {close $channel}]
  set stream [open $log w]
  puts -nonewline $stream $text
  close $stream
  set lines [split [string trim $text] \n]
  if {$failed} {
    return [list 0 "the $kind session failed: [lindex $lines end] (log $log)" {}]
  }
  set figures {}
  foreach line $lines {
    if {[regexp {^figure clocks (.*)$} $line -> names]} {
      dict set figures clocks $names
    } elseif {[regexp {^figure (slack_\S+) (\S+)$} $line -> item value]} {
      dict set figures $item $value
    } elseif {[regexp {^figure reference (\S+) (\S+) (\S+)$} $line -> clock pin arrival]} {
      dict lappend figures reference,$clock [list $pin $arrival]
    }
  }
  return [list 1 "" $figures]
}

proc written_constraints {path} {
  set lines {}
  if {![file readable $path]} {
    return $lines
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  foreach line [split [regsub -all {\\\n\s*} $text " "] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    lappend lines [regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $line {-reference_pin REFERENCE}]
  }
  return $lines
}

proc delay_ports {lines command} {
  set ports {}
  foreach line $lines {
    if {[lindex [split $line] 0] eq $command && [regexp {\[get_ports \{([^\}]*)\}\]\s*$} $line -> names]} {
      lappend ports {*}$names
    }
  }
  return [lsort -unique $ports]
}

if {[info exists sessions]} {
  set tolerance $::env(SDC_TOLERANCE_NS)
  foreach mode $modes {
    set found {}
    set broken 0
    foreach kind {project handoff} {
      lassign [session $mode $kind] ok message figures
      if {!$ok} {
        result 0 sdc "$mode: $message"
        set broken 1
      }
      dict set found $kind $figures
    }
    if {$broken} continue
    set project [dict get $found project]
    set handoff [dict get $found handoff]

    # Clocks, constrained ports and every other constraint
    set project_lines [written_constraints $check_dir/$mode.project.sdc]
    set handoff_lines [written_constraints $check_dir/$mode.handoff.sdc]
    set counts {}
    foreach line $project_lines { dict incr counts $line 1 }
    foreach line $handoff_lines { dict incr counts $line -1 }
    set differ [dict size [dict filter $counts value {[1-9]*}]]
    incr differ [dict size [dict filter $counts value {-*}]]
    set clocks [expr {[dict exists $project clocks] ? [dict get $project clocks] : "none"}]
    set ports {}
    foreach lines [list $project_lines $handoff_lines] {
      lappend ports [llength [delay_ports $lines set_input_delay]] [llength [delay_ports $lines set_output_delay]]
    }
    lassign $ports project_inputs project_outputs handoff_inputs handoff_outputs
    set passed [expr {[llength $project_lines] > 0 && $differ == 0 && $project_inputs > 0 && $project_outputs > 0 &&
      $project_inputs == $handoff_inputs && $project_outputs == $handoff_outputs &&
      [dict exists $handoff clocks] && $clocks ne "" && [dict get $handoff clocks] eq $clocks}]
    result $passed sdc "$mode: clocks $clocks, $project_inputs inputs and $project_outputs outputs with port delays\
      (hand-off $handoff_inputs and $handoff_outputs), $differ of [llength $project_lines] constraints differ beside the reference pins"

    # Worst slack
    set slacks {}
    set passed 1
    foreach side {max min} {
      foreach figures [list $project $handoff] {
        if {![dict exists $figures slack_$side] || ![string is double -strict [dict get $figures slack_$side]]} {
          set passed 0
          lappend slacks none
        } else {
          lappend slacks [dict get $figures slack_$side]
        }
      }
    }
    lassign $slacks setup_project setup_handoff hold_project hold_handoff
    if {$passed} {
      set passed [expr {abs($setup_project - $setup_handoff) <= $tolerance && abs($hold_project - $hold_handoff) <= $tolerance}]
    }
    result $passed sdc "$mode: worst setup slack $setup_project ns with the helper, $setup_handoff ns handed off,\
      hold $hold_project and $hold_handoff ns ($sdc_corner, within $tolerance ns)"

    # Reference pins: one register for each clock, with the clock arriving
    # there when the helper's own register sees it
    foreach clock $clocks {
      set pins {}
      foreach figures [list $project $handoff] {
        lappend pins [expr {[dict exists $figures reference,$clock] ? [dict get $figures reference,$clock] : {}}]
      }
      lassign $pins project_pins handoff_pins
      if {[llength $project_pins] != 1 || [llength $handoff_pins] != 1} {
        result 0 sdc "$mode: $clock counts from [llength $project_pins] reference pins with the helper and [llength $handoff_pins] handed off"
        continue
      }
      lassign [lindex $project_pins 0] project_pin project_arrival
      lassign [lindex $handoff_pins 0] handoff_pin handoff_arrival
      set passed [expr {[string is double -strict $project_arrival] && [string is double -strict $handoff_arrival] &&
        abs($project_arrival - $handoff_arrival) <= $tolerance}]
      if {!$passed} {
        set text "$mode: $clock counts from $handoff_pin (clock at $handoff_arrival ns), the helper here picks $project_pin ($project_arrival ns)"
      } elseif {$project_pin eq $handoff_pin} {
        set text [format "%s: %s counts from %s, as with the helper, clock at %.4f ns" $mode $clock $handoff_pin $handoff_arrival]
      } else {
        set text [format "%s: %s counts from %s (clock at %.4f ns), the helper here picks %s (%.4f ns)" \
          $mode $clock $handoff_pin $handoff_arrival $project_pin $project_arrival]
      }
      result $passed sdc $text
    }
  }
}

puts "views: $failures checks failed"
if {$failures} {
  exit 1
}
