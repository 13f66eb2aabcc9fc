# Keep the first shape of each supply pin in a DEF, so the level is fed over one strap a net

/^PINS / {
    pins = 1
}

/^END PINS/ {
    pins = 0
}

pins && /^ *- / {
    supply = / USE (POWER|GROUND)/
    shapes = 0
}

pins && supply && /^ *\+ LAYER / && ++shapes > 1 {
    next
}

{
    print
}
