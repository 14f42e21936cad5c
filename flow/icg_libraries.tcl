# The clock arc of the ICG holds only "when" ENA or SE is 1. OpenSTA reads
# that condition with scan_en held at 1 as a gate that passes no edge, and
# leaves every register behind the AXI clock gate unclocked in shift. These
# sessions read copies of the flop libraries without the condition, which is
# how the sign-off run's timing reads them too.
proc read_cell_libraries {flavours corner folder} {
  file mkdir $folder
  foreach lib [concat [cell_libraries $flavours $corner] [macro_libraries]] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set file [open $lib]
      set text [read $file]
      close $file
      if {![regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]} {
        utl::error FLW 46 "no ICG clock condition found in $lib"
      }
      set lib $folder/[file tail $lib]
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
    }
    read_liberty $lib
  }
}
