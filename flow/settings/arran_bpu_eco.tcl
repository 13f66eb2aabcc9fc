# Settings of the top after its functional ECO, which are those of the released top

source [file join [file dirname [info script]] arran_bpu.tcl]
