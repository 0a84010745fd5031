# Count the nets whose wires differ between the release database and the ECO
# database (RELEASE_DB, ECO_DB), and write their names to WIRE_REPORT

source [file join [file dirname [info script]] patch.tcl]

proc shape_text {wire} {
  set text {}
  foreach item [wire_shapes $wire] {
    lassign $item kind object
    lappend text [concat $kind [$object getName] [lrange $item 2 end]]
  }
  return [lsort $text]
}

proc net_wires {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set wires {}
  foreach net [[[$db getChip] getBlock] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    dict set wires [$net getName] [expr {$wire eq "NULL" ? "" : [shape_text $wire]}]
  }
  return $wires
}

set release [net_wires $::env(RELEASE_DB)]
set eco [net_wires $::env(ECO_DB)]
set same 0
set changed {}
set new {}
dict for {name text} $eco {
  if {![dict exists $release $name]} {
    lappend new $name
  } elseif {[dict get $release $name] eq $text} {
    incr same
  } else {
    lappend changed $name
  }
}
set gone [llength [lmap name [dict keys $release] {if {[dict exists $eco $name]} continue; set name}]]
set file [open $::env(WIRE_REPORT) w]
puts $file "release_nets_same_wires $same"
puts $file "release_nets_new_wires [llength $changed]"
puts $file "new_nets [llength $new]"
puts $file "release_nets_gone $gone"
foreach name [lsort $changed] {
  puts $file "changed $name"
}
close $file
puts "wire_changes: $same release nets keep their wires, [llength $changed] have new wires,\
  [llength $new] new nets, $gone gone"
