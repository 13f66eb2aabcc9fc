# Deliberately broken for flow/check.tcl: the first map macro turned upside down (R180)
0,/fakeram_256x128 + FIXED ( \([0-9]*\) \([0-9]*\) ) FN ;/s//fakeram_256x128 + FIXED ( \1 \2 ) S ;/
