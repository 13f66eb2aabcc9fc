# Swaps the scan inputs of the flops named by -v first=NAME -v second=NAME. The netlist
# is read twice: the first pass finds the two nets, the second writes the copy.

function instance_name(line,    words) {
    split(line, words, " ")
    sub(/^\\/, "", words[2])
    return words[2]
}

/^ *[A-Za-z0-9_]+ +[^ ]+ +\(/ {
    current = instance_name($0)
}

FNR == NR {
    if ((current == first || current == second) && match($0, /\.SI\([^)]*\)/)) {
        net[current] = substr($0, RSTART, RLENGTH)
    }
    next
}

FNR == 1 {
    if (!(first in net) || !(second in net)) {
        print "no scan input found for " first " or " second > "/dev/stderr"
        missing = 1
        exit 1
    }
}

(current == first || current == second) && /\.SI\(/ {
    sub(/\.SI\([^)]*\)/, current == first ? net[second] : net[first])
    swapped++
}

{
    print
}

END {
    if (!missing && swapped != 2) {
        print "swapped " swapped + 0 " scan inputs, not 2" > "/dev/stderr"
        exit 1
    }
}
