# netlist update of an ECO, by the layout tool: registers, blocks and ports take the
# signals of the target netlist, and cells that still serve stay
set changed_nets [update_netlist $::env(ECO_TARGET)]
utl::info FLW 90 "netlist update: $changed_nets nets with other pins"
