source flow/libraries.tcl

# MESSAGES
suppress_message ODB 394
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

# TECHNOLOGY, CELLS AND MACROS
proc read_physical {} {
  read_lef $::env(LEF_DIR)/asap7_tech_1x_201209.lef
  foreach lef [concat [cell_lefs $::env(PLACE_VTS)] [macro_lefs]] {
    read_lef $lef
  }
}

# The clock arc of the ICG holds only "when" ENA or SE is 1. OpenSTA reads
# that condition with scan_en held at 1 as a gate that passes no edge, and
# leaves every register behind the AXI clock gate unclocked in shift. Every
# session reads copies of the flop libraries without the condition, which
# is how the sign-off run's timing reads them too.
proc timing_library {lib folder} {
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set copy $folder/[file tail $lib]
  if {[file exists $copy]} {
    return $copy
  }
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]} {
    utl::error FLW 46 "no ICG clock condition found in $lib"
  }
  file mkdir $folder
  set partial $copy.[pid]
  set file [open $partial w]
  puts -nonewline $file $text
  close $file
  file rename -force $partial $copy
  return $copy
}

# CORNERS
# One corner is loaded without a name. Several get a scene each, named as
# given (ss, ff).
proc read_corners {corners} {
  set ::corners $corners
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set folder $::env(RESULTS_DIR)/lib_icg/[string toupper $corner]
    foreach lib [concat [cell_libraries $::env(PLACE_VTS) [string toupper $corner]] [macro_libraries]] {
      set lib [timing_library $lib $folder]
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# PARASITICS, THEN CONSTRAINTS
# The port delays refer to the register nearest the mean clock arrival,
# which at_mean_arrival picks when the constraints are read. The wires come
# first, so that the pick is made on them as in sign-off. An estimate needs
# the clocks defined, so the constraints are read on both sides of it.
proc read_timing {sdc wires} {
  set ::clock_tree_built 1
  switch -- $wires {
    placement -
    global_routing {
      read_sdc $sdc
      estimate_parasitics -$wires
    }
    default {
      if {[llength $::corners] > 1} {
        foreach corner $::corners {
          read_spef -corner $corner $wires
        }
      } else {
        read_spef $wires
      }
    }
  }
  read_sdc $sdc
}

# FUNCTIONAL MODE IN THE FLOW
# With SS and FF loaded together, OpenSTA gives axi_clk the source latency
# of the other corner: on the first balanced tree its registers read 57 ps
# late at FF and 44 ps early at SS, where one-corner sessions read them
# within 6 ps of the core registers. The flow's sessions therefore read the
# functional constraints without the generated clock (see the AXI clock in
# func.sdc), chosen before any port delay is set, since OpenSTA can neither
# delete that clock under its port delays nor unset a delay with a
# reference pin. A session that must see axi_clk, as sign-off does, sets
# this to 0 and loads one corner.
set ::flow_axi_on_clk 1
