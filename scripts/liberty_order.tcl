# Liberty of write_timing_model with its timing groups sorted

proc liberty_order_fail {path message} {
  error "liberty_order: FAIL: $path: $message"
}

# Read the file as a tree of groups. A group is {group NAME HEADER
# CHILDREN CLOSE}, any other statement {line TEXT}. A line that ends in a
# backslash continues on the next.
proc liberty_order_parse {path text} {
  set stack [list [list root 0 {}]]
  set statement ""
  set first_line 0
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if {$statement eq ""} {
      set first_line $number
      set statement $line
    } else {
      append statement "\n" $line
    }
    if {[string index [string trimright $line] end] eq "\\"} {
      continue
    }

    # Hide quoted text, then look at the braces that are left
    if {[regexp -all {"} $statement] % 2 != 0} {
      liberty_order_fail $path "line $first_line: unterminated string"
    }
    regsub -all {"[^"]*"} $statement {""} bare
    set bare [string trim $bare]
    set opens [regexp -all {\{} $bare]
    set closes [regexp -all {\}} $bare]
    if {$opens == 1 && $closes == 0 && [string index $bare end] eq "\{"} {
      if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s*\(} $bare -> name]} {
        liberty_order_fail $path "line $first_line: group without a name: $bare"
      }
      lappend stack [list $name $statement {} $first_line]
    } elseif {$opens == 0 && $closes == 1 && $bare eq "\}"} {
      if {[llength $stack] < 2} {
        liberty_order_fail $path "line $first_line: closing brace outside every group"
      }
      lassign [lindex $stack end] name header children
      set stack [lrange $stack 0 end-1]
      set parent [lindex $stack end]
      lset parent 2 [concat [lindex $parent 2] [list [list group $name $header $children $statement]]]
      lset stack end $parent
    } elseif {$opens == 0 && $closes == 0} {
      set frame [lindex $stack end]
      lset frame 2 [concat [lindex $frame 2] [list [list line $statement]]]
      lset stack end $frame
    } else {
      liberty_order_fail $path "line $first_line: cannot parse: $bare"
    }
    set statement ""
  }
  if {$statement ne ""} {
    liberty_order_fail $path "line $first_line: continuation at the end of the file"
  }
  if {[llength $stack] != 1} {
    liberty_order_fail $path "[expr {[llength $stack] - 1}] groups are not closed\
      (innermost [lindex $stack end 0] at line [lindex $stack end 3])"
  }

  # Require one library group and nothing else but blank lines
  set libraries 0
  foreach item [lindex $stack 0 2] {
    if {[lindex $item 0] eq "group" && [lindex $item 1] eq "library"} {
      incr libraries
    } elseif {[lindex $item 0] ne "line" || [string trim [lindex $item 1]] ne ""} {
      liberty_order_fail $path "text outside the library group: [string range [lindex $item end] 0 60]"
    }
  }
  if {$libraries != 1} {
    liberty_order_fail $path "$libraries library groups"
  }
  return [lindex $stack 0 2]
}

proc liberty_order_text {item} {
  if {[lindex $item 0] eq "line"} {
    return [lindex $item 1]
  }
  lassign $item kind name header children close
  set lines [list $header]
  foreach child $children {
    lappend lines [liberty_order_text $child]
  }
  lappend lines $close
  return [join $lines "\n"]
}

# Sort the timing groups of every group on their whole text, in the places
# where timing groups stand, and leave every other statement where it is
proc liberty_order_sort {items count_var} {
  upvar $count_var count
  set slots {}
  set timing {}
  set sorted_items {}
  foreach item $items {
    if {[lindex $item 0] eq "group"} {
      lset item 3 [liberty_order_sort [lindex $item 3] count]
      if {[lindex $item 1] eq "timing"} {
        lappend slots [llength $sorted_items]
        lappend timing [list [liberty_order_text $item] $item]
      }
    }
    lappend sorted_items $item
  }
  foreach slot $slots entry [lsort -index 0 $timing] {
    lset sorted_items $slot [lindex $entry 1]
  }
  incr count [llength $slots]
  return $sorted_items
}

# Rewrite PATH in place, after checking that the sorted text holds exactly
# the lines of the written one
proc sort_liberty_timing {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set final_newline [expr {[string index $text end] eq "\n"}]
  if {$final_newline} {
    set text [string range $text 0 end-1]
  }

  set items [liberty_order_parse $path $text]
  set count 0
  set items [liberty_order_sort $items count]
  if {$count == 0} {
    liberty_order_fail $path "no timing groups"
  }
  set sorted [join [lmap item $items {liberty_order_text $item}] "\n"]
  if {[string length $sorted] != [string length $text]
      || [lsort [split $sorted "\n"]] ne [lsort [split $text "\n"]]} {
    liberty_order_fail $path "the sorted text does not hold the same lines"
  }

  set channel [open $path w]
  puts -nonewline $channel $sorted
  if {$final_newline} {
    puts -nonewline $channel "\n"
  }
  close $channel
  puts "liberty_order: $path: $count timing groups sorted"
}
