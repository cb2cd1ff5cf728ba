# Sourced by the flat timing session's copy of the top's constraints, after the clock
# arrival helper. The mean clock arrival that places the port budgets is the top's own
# registers' (the Sprat-DDE specification, Port budgets): the partitions' registers,
# which sign-off does not see inside their blocks, are left out of it.
if {![info exists ::partition_names] || ![llength $::partition_names]} {
  error "flat_reference: no partition instances to leave out"
}
if {[info commands ::clock_arrival::latencies_with_partitions] ne ""} {
  rename ::clock_arrival::latencies_with_partitions {}
}
rename ::clock_arrival::latencies ::clock_arrival::latencies_with_partitions
proc ::clock_arrival::latencies {{skip {}}} {
  set found {}
  set left 0
  dict for {clock pins} [latencies_with_partitions $skip] {
    dict for {pin corners} $pins {
      set name [sta::get_full_name $pin]
      set inside 0
      foreach partition $::partition_names {
        if {[string match $partition/* $name]} {
          set inside 1
          break
        }
      }
      if {$inside} {
        incr left
      } else {
        dict set found $clock $pin $corners
      }
    }
  }
  if {!$left} {
    error "flat_reference: no partition register among the clock sinks"
  }
  return $found
}
