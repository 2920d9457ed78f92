# The kit's SEQ views put 'when : "(ENA) + (!ENA * SE)"' on the clock gates' CLK to GCLK
# arcs, so with scan_en held at 1 OpenSTA passes no rising edge through an ICG. In run
# release-1.2d the 2,092 registers behind the top's clock gates then had no clock in
# shift mode, the port budgets were referred to a register 14.1 ps early, and a hold
# check read -13.54 ps at g_tile[7].u_tile/scan_in[2] where sign-off read +0.59. Sign-off
# reads the SEQ views without that condition, and so do the project's one-corner checks.
# Each session writes its own copies, since the route ECO checks the modes side by side
# and a copy read while another session writes it fails to parse.
proc read_fast_liberty {libs copies} {
  file mkdir $copies
  foreach lib $libs {
    if {[string match *SEQ* [file tail $lib]]} {
      set copy [file join $copies [file rootname [file tail [regsub {\.gz$} $lib {}]]].lib]
      set channel [open [expr {[string match *.gz $lib] ? "|gzip -dc $lib" : $lib}]]
      set text [read $channel]
      close $channel
      set count [regsub -all {(timing_type : combinational_(?:rise|fall);\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
      if {!$count} {
        error "read_fast_liberty: [file tail $lib] has no clock gate arc with the enable condition"
      }
      set channel [open $copy w]
      puts -nonewline $channel $text
      close $channel
      puts "[file tail $lib] read without the clock gates' enable condition on $count arcs"
      set lib $copy
    }
    read_liberty $lib
  }
}
