# Deliberately broken for flow/check.tcl: the cells' ground pins taken off VSS
/^ *- VSS ( PIN VSS )/s/ ( \* VSS )//
