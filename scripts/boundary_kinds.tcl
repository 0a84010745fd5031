#!/usr/bin/env tclsh
# Slice pin slacks by kind, views against flat

proc fail {message} {
  puts "boundary_kinds: FAIL: $message"
  exit 1
}

if {[llength $argv] != 3} {
  fail "usage: boundary_kinds.tcl VIEWS_PINS FLAT_PINS TABLE"
}
lassign $argv views_file flat_file table_file

# Kinds of slice pin by name
set kinds {
  "record broadcast" {bc_code* bc_slot* bc_valid}
  "pending bits" {bc_pending*}
  "port enables" {bc_port_en*}
  "segment select" {seg_sel*}
  "segment report" {seg_done*}
  "corrector events" {ecc_*}
  "egress ready" {egr_ready*}
  "egress copy" {egr_valid* egr_data*}
  "credit return" {crd_*}
  "scan in" {scan_in*}
  "scan out" {scan_out*}
  "scan enable" {scan_en}
  "reset" {rst_n mac_rst_n}
}

proc kind_of {name} {
  foreach {kind patterns} $::kinds {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $kind
      }
    }
  }
  return other
}

# Header values of a file of pin slacks
set header_values {session {views flat} corner {slow typical fast} check {setup hold}}

# Read one session's file of pin slacks
proc read_pins {path} {
  if {![file isfile $path]} {
    fail "$path does not exist"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set header {}
  set slacks {}
  set number 0
  foreach line $lines {
    incr number
    if {$line eq ""} {
      continue
    }
    if {[regexp {^(session|corner|check) (\S+)$} $line -> key value] && $value in [dict get $::header_values $key]} {
      dict set header $key $value
    } elseif {[regexp {^reference (\S+) (\S+)$} $line -> clock pin]} {
      dict set header reference $clock $pin
    } elseif {[regexp {^pin (u_slice_[0-9]+) (\S+) (input|output) (INF|-?[0-9]+(?:\.[0-9]+)?)$} $line -> instance name \
        direction slack]} {
      if {[dict exists $slacks $instance/$name]} {
        fail "$path:$number: $instance/$name appears twice"
      }
      dict set slacks $instance/$name $slack
    } else {
      fail "$path:$number: cannot parse \"$line\""
    }
  }
  foreach key {session corner check} {
    if {![dict exists $header $key]} {
      fail "$path has no $key line"
    }
  }
  if {![dict size $slacks]} {
    fail "$path lists no pin"
  }
  puts "boundary_kinds: read [dict size $slacks] pins of the [dict get $header session] session from $path"
  return [list $header $slacks]
}

lassign [read_pins $views_file] views_header views
lassign [read_pins $flat_file] flat_header flat
if {[dict get $views_header session] ne "views" || [dict get $flat_header session] ne "flat"} {
  fail "$views_file must come from the views session and $flat_file from the flat session"
}
foreach key {corner check} {
  if {[dict get $views_header $key] ne [dict get $flat_header $key]} {
    fail "the views session has $key [dict get $views_header $key] and the flat session [dict get $flat_header $key]"
  }
}
set corner [dict get $views_header corner]
set check [dict get $views_header check]

# Match the pins of the two sessions
set missing {}
foreach {one other label} [list $views $flat "flat session" $flat $views "views session"] {
  foreach pin [dict keys $one] {
    if {![dict exists $other $pin]} {
      lappend missing "$pin is missing in the $label"
    }
  }
}
if {[llength $missing]} {
  foreach line [lrange $missing 0 9] {
    puts "boundary_kinds: $line"
  }
  fail "pins in one session's file only: [llength $missing]"
}

# Take the widest difference of each kind, views minus flat
set rows {}
set one_sided {}
set count {}
set untimed {}
dict for {pin view_slack} $views {
  set kind [kind_of [lindex [split $pin /] 1]]
  set flat_slack [dict get $flat $pin]
  dict incr count $kind
  if {$view_slack eq "INF" || $flat_slack eq "INF"} {
    dict incr untimed $kind
    if {$view_slack ne $flat_slack} {
      lappend one_sided "$pin views $view_slack flat $flat_slack"
    }
    continue
  }
  set difference [expr {$view_slack - $flat_slack}]
  if {![dict exists $rows $kind] || $difference > [lindex [dict get $rows $kind] 0]} {
    dict set rows $kind [list $difference $pin $view_slack $flat_slack]
  }
}

# Write the table
set output [open $table_file w]
set corner_name [dict get {slow SS typical TT fast FF} $corner]
set lines [list "$check at $corner_name, slack in ps, difference views minus flat (positive where the views are kinder)" \
  "the worst pin of a kind is the one where the views are kindest"]
foreach header [list $views_header $flat_header] {
  if {[dict exists $header reference]} {
    dict for {clock pin} [dict get $header reference] {
      lappend lines "[dict get $header session] session reference $clock $pin"
    }
  }
}
lappend lines [format "%-18s %5s %8s  %-30s %9s %9s %10s" kind pins untimed "worst pin" views flat difference]
foreach kind [concat [dict keys $kinds] other] {
  if {![dict exists $count $kind]} {
    continue
  }
  set untimed_count [expr {[dict exists $untimed $kind] ? [dict get $untimed $kind] : 0}]
  if {[dict exists $rows $kind]} {
    lassign [dict get $rows $kind] difference pin view_slack flat_slack
    lappend lines [format "%-18s %5d %8d  %-30s %9.1f %9.1f %+10.1f" $kind [dict get $count $kind] $untimed_count \
      $pin $view_slack $flat_slack $difference]
  } else {
    lappend lines [format "%-18s %5d %8d  %-30s %9s %9s %10s" $kind [dict get $count $kind] $untimed_count \
      none - - -]
  }
}
foreach line $one_sided {
  lappend lines "timed in one session only: $line"
}
foreach line $lines {
  puts $output $line
  puts "boundary_kinds: $line"
}
close $output
puts "boundary_kinds: wrote $table_file"
