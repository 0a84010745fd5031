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

# Collect the netlists, DEF files and views, searching folders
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
    } elseif {[regexp {\.(v|sv|def|lef|lib|spef)(\.gz)?$} $entry]} {
      lappend files $entry
    }
  }
  return $files
}

set files {}
foreach path $argv {
  set found [design_files $path]
  if {[llength $found] == 0} {
    puts stderr "withdrawn: FAIL: $path holds no netlist, DEF or view"
    exit 1
  }
  lappend files {*}$found
}
if {[llength $files] == 0} {
  puts stderr "withdrawn: FAIL: no netlist or DEF found in $argv"
  exit 1
}

# Look for the shape as a whole word: an instance, a module or a component
set hits 0
foreach file $files {
  if {[string match *.gz $file]} {
    set channel [open "| gzip -dc [list $file]"]
  } else {
    set channel [open $file]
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
