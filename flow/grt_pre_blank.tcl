# Global route capacity of the blanking revision: the base's, with less of
# Metal3 held back. With its cells held out of the spine mouths, the
# revision's last overflows were horizontal wires from the spine into
# channel C1, one track over on edges of 23 (blank trial 17).
source [file join [file dirname [info script]] grt_pre.tcl]
set_global_routing_layer_adjustment Metal3 0.2
