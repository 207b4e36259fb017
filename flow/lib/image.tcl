# LAYOUT PICTURE
# Drawn without a display (QT_QPA_PLATFORM=offscreen), so the view is set by display options.
# Standard cells are drawn only above a certain scale, which the level's resolution keeps.
set level $::env(LEVEL)
set image_resolution [dict get {sched_slice 0.26 sched_top 0.26} $level]
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "runs/${level}_place.png"}]
read_db $::env(BUILD_DIR)/$stage.odb

# The placed picture shows cells only. The routed one keeps the signal layers above M2.
set hidden {Nets/Power Nets/Ground Instances/Physical/* Misc/Instances/Names}
set wire_layers [expr {$stage eq "3_place" ? {} : {M3 M4 M5 M6 M7}}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $wire_layers} {
        lappend hidden Layers/$layer
    }
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution $image_resolution {*}$options $image.part.png
file rename -force $image.part.png $image
