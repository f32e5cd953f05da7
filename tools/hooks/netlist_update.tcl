# Take on the new netlist in a trial, note the connections, and undo
# The router's own netlist update matches the new gates to the cells that
# still serve, but also drops the scan cells that the new netlist lacks, so
# only its connections are kept for the cone of the change.
begin_trial
puts "netlist update: [update_netlist $eco_netlist] nets with other pins"
set eco_after [connection_snapshot]
end_trial -undo
