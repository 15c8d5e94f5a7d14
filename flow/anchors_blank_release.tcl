# After the last global placement: every anchor of the revision is released
set ::anchor_mode release
source [file join [file dirname [info script]] anchors_blank.tcl]
