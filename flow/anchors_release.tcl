# After the last global placement: the readout's anchors become ordinary
# placed cells (flow/anchors.tcl).
set ::anchor_mode release
source [file join [file dirname [info script]] anchors.tcl]
