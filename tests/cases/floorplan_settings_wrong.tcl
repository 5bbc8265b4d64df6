# Partition settings off target

source [file join [file dirname [info script]] .. .. flow settings.tcl]

# utilization above the tolerance and one routing layer too many
set ldpc_part::utilization 0.60
set ldpc_part::max_routing_layer M7
