source flow/corners.tcl

set results $::env(RESULTS_DIR)
read_physical
read_corners SS

# A constraint that names nothing stops the flow: OpenSTA only warns.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
  if {$unmatched} {
    utl::error FLW 1 "$sdc names $unmatched objects that do not exist"
  }
}

proc load_stage {db} {
  read_db $::env(RESULTS_DIR)/$db
  read_constraints constraints/func.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Unconstrained endpoints stop the flow as well.
proc check_constraints {} {
  set report $::env(RESULTS_DIR)/logs/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops > $report
  set lines [llength [lsearch -all -regexp [split [read [set file [open $report]]] "\n"] {\S}]]
  close $file
  if {$lines} {
    utl::error FLW 2 "check_setup reports $lines lines, see $report"
  }
}

# Every supply pin, of new buffers too, must be on its net.
proc check_supplies {} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 20 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
