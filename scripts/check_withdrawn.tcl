#!/usr/bin/env tclsh
# Withdrawn SRAM shape check

set shape fakeram_256x128
if {[info exists ::env(WITHDRAWN_SHAPE)]} {
  set shape $::env(WITHDRAWN_SHAPE)
}
if {[llength $argv] == 0} {
  puts stderr "usage: check_withdrawn.tcl FILE_OR_FOLDER..."
  exit 2
}

# Collect the netlists, DEF files, views and layouts, searching folders
proc design_files {path} {
  if {[file isfile $path]} {
    return [list $path]
  }
  if {![file isdirectory $path]} {
    puts stderr "withdrawn: FAIL: $path does not exist"
    exit 1
  }
  set files {}
  foreach entry [lsort [glob -nocomplain -directory $path *]] {
    if {[file isdirectory $entry]} {
      lappend files {*}[design_files $entry]
    } elseif {[regexp {\.(v|sv|def|lef|lib|spef|gds)(\.gz)?$} $entry]} {
      lappend files $entry
    }
  }
  return $files
}

set files {}
foreach path $argv {
  set found [design_files $path]
  if {[llength $found] == 0} {
    puts stderr "withdrawn: FAIL: $path holds no netlist, DEF, view or layout"
    exit 1
  }
  lappend files {*}$found
}
if {[llength $files] == 0} {
  puts stderr "withdrawn: FAIL: no netlist or DEF found in $argv"
  exit 1
}

# Search a GDS stream for the shape as a whole name. Structure and reference
# names are stored as ASCII after a binary record header and padded with a
# zero byte, so a name is bounded by bytes that cannot be part of it. The
# stream must open with a HEADER record and close with ENDLIB, or it was not
# read through.
proc gds_hits {file channel shape} {
  fconfigure $channel -translation binary
  if {[read $channel 4] ne "\x00\x06\x00\x02"} {
    puts stderr "withdrawn: FAIL: $file is not a GDS stream"
    exit 1
  }
  set size [string length $shape]
  set hits 0
  set carry ""
  set last ""
  set position 4
  while {1} {
    set data [read $channel 4194304]
    set at_end [eof $channel]
    set last [string range $last$data end-4095 end]
    set text $carry$data
    set start [expr {$carry eq "" ? 0 : 1}]
    while {[set index [string first $shape $text $start]] >= 0} {
      set after [expr {$index + $size}]
      if {$after >= [string length $text] && !$at_end} {
        break
      }
      set before [expr {$index == 0 ? "" : [string index $text [expr {$index - 1}]]}]
      if {![regexp {[A-Za-z0-9_]} $before] && ![regexp {[A-Za-z0-9_]} [string index $text $after]]} {
        incr hits
        if {$hits <= 20} {
          puts "withdrawn: $file: byte [expr {$position - [string length $carry] + $index}]: name $shape"
        }
      }
      set start [expr {$index + 1}]
    }
    set position [expr {$position + [string length $text] - [string length $carry]}]
    if {$at_end} {
      break
    }
    set carry [string range $text end-$size end]
  }
  set end [string last "\x00\x04\x04\x00" $last]
  if {$end < 0 || [string trim [string range $last [expr {$end + 4}] end] "\x00"] ne ""} {
    puts stderr "withdrawn: FAIL: $file does not end with an ENDLIB record"
    exit 1
  }
  return $hits
}

# Look for the shape as a whole word: an instance, a module or a component
set hits 0
foreach file $files {
  if {[string match *.gz $file]} {
    set channel [open "| gzip -dc [list $file]"]
  } else {
    set channel [open $file]
  }
  if {[regexp {\.gds(\.gz)?$} $file]} {
    set found [gds_hits $file $channel $shape]
    close $channel
    if {$found > 0} {
      puts "withdrawn: $file names $shape $found times"
    } else {
      puts "withdrawn: $file is clean"
    }
    incr hits $found
    continue
  }
  set number 0
  set found 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string first $shape $line] < 0} {
      continue
    }
    if {![regexp "(^|\[^A-Za-z0-9_\])${shape}(\[^A-Za-z0-9_\]|\$)" $line]} {
      continue
    }
    incr found
    if {$found <= 20} {
      puts "withdrawn: $file:$number: [string trim $line]"
    }
  }
  close $channel
  if {$found > 0} {
    puts "withdrawn: $file names $shape on $found lines"
  } else {
    puts "withdrawn: $file is clean"
  }
  incr hits $found
}

if {$hits > 0} {
  puts stderr "withdrawn: FAIL: $shape is named $hits times"
  exit 1
}
puts "withdrawn: PASS, [llength $files] files hold no $shape"
