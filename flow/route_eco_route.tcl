# Tunduru-L1D repair on the routed database: one attempt at the detailed route
#
# Run by flow/route_eco.tcl in a session of its own on ROUTE_ECO_IN, the repaired database whose
# changed nets have lost their wires and have a global route. Exit status 0: routed with no
# violation, written to ROUTE_ECO_OUT. Status 3: stopped by DRT-1231; the wires of the nets it names
# are removed and ROUTE_ECO_IN is written back for the next attempt. Any other stop or any violation
# left fails the session, the second with a copy in 5_3_route_eco_failed.odb.

read_db $::env(ROUTE_ECO_IN)
set block [ord::get_db_block]

set drc_report $::env(REPORTS_DIR)/5_3_route_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
file delete $drc_report
utl::teeStringBegin
set failed [catch { detailed_route {*}$route_args } message]
set route_log [utl::teeStringEnd]

# Stopped: remove the wires of the nets whose pins DRT-1231 names, for the next session
if { $failed } {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if { $message ne "DRT-1231" || [llength $pins] == 0 } {
    error "route_eco: detailed route failed: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" } {
      error "route_eco: DRT-1231 names pin $pin, which is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "route_eco: DRT-1231 names pin $pin, which has no net"
    }
    set net [$iterm getNet]
    puts "route_eco: DRT-1231 on $pin, removing the wires of [$net getName]"
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $::env(ROUTE_ECO_IN)
  exit 3
}

# Routed: no violation in the report or the router's count
if { ![file exists $drc_report] } {
  error "route_eco: the router wrote no violation report"
}
set stream [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
set drvs [drt::detailed_route_num_drvs]
puts "route_eco: $violations violations in the report, $drvs from the router"
if { $violations > 0 || $drvs > 0 } {
  set copy $::env(RESULTS_DIR)/5_3_route_eco_failed.odb
  write_db $copy
  error "route_eco: the router left $drvs violations, see $drc_report (database kept in $copy)"
}
write_db $::env(ROUTE_ECO_OUT)
