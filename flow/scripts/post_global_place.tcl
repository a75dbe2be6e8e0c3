# After global placement: scan chains stitched by location, then the output port buffers put at their pins
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
