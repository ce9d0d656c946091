source [file join [file dirname [info script]] .. flow config.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# A close view of one region, with the named cells and their nets selected
set size [list -width 700]
if {[info exists ::env(IMAGE_AREA)]} {
    set size [list -area $::env(IMAGE_AREA) -resolution 0.02]
    foreach pattern $::env(IMAGE_SELECT) {
        select -type Inst -name $pattern
        select -type Net -name $pattern
    }
}

# cells and macros only: the supply mesh would hide them
save_image {*}$size \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
exit
