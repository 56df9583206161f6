# The nets that the router's checker still names after its rounds lose their wires and are routed
# again from their guides, in a session of their own. On run flow-62 the rounds ended with one
# Metal5 short over bank 1 that twelve rounds in two sessions left in place, since the router mends
# only around a violation and keeps both nets' other wires.
#   EVB_ODB_IN, EVB_ODB_OUT   routed database in and out
#   EVB_DRC_REPORT            the checker's report of the last rounds
read_db $::env(EVB_ODB_IN)
set_thread_count $::env(EVB_THREADS)
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]

set names {}
set report [open $::env(EVB_DRC_REPORT)]
foreach line [split [read $report] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni $names} {
      lappend names $name
    }
  }
}
close $report

set out $::env(EVB_ODB_OUT)
if {![llength $names]} {
  puts "route_shorts: the checker names no net"
  write_db $out.shorts
  file rename -force $out.shorts $out
  exit
}

foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_shorts: net $name of the checker's report is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route_shorts: [llength $names] nets routed again: [join $names { }]"

detailed_route -output_drc $::env(EVB_REPORTS)/5_route_drc.rpt -droute_end_iter 8 -verbose 1
check_antennas -report_file $::env(EVB_REPORTS)/drt_antennas.log
write_db $out.shorts
file rename -force $out.shorts $out
