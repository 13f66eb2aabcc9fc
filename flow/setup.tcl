# Common set-up of every layout stage

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/settings/$level.tcl
set_thread_count $::env(THREADS)

# Timing views
# Every stage works at the slow corner. Only the partition's views are also written at the
# typical and fast ones, and the SRAMs have their one typical view at all three.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Where the kit has two releases of one library, the later one is read.
set kit_libs $platform/lib/NLDM
foreach vt $vt_flavours {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    set releases {}
    foreach lib [lsort [glob $kit_libs/asap7sc7p5t_*_${tag}_${corner}_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} {
            dict set releases [regsub {_nldm_.*} [file tail $lib] {}] $lib
        }
    }
    foreach lib [dict values $releases] {
        read_liberty $lib
    }
}
foreach macro $macro_masters {
    read_liberty $kit_libs/$macro.lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
    set block_role [dict get {SS slow TT typical FF fast} $corner]
    foreach lib $::env(BLOCK_LIBS) {
        read_liberty [string map [list _slow.lib _$block_role.lib] $lib]
    }
}

# Cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}
