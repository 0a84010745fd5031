# Stage set-up for the OpenROAD steps

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set kit_dir [file normalize $::env(KIT_DIR)]
set stage_dir [file normalize $::env(STAGE_DIR)]
set sdc_file [file normalize $::env(SDC_FILE)]
set_thread_count $::env(THREADS)
file mkdir $stage_dir/reports

# Cell flavours, LVT first, and the macros of the level
set cell_flavours {L R SL}
set macro_masters {fakeram_256x64}

# Timing corners: slow for setup, fast for hold
set corner_suffix {slow SS fast FF}

proc read_kit_lefs {} {
  global kit_dir cell_flavours macro_masters
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $cell_flavours {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $kit_dir/lef/$master.lef
  }
}

# Read both corners. The SRAM has only a typical view, so the same file
# serves both corners and gets the wider derate.
proc read_kit_liberty {} {
  global kit_dir cell_flavours macro_masters corner_suffix
  source $kit_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $corner_suffix]
  dict for {corner suffix} $corner_suffix {
    foreach flavour $cell_flavours {
      set vt ${flavour}VT
      set lib $kit_dir/lib/NLDM
      read_liberty -corner $corner $lib/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
      read_liberty -corner $corner $lib/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $kit_dir/lib/NLDM/$master.lib
    }
  }
}

# Derates, constraints, wire parasitics and cells barred from repair
proc read_timing_setup {} {
  global sdc_file kit_dir macro_masters

  # Apply the OCV derates ahead of the SDC, which may restate them
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach master $macro_masters {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
  }

  # Keep the reader's messages for check_design
  global sdc_messages
  utl::teeStringBegin
  read_sdc $sdc_file
  set sdc_messages [utl::teeStringEnd]
  source $kit_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDFL* DFFL*}
}

# Read a stage's database, with the libraries and constraints unless the
# step works on the layout alone
proc load_stage {name {timing with_timing}} {
  global stage_dir
  puts "stage: load $name.odb"
  read_db $stage_dir/$name.odb
  if {$timing eq "with_timing"} {
    read_kit_liberty
    read_timing_setup
  }
}

# Write through a temporary file, so that a failed step leaves no database
proc save_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb.partial
  file rename -force $stage_dir/$name.odb.partial $stage_dir/$name.odb
  puts "stage: saved $name.odb"
}

# Cells, area and threshold-voltage mix of the standard cells
proc report_cell_mix {title} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set macro_area 0.0
  array set flavour_count {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $inst_area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    incr cells
    set area [expr {$area + $inst_area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      incr flavour_count($flavour)
    }
  }
  set slvt_pct [expr {$cells ? 100.0 * $flavour_count(SL) / $cells : 0.0}]
  puts [format "%s: cells %d, cell area %.1f um2, macro area %.1f um2" $title $cells $area $macro_area]
  puts [format "%s: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $title \
    $flavour_count(L) $flavour_count(R) $flavour_count(SL) $slvt_pct]
  return [list cells $cells area $area macro_area $macro_area slvt_pct $slvt_pct]
}

# Worst and total negative slack in ps: setup at the slow corner, hold at the fast one
proc report_slack {title} {
  set figures {}
  foreach {corner check name} {slow max setup fast min hold} {
    set scene [sta::find_scene $corner]
    set worst [expr {1e12 * [sta::worst_slack_scene $scene $check]}]
    set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]
    puts [format "%s: %s at %s, worst %.1f ps, total %.1f ps" $title $name $corner $worst $total]
    dict set figures ${name}_wns_ps $worst
    dict set figures ${name}_tns_ps $total
  }
  return $figures
}

# Stop on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin
proc check_design {} {
  global sdc_messages
  set block [ord::get_db_block]
  set problems {}

  foreach line [split $sdc_messages "\n"] {
    if {[string match {*WARNING STA-*not found*} $line]} {
      lappend problems "constraint matches nothing: $line"
    }
  }
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops]} {
    lappend problems "check_setup reports unconstrained or unclocked logic"
  }

  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
          || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro [$inst getName] is unplaced or outside the core"
      }
      foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
          lappend problems "macros [$inst getName] and [$other getName] overlap"
        }
      }
      lappend macros $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }

  foreach problem [lrange $problems 0 19] {
    puts "check_design: $problem"
  }
  if {[llength $problems] > 0} {
    error "check_design: [llength $problems] problems"
  }
  puts "check_design: constraints, macros and supplies are clean"
}
