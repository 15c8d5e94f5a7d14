# After the last global placement: the anchors are released and the spine
# mouths' blockages removed (flow/spine_mouths.tcl)
source [file join [file dirname [info script]] anchors_release.tcl]
set ::spine_mouth_mode release
source [file join [file dirname [info script]] spine_mouths.tcl]
