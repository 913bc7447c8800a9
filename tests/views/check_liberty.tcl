# Liberty view against the routed block at the same corner

set corner $::env(CHECK_CORNER)
set view $::env(CHECK_VIEW)
set failures 0

proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

proc stop { message } {
  puts "FAIL: $message"
  puts "VIEWS FAIL"
  exit 1
}

# Liberty reader
# Comments and continuations go first. Every other character must belong to a
# token, and every statement must be an attribute, a complex attribute or a
# group, or the view is not read at all.
proc read_tokens { file } {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text

  set tokens {}
  set position 0
  foreach range [regexp -all -indices -inline {"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]} $text] {
    lassign $range first last
    if { [string trim [string range $text $position [expr { $first - 1 }]]] != "" } {
      stop "unreadable text in $file: [string range $text $position [expr { $position + 40 }]]"
    }
    lappend tokens [string trim [string range $text $first $last] {"}]
    set position [expr { $last + 1 }]
  }
  if { [string trim [string range $text $position end]] != "" } {
    stop "unreadable text at the end of $file"
  }
  return $tokens
}

# Statements: {attribute NAME VALUE}, {complex NAME ARGUMENTS} or
# {group NAME ARGUMENTS STATEMENTS}
proc read_statements { inside } {
  upvar #0 tokens tokens index index
  set statements {}
  while { $index < [llength $tokens] } {
    set name [lindex $tokens $index]
    if { $name == "\}" } {
      if { !$inside } {
        stop "unmatched closing brace at token $index"
      }
      incr index
      return $statements
    }
    set next [lindex $tokens [expr { $index + 1 }]]
    if { $next == ":" } {
      if { [lindex $tokens [expr { $index + 3 }]] != ";" } {
        stop "attribute $name has no semicolon"
      }
      lappend statements [list attribute $name [lindex $tokens [expr { $index + 2 }]]]
      incr index 4
    } elseif { $next == "(" } {
      set arguments {}
      incr index 2
      while { [lindex $tokens $index] != ")" } {
        if { $index >= [llength $tokens] } {
          stop "arguments of $name are not closed"
        }
        if { [lindex $tokens $index] != "," } {
          lappend arguments [lindex $tokens $index]
        }
        incr index
      }
      incr index
      set after [lindex $tokens $index]
      incr index
      if { $after == ";" } {
        lappend statements [list complex $name $arguments]
      } elseif { $after == "\{" } {
        lappend statements [list group $name $arguments [read_statements 1]]
      } else {
        stop "$name ($arguments) is followed by '$after'"
      }
    } else {
      stop "statement $name is followed by '$next'"
    }
  }
  if { $inside } {
    stop "a group is not closed at the end of the file"
  }
  return $statements
}

proc numbers { text where } {
  set list {}
  foreach item [split $text ","] {
    set item [string trim $item]
    if { ![string is double -strict $item] } {
      stop "'$item' in $where is not a number"
    }
    lappend list $item
  }
  return $list
}

# A table group: {index values}, with the template's index unless it has its own
proc read_table { statement where } {
  upvar #0 templates templates
  lassign $statement kind name arguments body
  set template [lindex $arguments 0]
  set index {}
  if { $template != "scalar" } {
    if { ![info exists templates($template)] } {
      stop "$where uses the unknown template $template"
    }
    set index $templates($template)
  }
  set values {}
  foreach item $body {
    lassign $item item_kind item_name item_arguments
    switch -- "$item_kind $item_name" {
      "complex index_1" { set index [numbers [join $item_arguments ,] "$where index_1"] }
      "complex values" { set values [numbers [join $item_arguments ,] "$where values"] }
      default { stop "$where holds the unknown statement $item_name" }
    }
  }
  if { ($template == "scalar" && [llength $values] != 1)
       || ($template != "scalar" && [llength $values] != [llength $index]) } {
    stop "$where has [llength $values] values for [llength $index] index points"
  }
  return [list $index $values]
}

proc read_pin { name body } {
  upvar #0 pins pins
  dict set pins $name direction ""
  foreach statement $body {
    lassign $statement kind key value timing
    switch -- "$kind $key" {
      "attribute direction" { dict set pins $name direction $value }
      "attribute capacitance" - "attribute clock" {}
      "group timing" { read_timing $name $timing }
      default { stop "pin $name holds the unknown statement $key" }
    }
  }
}

proc read_timing { name body } {
  upvar #0 pins pins
  set related ""
  set type ""
  set tables {}
  foreach statement $body {
    lassign $statement kind key value
    switch -- "$kind $key" {
      "attribute related_pin" { set related $value }
      "attribute timing_type" { set type $value }
      "attribute timing_sense" {}
      "group rise_constraint" - "group fall_constraint" - "group cell_rise" - "group cell_fall" -
      "group rise_transition" - "group fall_transition" {
        lappend tables $key [read_table $statement "$key of $name"]
      }
      default { stop "a timing group of $name holds the unknown statement $key" }
    }
  }
  if { $related != "clk_core" && $type ni {min_clock_tree_path max_clock_tree_path} } {
    stop "an arc of $name is related to '$related', not clk_core"
  }
  switch -- $type {
    setup_rising - hold_rising - rising_edge {}
    min_clock_tree_path - max_clock_tree_path {
      if { $name != "clk_core" } {
        stop "$name has a clock tree arc"
      }
      return
    }
    default { stop "$name has an arc of the unknown type '$type'" }
  }
  foreach {table content} $tables {
    if { [dict exists $pins $name arcs $type $table] } {
      stop "$name has two $table tables of type $type"
    }
    dict set pins $name arcs $type $table $content
  }
}

set tokens [read_tokens $view]
set index 0
set statements [read_statements 0]
if { [llength $statements] != 1 || [lindex $statements 0 0] != "group" || [lindex $statements 0 1] != "library" } {
  stop "$view does not hold exactly one library group"
}

array set templates {}
set cell {}
foreach statement [lindex $statements 0 3] {
  lassign $statement kind name arguments body
  if { $kind == "group" && $name == "lu_table_template" } {
    set templates([lindex $arguments 0]) {}
    foreach item $body {
      if { [lindex $item 1] == "index_1" } {
        set templates([lindex $arguments 0]) [numbers [join [lindex $item 2] ,] "template $arguments"]
      }
    }
  } elseif { $kind == "group" && $name == "cell" } {
    if { $cell != {} } {
      stop "$view holds more than one cell"
    }
    set cell $statement
  }
}
if { $cell == {} || [lindex $cell 2] != "fhtx" } {
  stop "$view holds no cell fhtx"
}

set pins [dict create]
foreach statement [lindex $cell 3] {
  lassign $statement kind name arguments body
  switch -- "$kind $name" {
    "group pin" { read_pin [lindex $arguments 0] $body }
    "group bus" {
      foreach item $body {
        lassign $item item_kind item_name item_arguments item_body
        if { "$item_kind $item_name" == "group pin" } {
          read_pin [lindex $item_arguments 0] $item_body
        } elseif { $item_kind != "attribute" || $item_name ni {bus_type direction capacitance} } {
          stop "bus $arguments holds the unknown statement $item_name"
        }
      }
    }
    "group pg_pin" - "attribute area" - "attribute is_macro_cell" {}
    default { stop "cell fhtx holds the unknown statement $name" }
  }
}

# The block at the same corner
# Clock uncertainty is the top's to add and CRPR has no meaning at a pin, so
# both are left out. The driving cell is dropped as for the view, whose arcs
# assume an ideal edge on the pin.
sta::set_thread_count 2
foreach library $::env(CHECK_LIBERTY_FILES) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design fhtx

set input [open $::env(CHECK_SDC)]
set sdc_text [read $input]
close $input
file mkdir $::env(CHECK_DIR)
set sdc [file join $::env(CHECK_DIR) check_$corner.sdc]
set output [open $sdc w]
foreach line [split $sdc_text "\n"] {
  if { ![regexp {^\s*set_driving_cell\s} $line] } {
    puts $output $line
  }
}
close $output

# Output delays, kept to find the capture edge of each output path
rename ::sta::set_output_delay_cmd ::sta::check_set_output_delay_cmd
proc ::sta::set_output_delay_cmd { pin edge clock clock_edge reference source network side add delay } {
  foreach limit [expr { $side == "min_max" ? {min max} : $side }] {
    dict set ::output_delay [sta::get_full_name $pin] $limit $delay
  }
  ::sta::check_set_output_delay_cmd $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
}

set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(CHECK_SPEF)
set_clock_uncertainty 0 [all_clocks]
sta::set_crpr_enabled 0

proc ps { seconds } {
  return [sta::time_sta_ui $seconds]
}

proc period { clock } {
  return [expr { round([ps [$clock period]]) }]
}

proc port_arrival { path_end pin } {
  foreach point [get_property $path_end points] {
    if { [$point pin] == $pin } {
      return [$point arrival]
    }
  }
  error "no arrival at [sta::get_full_name $pin] on its own path"
}

proc interpolate { index values at } {
  if { [llength $index] == 0 } {
    return [lindex $values 0]
  }
  set last [expr { [llength $index] - 2 }]
  for { set i 0 } { $i < $last && $at > [lindex $index [expr { $i + 1 }]] } { incr i } {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr { $i + 1 }]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr { $i + 1 }]]
  return [expr { $y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0) }]
}

# Every path must meet its capture edge exactly one period of the port's own
# clock after launch for setup, and on the launch edge for hold, since that is
# what the view's related edge means.
proc relation { path_end capture_edge } {
  set launch [expr { [$path_end data_arrival_time] - [[$path_end path] arrival] }]
  return [expr { round([ps [expr { $capture_edge - $launch }]]) }]
}

proc compare { name kind transition view block } {
  upvar #0 worst worst compared compared
  set allowed [expr { max(0.01 * abs($block), 2.0) }]
  set difference [expr { abs($view - $block) }]
  dict incr compared $kind
  if { ![dict exists $worst $kind] || $difference > [lindex [dict get $worst $kind] 0] } {
    dict set worst $kind [list $difference $name $transition]
  }
  if { $difference > $allowed } {
    fail [format "%s %s %s: view %.2f ps, block %.2f ps (%.2f ps apart, %.2f allowed)" \
      $name $kind $transition $view $block $difference $allowed]
  }
}

proc presence { name kind transition in_view in_block } {
  if { $in_view && !$in_block } {
    fail "$name $kind $transition: the view has an arc and the block no path"
  } elseif { !$in_view && $in_block } {
    fail "$name $kind $transition: the block has a path and the view no arc"
  }
  return [expr { $in_view && $in_block }]
}

set worst [dict create]
set compared [dict create]
set relations 0
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  lappend ports [get_full_name $port]
}
foreach name [dict keys $pins] {
  if { $name ni $ports } {
    fail "$name is in the view and not in the netlist"
  }
}

foreach port [all_inputs] {
  set name [get_full_name $port]
  if { ![dict exists $pins $name] } {
    fail "$name has no pin in the view"
    continue
  }
  if { [dict get $pins $name direction] != "input" } {
    fail "$name is an input but [dict get $pins $name direction] in the view"
  }
  if { $name == "clk_core" } {
    continue
  }
  set pin [sta::get_port_pin $port]
  foreach transition {rise fall} {
    set table ${transition}_constraint
    foreach {check delay type} {setup max setup_rising hold min hold_rising} {
      set block {}
      foreach path_end [find_timing_paths -${transition}_from $port -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set required [$path_end data_required_time]
        set clock [$path_end target_clk_delay]
        set margin [$path_end margin]
        if { $check == "setup" } {
          set expected [period [get_property $path_end startpoint_clock]]
          set capture [expr { $required - $clock + $margin }]
        } else {
          set expected 0
          set capture [expr { $required - $clock - $margin }]
        }
        set found [relation $path_end $capture]
        incr relations
        if { $found != $expected } {
          fail "$name $check $transition to [get_full_name [get_property $path_end endpoint]]: capture $found ps after launch, expected $expected"
        }
        set launch [expr { [$path_end data_arrival_time] - [[$path_end path] arrival] }]
        set arrival [ps [expr { [port_arrival $path_end $pin] - $launch }]]
        if { $check == "setup" } {
          set value [expr { $expected - $arrival - [ps [$path_end slack]] }]
        } else {
          set value [expr { $arrival - [ps [$path_end slack]] }]
        }
        if { $block == "" || $value > $block } {
          set block $value
        }
      }
      set in_view [dict exists $pins $name arcs $type $table]
      if { [presence $name $check $transition $in_view [expr { $block != "" }]] } {
        compare $name $check $transition [lindex [dict get $pins $name arcs $type $table] 1 0] $block
      }
    }
  }
}

# Outputs: the latest arrival in the slow view, the earliest in the fast one,
# at the load that the constraints put on the pin
set output_delay_side [expr { $corner == "slow" ? "max" : "min" }]
foreach port [all_outputs] {
  set name [get_full_name $port]
  if { ![dict exists $pins $name] } {
    fail "$name has no pin in the view"
    continue
  }
  if { [dict get $pins $name direction] != "output" } {
    fail "$name is an output but [dict get $pins $name direction] in the view"
  }
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  foreach transition {rise fall} {
    set table [expr { $transition == "rise" ? "cell_rise" : "cell_fall" }]
    set block {}
    foreach delay {max min} {
      foreach clock [all_clocks] {
        set path_end [lindex [find_timing_paths -from $clock -${transition}_to $port -path_delay $delay] 0]
        if { $path_end == "" } {
          continue
        }
        set outside [dict get $::output_delay $name $delay]
        set capture [expr { [$path_end data_required_time] - [$path_end target_clk_delay] + $outside }]
        if { $delay == "max" } {
          set expected [period [get_property $path_end endpoint_clock]]
        } else {
          set expected 0
        }
        set found [relation $path_end $capture]
        incr relations
        if { $found != $expected } {
          fail "$name $transition from [get_name $clock] ($delay): capture $found ps after launch, expected $expected"
        }
        if { $delay == $output_delay_side } {
          set value [ps [[$path_end path] arrival]]
          if { $block == "" || ($delay == "max" && $value > $block) || ($delay == "min" && $value < $block) } {
            set block $value
          }
        }
      }
    }
    set in_view [dict exists $pins $name arcs rising_edge $table]
    if { [presence $name clock-to-output $transition $in_view [expr { $block != "" }]] } {
      lassign [dict get $pins $name arcs rising_edge $table] index values
      compare $name clock-to-output $transition [interpolate $index $values $load] $block
    }
  }
}

# Summary
puts ""
puts "View $view against the block at $corner"
puts [format "%-16s %6s %12s  %s" check arcs "worst (ps)" "at"]
foreach kind {setup hold clock-to-output} {
  if { ![dict exists $compared $kind] } {
    fail "no $kind arc was compared"
    continue
  }
  lassign [dict get $worst $kind] difference name transition
  puts [format "%-16s %6d %12.2f  %s %s" $kind [dict get $compared $kind] $difference $name $transition]
}
puts "Capture edges checked on $relations paths"
puts "Not compared: clock-to-output at other loads, transition tables, pin capacitance, clock tree arcs"
if { $failures > 0 } {
  puts "VIEWS FAIL ($failures)"
  exit 1
}
puts "VIEWS PASS"
