#!/usr/bin/env tclsh
if {[llength $argv] < 5} {
  error "usage: handoff_sdc.tcl LEVEL MODE DEF OUT ARRIVAL_TSV..."
}
set arrival_files [lassign $argv level mode def_file out_file]
set root [file normalize [pwd]]
set mode_file constraints/${level}_$mode.sdc
set script scripts/[file tail [info script]]
foreach file [list $mode_file $def_file {*}$arrival_files] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# MEAN ARRIVALS
# {clock {corner mean}}, each corner once, all in the same units
set header {clock mode corner mean reference_pin reference_early reference_late time_unit capacitance_unit}
set means [dict create]
set units {}
foreach file $arrival_files {
  set channel [open $file r]
  set rows [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $rows 0] ne [join $header \t]} {
    error "$file: unexpected header '[lindex $rows 0]'"
  }
  if {[llength $rows] < 2} {
    error "$file: no clock"
  }
  foreach row [lrange $rows 1 end] {
    set fields [split $row \t]
    if {[llength $fields] != [llength $header]} {
      error "$file: unparsed line '$row'"
    }
    lassign $fields clock row_mode corner mean - - - time_unit capacitance_unit
    if {$row_mode ne $mode || ![string is double -strict $mean]} {
      error "$file: line '$row' is not a $mode arrival"
    }
    if {[dict exists $means $clock $corner]} {
      error "$file: $clock at $corner measured twice"
    }
    dict set means $clock $corner $mean
    if {$units eq ""} {
      set units [list $time_unit $capacitance_unit]
    } elseif {$units ne [list $time_unit $capacitance_unit]} {
      error "$file: units $time_unit and $capacitance_unit differ from $units"
    }
  }
}
set corners {SS TT FF}
dict for {clock by_corner} $means {
  if {[lsort [dict keys $by_corner]] ne [lsort $corners]} {
    error "$clock is measured at [lsort [dict keys $by_corner]], not at $corners"
  }
}

# COMMANDS OF A FILE
# Words are cut where the text so far is a complete Tcl word, so braces, brackets and
# quotes keep their text as written
proc words_of {text} {
  set words {}
  set text [string map [list "\\\n" " "] $text]
  set start 0
  set length [string length $text]
  while {$start < $length} {
    if {[string is space [string index $text $start]]} {
      incr start
      continue
    }
    set end $start
    while {$end < $length} {
      incr end
      if {($end == $length || [string is space [string index $text $end]])
          && [info complete [string range $text $start [expr {$end - 1}]]]} {
        break
      }
    }
    lappend words [string range $text $start [expr {$end - 1}]]
    set start $end
  }
  return $words
}

proc unbrace {word} {
  if {[string index $word 0] eq "\{" && [string index $word end] eq "\}"} {
    return [string range $word 1 end-1]
  }
  return $word
}

# Lines of a body, less the indent that they share
proc dedent {text} {
  set lines [split [string trim $text \n] \n]
  set indent ""
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    regexp {^[ \t]*} $line lead
    if {$indent eq "" || [string length $lead] < [string length $indent]} {
      set indent $lead
    }
  }
  return [join [lmap line $lines { string range $line [string length $indent] end }] \n]
}

# {kind text} items: comment, blank or command, a command with all its lines
proc items_of {text} {
  set items {}
  set buffer ""
  foreach line [split $text \n] {
    if {$buffer eq ""} {
      if {[string trim $line] eq ""} {
        lappend items [list blank ""]
        continue
      }
      if {[string index [string trimleft $line] 0] eq "#"} {
        lappend items [list comment [string trimleft $line]]
        continue
      }
      set buffer $line
    } else {
      append buffer \n $line
    }
    if {[info complete $buffer\n]} {
      lappend items [list command $buffer]
      set buffer ""
    }
  }
  if {$buffer ne ""} {
    error "unfinished command at the end: '[lindex [split $buffer \n] 0]'"
  }
  return $items
}

# EXPANSION
# The mode file and every project file that it sources are read as Tcl text. A
# condition that the mode settings decide is taken, with the chosen branch in place
# of the if; the source of a file outside the repository is dropped, and the
# commands that used its procedures are rewritten below. A mode setting (a set of a
# plain word, such as sdc_mode or clock_period) is dropped wherever it stands, and
# the commands that read it get its value, so the clock period is a number in the
# file. A comment block that leads straight into a command that is dropped goes
# with it, and so does one before an if whose branch emits nothing.
set settings [interp create -safe]
set lines {}
set pending {}
set arrival_variables [dict create]
set outside_sources {}
set sources {}
set setting_names {}

proc emit {text} {
  lappend ::lines {*}$::pending {*}[split $text \n]
  set ::pending {}
}

proc expand {text depth} {
  foreach item [items_of $text] {
    lassign $item kind body
    switch $kind {
      blank {
        lappend ::lines {*}$::pending ""
        set ::pending {}
      }
      comment {
        lappend ::pending $body
      }
      command {
        expand_command $body $depth
      }
    }
  }
  lappend ::lines {*}$::pending
  set ::pending {}
}

proc drop {} {
  set ::pending {}
}

proc expand_command {command depth} {
  set words [words_of $command]
  switch -- [lindex $words 0] {
    source {
      if {[llength $words] != 2} {
        error "source with options: '$command'"
      }
      set path [file normalize [file join $::root [unbrace [lindex $words 1]]]]
      if {[string first $::root/ $path] != 0} {
        lappend ::outside_sources $path
        drop
        return
      }
      lappend ::sources [string range $path [string length $::root/] end]
      set channel [open $path r]
      set text [read $channel]
      close $channel
      emit_pending_only
      expand $text [expr {$depth + 1}]
      return
    }
    set {
      if {[llength $words] == 3 && [regexp {^\[at_mean_arrival\s+(\S+)\]$} [lindex $words 2] -> clock]} {
        if {![dict exists $::means $clock]} {
          error "no arrival measured for clock $clock"
        }
        dict set ::arrival_variables [lindex $words 1] $clock
        drop
        return
      }
      if {[llength $words] == 3 && [regexp {^\w+$} [lindex $words 1]] && ![regexp {[\[\$\\]} [lindex $words 2]]} {
        $::settings eval $command
        lappend ::setting_names [lindex $words 1]
        drop
        return
      }
      if {[lindex $words 1] in $::setting_names} {
        error "'$command' sets the mode setting [lindex $words 1] to a value that is not a plain word"
      }
    }
    if {
      set branches [if_branches $words]
      if {$branches ne ""} {
        foreach {condition body} $branches {
          if {$condition eq "" || [$::settings eval [list expr $condition]]} {
            expand_branch $body $depth
            return
          }
        }
        drop
        return
      }
    }
  }
  set command [with_settings $command]
  emit [rewrite $command [words_of $command]]
}

# Each read of a mode setting, $NAME or ${NAME}, replaced by its value
proc with_settings {command} {
  foreach name [lsort -unique $::setting_names] {
    set value [$::settings eval [list set $name]]
    regsub -all {[\\&]} $value {\\&} replacement
    regsub -all [string cat {\$(\{} $name {\}|} $name {\M)}] $command $replacement command
  }
  return $command
}

proc expand_branch {body depth} {
  set held $::pending
  set ::pending {}
  set before [llength $::lines]
  expand [dedent $body] $depth
  set emitted [lsearch -all -inline -not -exact [lrange $::lines $before end] ""]
  if {[llength $emitted] == 0} {
    set ::lines [lrange $::lines 0 $before-1]
  } else {
    set ::lines [linsert $::lines $before {*}$held]
  }
}

proc emit_pending_only {} {
  lappend ::lines {*}$::pending
  set ::pending {}
}

# {condition body ...}, with an empty condition for else; empty where a condition
# needs more than the mode settings
proc if_branches {words} {
  set branches {}
  set words [lrange $words 1 end]
  while {[llength $words] > 0} {
    set condition [unbrace [lindex $words 0]]
    set words [lrange $words 1 end]
    if {[lindex $words 0] eq "then"} {
      set words [lrange $words 1 end]
    }
    if {[catch {$::settings eval [list expr $condition]}]} {
      return ""
    }
    lappend branches $condition [unbrace [lindex $words 0]]
    set words [lrange $words 1 end]
    switch -- [lindex $words 0] {
      elseif {
        set words [lrange $words 1 end]
      }
      else {
        lappend branches "" [unbrace [lindex $words 1]]
        break
      }
      "" {
        break
      }
      default {
        error "unexpected '[lindex $words 0]' in an if"
      }
    }
  }
  return $branches
}

# PORT BUDGETS
# A budget after the mean arrival M of clock C becomes one against C at the port:
# an input delay B becomes B + M, an output delay B becomes B - M
set delay_flags {-max -min -rise -fall -add_delay -clock_fall -level_sensitive -network_latency_included
  -source_latency_included}

proc rewrite {command words} {
  set uses {}
  dict for {variable clock} $::arrival_variables {
    if {[string first "\$$variable" $command] >= 0 || [string first "\${$variable}" $command] >= 0} {
      lappend uses $variable
    }
  }
  if {[llength $uses] == 0} {
    return $command
  }
  set name [lindex $words 0]
  set expand_word [lsearch -exact $words "{*}\$[lindex $uses 0]"]
  if {$name ni {set_input_delay set_output_delay} || [llength $uses] != 1 || $expand_word != 1} {
    error "cannot rewrite '$command': only set_input_delay and set_output_delay with {*}\$VARIABLE first"
  }
  set clock [dict get $::arrival_variables [lindex $uses 0]]
  set sign [expr {$name eq "set_input_delay" ? "+" : "-"}]
  set new [list $name -clock $clock]
  set rest [lrange $words 2 end]
  set delay_done 0
  while {[llength $rest] > 0} {
    set rest [lassign $rest word]
    if {$word in $::delay_flags} {
      lappend new $word
    } elseif {[string index $word 0] eq "-"} {
      error "cannot rewrite '$command': option $word"
    } elseif {!$delay_done} {
      if {![string is double -strict $word]} {
        error "cannot rewrite '$command': the delay $word is not a number"
      }
      lappend new "\[expr {$word $sign \$[arrival_name $clock]}\]"
      set delay_done 1
    } else {
      lappend new $word
    }
  }
  if {!$delay_done} {
    error "cannot rewrite '$command': no delay"
  }
  return [join $new " "]
}

proc arrival_name {clock} {
  return ${clock}_mean_arrival
}

set channel [open $mode_file r]
expand [read $channel] 0
close $channel

# Blank lines once, and none at either end
set body {}
foreach line $lines {
  if {$line eq "" && ([llength $body] == 0 || [lindex $body end] eq "")} continue
  lappend body $line
}
while {[llength $body] > 0 && [lindex $body end] eq ""} {
  set body [lrange $body 0 end-1]
}

# No trace of the sign-off procedures or the mode settings may remain
set variables [lsort -unique [concat [dict keys $arrival_variables] $setting_names]]
foreach line $body {
  if {[string index [string trimleft $line] 0] eq "#"} continue
  if {[regexp {(^|[;\[\{])\s*source\s} $line] || [regexp {\m(at_mean_arrival|mean_clock_arrival)\M} $line]} {
    error "$mode_file: '$line' still needs the sign-off procedures"
  }
  foreach variable $variables {
    if {[regexp "\\$\\\{?$variable\\M" $line]} {
      error "$mode_file: '$line' still reads \$$variable"
    }
  }
}
if {[dict size $arrival_variables] == 0} {
  error "$mode_file takes no mean clock arrival, so there is nothing to write in"
}

# CLOCK PERIODS
# Each clock's period must be a number here, since the file is read without the mode
# settings; the header states it, so the grade of a file can be read off its top
lassign $units time_unit capacitance_unit
set clock_lines {}
foreach item [items_of [join $body \n]] {
  lassign $item kind command
  set words [words_of $command]
  if {$kind ne "command" || [lindex $words 0] ne "create_clock"} continue
  set name_at [lsearch -exact $words -name]
  set period_at [lsearch -exact $words -period]
  set period [lindex $words $period_at+1]
  if {$name_at < 0 || $period_at < 0 || ![string is double -strict $period]} {
    error "$mode_file: '$command' does not give a clock name and a period as a number"
  }
  lappend clock_lines "# Clock [lindex $words $name_at+1] with a period of $period $time_unit."
}
if {[llength $clock_lines] == 0} {
  error "$mode_file creates no clock"
}

# HEADER
set def_sha [lindex [exec sha256sum $def_file] 0]
set commit [exec git rev-parse --short HEAD]
set header_lines [list \
  "# Generated by $script from $mode_file ([join $sources {, }]); do not edit." \
  "# Layout $def_file, sha256 $def_sha, commit $commit." \
  {*}$clock_lines \
  "# Mean clock arrivals measured on that layout and its SPEF by scripts/handoff_arrival.tcl." \
  "# Set corner to [join [lrange $corners 0 end-1] {, }] or [lindex $corners end] before reading this file." \
  "" \
  "# CORNER" \
  "# The project's port budgets count from the mean clock arrival M at the block's" \
  "# registers, taken on the routed layout at each corner. Here they count from the" \
  "# clock at the block's port: an input delay of B ps after M is written B + M, and" \
  "# an output delay of B ps before the capture at M is written B - M." \
  "if {!\[info exists corner\] || \$corner ni {$corners}} {" \
  "    error \"set corner to one of $corners before reading this SDC\"" \
  "}" \
]
foreach clock [lsort [dict keys $means]] {
  set values [concat {*}[lmap corner $corners { list $corner [format %.1f [dict get $means $clock $corner]] }]]
  lappend header_lines "set [arrival_name $clock] \[dict get {$values} \$corner\]"
}
lappend header_lines "set_units -time $time_unit -capacitance $capacitance_unit" ""

set trailer_lines {
  ""
  "# PROPAGATED CLOCK"
  "# The budgets count from the clock at the port, so the block's own insertion must"
  "# be timed: the clock is propagated, as the routed layout was timed."
  "set_propagated_clock \[all_clocks\]"
}

file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts $channel [join [concat $header_lines $body $trailer_lines] \n]
close $channel
puts "handoff sdc: wrote $out_file from $mode_file, [llength $outside_sources] outside file left out"
