# Scan chain trace of a netlist

set kit_dir [file normalize $::env(KIT_DIR)]
set netlists $::env(SCAN_NETLISTS)
set top $::env(SCAN_TOP)
set out_dir [file normalize $::env(SCAN_OUT)]
file mkdir $out_dir

# Read the cells and the netlists, flattening every level below the top
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit_dir/lef/fakeram_256x64.lef
foreach netlist $netlists {
  puts "scan: reading $netlist"
  read_verilog $netlist
}
link_design $top
set block [ord::get_db_block]
puts "scan: $top linked flat, [llength [$block getInsts]] instances"

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# Follow a net through buffers and inverters to the scan inputs and scan
# outputs that it reaches. Each target comes with the inversion on the way.
proc scan_targets {net} {
  set targets {}
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend targets [list port $index $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [master_of $iterm]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend targets [list flop [$iterm getInst] $inverted]
      } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
        }
      }
    }
  }
  return $targets
}

# Trace the port behind a flop's pin back through clock gates and buffers
proc driving_port {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "inverted [$bterm getName]" : [$bterm getName]}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    set master [master_of $driver]
    switch -regexp -matchvar kind $master {
      {^ICG} {set input CLK}
      {^(BUF|HB)} {set input A}
      {^INV} {set input A; set inverted [expr {!$inverted}]}
      default {return "gate $master"}
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return "too deep"
}

# Find the chains from their ports
set chains {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  error "scan: $top has no scan_in port"
}
if {[lindex $chains end] != [llength $chains] - 1} {
  error "scan: scan_in indices of $top are not 0 to [expr {[llength $chains] - 1}]"
}

# Walk each chain from scan_in to scan_out
set errors 0
set chained {}
set table {}
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inverted 0
  set clocks {}
  set enables {}
  set first ""
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      set names [lmap target $targets {
        expr {[lindex $target 0] eq "flop" ? [[lindex $target 1] getName] : "scan_out\[[lindex $target 1]\]"}
      }]
      set end "net [$net getName] reaches [llength $targets] scan inputs ($names)"
      break
    }
    lassign [lindex $targets 0] kind target path_inverted
    set inverted [expr {$inverted ^ $path_inverted}]
    if {$kind eq "port"} {
      set end "scan_out\[$target\]"
      break
    }
    set name [$target getName]
    if {[dict exists $chained $name]} {
      set end "loop at $name"
      break
    }
    dict set chained $name $chain
    incr length
    if {$first eq ""} {
      set first $name
    }
    set last $name
    dict incr clocks [driving_port $target CLK]
    dict incr enables [driving_port $target SE]

    # Each scan flop has only QN, so every flop inverts
    set inverted [expr {!$inverted}]
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "$name has no QN net"
    }
  }
  set clock [lindex [dict keys $clocks] 0]
  set status ok
  if {$end ne "scan_out\[$chain\]"} {
    set status "broken after $length flops: $end"
  } elseif {[dict size $clocks] != 1} {
    set status "mixes clocks: $clocks"
  } elseif {$clock ni {clk mac_clk}} {
    set status "clocked by $clock"
  } elseif {$length == 0} {
    set status "holds no flop"
  }
  if {$status ne "ok"} {
    incr errors
  }
  puts [format "scan: chain %2d  %-8s %5d flops  %-12s %s" $chain $clock $length \
    [expr {$inverted ? "inverting" : "in phase"}] [expr {$status eq "ok" ? "$first .. $last" : "ERROR $status"}]]
  lappend table [list $chain $clock $length $inverted [dict keys $enables] $first $last]
}

# Check that every flop is a scan flop and sits on a chain
set scan_flops 0
set missing {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend missing [$inst getName]
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
puts "scan: [dict size $chained] of $scan_flops scan flops on the chains"
if {[llength $missing] > 0} {
  puts "scan: ERROR [llength $missing] scan flops on no chain, first [lrange $missing 0 4]"
  incr errors
}
if {[llength $plain] > 0} {
  puts "scan: ERROR [llength $plain] flops or latches without scan, first [lrange $plain 0 4]"
  incr errors
}

# Write the chain table for the bench
set chain_count [llength $table]
set file [open $out_dir/chains.svh w]
puts $file "// Chains of $top, written by tb/scan/chains.tcl"
puts $file "localparam int CHAINS = $chain_count;"

# Packed vectors list chain 0 last
set reversed [lreverse $table]
puts $file "localparam logic \[16*CHAINS-1:0\] LENGTHS = {[join [lmap row $reversed {format "16'd%d" [lindex $row 2]}] {, }]};"
puts $file "localparam logic \[CHAINS-1:0\] INVERTED = $chain_count'b[join [lmap row $reversed {lindex $row 3}] {}];"
puts $file "localparam logic \[CHAINS-1:0\] ON_MAC_CLK = $chain_count'b[join [lmap row $reversed {expr {[lindex $row 1] eq "mac_clk"}}] {}];"
close $file

# Write the instance with every other input held low
set widths {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    if {![dict exists $widths $base] || [dict get $widths $base] <= $index} {
      dict set widths $base [expr {$index + 1}]
    }
    dict set directions $base [$bterm getIoType]
  } else {
    dict set widths $name 0
    dict set directions $name [$bterm getIoType]
  }
}
set connections {}
foreach base [lsort [dict keys $widths]] {
  if {$base in {clk mac_clk rst_n mac_rst_n scan_en scan_in scan_out}} {
    lappend connections "    .$base ($base)"
  } elseif {[dict get $directions $base] eq "INPUT"} {
    lappend connections "    .$base ('0)"
  } else {
    lappend connections "    .$base ()"
  }
}
set file [open $out_dir/dut.svh w]
puts $file "// Instance of $top, written by tb/scan/chains.tcl"
puts $file "logic \[[expr {$chain_count - 1}]:0\] scan_in;"
puts $file "logic \[[expr {$chain_count - 1}]:0\] scan_out;"
puts $file "$top dut ("
puts $file [join $connections ",\n"]
puts $file ");"
close $file

# Write the chain list for the hand-off, one line a chain
set file [open $out_dir/chains.txt w]
set sources [join [lmap netlist $netlists {file tail $netlist}] {, }]
puts $file "# Scan chains of $top, traced by tb/scan/chains.tcl from $sources"
puts $file "# Every scan flop shifts while its enable is 1 and passes its bit on inverted, so a chain"
puts $file "# with an odd count of inversions gives at scan_out the complement of what entered (inverted)."
puts $file "# chain scan_in scan_out clock flops scan_out_phase scan_enable first_flop last_flop"
foreach row $table {
  lassign $row chain clock length inverted enables first last
  set enables [lmap enable $enables {string map {{ } _} $enable}]
  set enables [expr {[llength $enables] ? [join $enables ,] : "-"}]
  puts $file [format "%d scan_in\[%d\] scan_out\[%d\] %s %d %s %s %s %s" $chain $chain $chain \
    [string map {{ } _} $clock] $length [expr {$inverted ? "inverted" : "in_phase"}] $enables \
    [expr {$first eq "" ? "-" : $first}] [expr {$last eq "" ? "-" : $last}]]
}
close $file

if {$errors > 0} {
  puts "scan: FAIL, $errors chain errors"
  exit 1
}
puts "scan: $chain_count chains traced, table in $out_dir/chains.svh"
