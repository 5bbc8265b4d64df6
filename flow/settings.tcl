# Flow settings of both levels, one file a level, so that a stage's
# signature takes in only its own level's settings
source [file join [file dirname [info script]] ldpc_part settings.tcl]
source [file join [file dirname [info script]] ldpc_engine settings.tcl]
