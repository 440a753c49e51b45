# Common setup of the place and route stages

source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PNR_PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)

proc platform_file {pattern} {
  set files [glob -nocomplain [file join $::platform_dir $pattern]]
  if {[llength $files] != 1} {
    error "expected one file for $pattern in $::platform_dir, found [llength $files]"
  }
  return [lindex $files 0]
}

proc vt_tag {vt} {
  return [string map {LVT L SLVT SL RVT R} $vt]
}

proc read_lefs {} {
  read_lef [platform_file lef/asap7_tech_1x_201209.lef]
  foreach vt $::vt_names {
    read_lef [platform_file lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef]
  }
  foreach macro $::macro_masters {
    read_lef [platform_file lef/$macro.lef]
  }
}

# Read the slow corner only, since every stage here repairs and reports setup at SS.
proc read_slow_libs {} {
  source [platform_file liberty_suppressions.tcl]
  foreach vt $::vt_names {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [platform_file lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
  }
  foreach macro $::macro_masters {
    read_liberty [platform_file lib/NLDM/$macro.lib*]
  }
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read every SDC so that a pattern matching nothing stops the stage.
proc read_constraints {} {
  foreach sdc $::env(PNR_SDC) {
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$status} {
      error "reading $sdc failed: $message"
    }
    if {[regexp -line {^.*(not found|no objects|matched no).*$} $log line]} {
      error "constraint in $sdc matches nothing: $line"
    }
  }
}
