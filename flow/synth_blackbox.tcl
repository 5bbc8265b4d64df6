# Partition black box at the engine

# The slang front end hands the partition's generate index to the black box
# as a parameter, which the netlist readers refuse, so it is removed.
setparam -unset lane t:ldpc_part
