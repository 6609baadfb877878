# Nets routed afresh

# Take the wires off each named pin's net
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that no repair touched, such as a branch of the scan enable.
# scripts/eco_route.sh then names the pin in ECO_ROUTE_PINS and runs the
# stage again, and the net is routed from its guides.
proc reroute_named_pins {stage} {
  if {![info exists ::env(ECO_ROUTE_PINS)] || $::env(ECO_ROUTE_PINS) eq ""} {
    return
  }
  set block [ord::get_db_block]
  foreach pin [split $::env(ECO_ROUTE_PINS)] {
    if {$pin eq ""} {
      continue
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "$stage: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$stage: pin $pin is not connected"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "$stage: wires of [$net getName] taken off for pin $pin"
  }
}
