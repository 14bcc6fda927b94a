# Before the final report

# Annotate the extracted parasitics at every corner. The stock report reads
# its SPEF once, which leaves the fast corner on estimated wires, so
# read_spef is wrapped to read the file once for each corner.
if {[info commands ::crop_read_spef] eq ""} {
  rename ::read_spef ::crop_read_spef
  proc ::read_spef {args} {
    foreach scene [sta::scenes] {
      ::crop_read_spef -corner $scene {*}$args
    }
  }
}
