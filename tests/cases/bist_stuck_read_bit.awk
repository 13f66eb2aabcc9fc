# Read data bit 127 of one macro stuck at 1: the macro's output goes to a new open net, and
# the net that it drove is tied high. Run with -v macro=INSTANCE.
index($0, "\\" macro " ") && match($0, /\.(rd_out|rdata_out)\(\{[^,]+,/) {
	stuck = substr($0, RSTART, RLENGTH)
	sub(/^\.(rd_out|rdata_out)\(\{/, "", stuck)
	sub(/,$/, "", stuck)
	print " wire bist_stuck_bit;"
	sub(/\{[^,]+,/, "{bist_stuck_bit,")
}
/^endmodule/ && stuck != "" {
	print " assign " stuck " = 1'b1;"
}
{ print }
END {
	if (stuck == "") {
		print "no read data of " macro " in the netlist" > "/dev/stderr"
		exit 1
	}
}
