# Scratch route of the clock trunks, on a database that flow/trunk_route.py prepares
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(TRUNK_SCRATCH)
# The SDC cannot be read here, since most ports went with their nets. Global routing finds
# the trunks by their CLOCK signal type, which the tree stage set.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route
# The trunks keep the global routes of the fifth round. A new global route here saw every
# other net's M6 wire as a blockage and sent the trunks round it: they came out 20 to 25 um
# longer, with a clock pin at 60.7 ps and hold at -9.7 ps. The route must end clean, since
# the repair later moves neither the supply nor a trunk.
set report [file rootname [file tail $::env(TRUNK_ROUTED)]]
detailed_route -output_drc $out_dir/reports/${report}_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 160 "The trunk route left unrouted nets."
}
# Markers against another net's obstruction are left to the repair, which routes that net
# again. A marker against the supply or between two trunks cannot be repaired later.
set stream [open $out_dir/reports/${report}_drc.rpt]
set lasting 0
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set nets [regexp -all -inline {net:(\S+)} $sources]
    set names [lmap {match name} $nets {set name}]
    if {[lsearch -regexp $names {^(VDD|VSS)$}] >= 0 || [llength [lsort -unique $names]] > 1} {
      incr lasting
      utl::warn FLW 164 "Trunk marker that the repair cannot clear: [string trim $sources]"
    }
  }
}
close $stream
if {$lasting > 0} {
  utl::error FLW 166 "The trunk route left $lasting markers against the supply or another trunk."
}
write_db $::env(TRUNK_ROUTED)
