# Slow and fast scenes for the stages from the clock tree on, sourced after setup.tcl

# The slow libraries are already read. We add the fast ones, and the SRAMs' single typical
# view serves both scenes.
set slow_libraries [lmap library [get_libs *] {get_name $library}]
foreach vt $vt_flavours {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    set releases {}
    foreach lib [lsort [glob $kit_libs/asap7sc7p5t_*_${tag}_FF_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} {
            dict set releases [regsub {_nldm_.*} [file tail $lib] {}] $lib
        }
    }
    foreach lib [dict values $releases] {
        read_liberty $lib
    }
}
if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
        read_liberty [string map {_slow.lib _fast.lib} $lib]
    }
}

set fast_libraries {}
foreach library [get_libs *] {
    set name [get_name $library]
    if {$name ni $slow_libraries || $name in $macro_masters} {
        lappend fast_libraries $name
    }
}

# Scenes of the mode of commands, or of each mode named
proc define_scenes {{modes {}}} {
    global slow_libraries fast_libraries
    if {[llength $modes] == 0} {
        define_scene SS -liberty $slow_libraries
        define_scene FF -liberty $fast_libraries
        return
    }
    foreach mode $modes {
        define_scene ${mode}_SS -mode $mode -liberty $slow_libraries
        define_scene ${mode}_FF -mode $mode -liberty $fast_libraries
    }
}
