# LAYOUT PICTURE
# Drawn without a display (QT_QPA_PLATFORM=offscreen), so the view is set by display options.
set level $::env(LEVEL)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "runs/${level}_place.png"}]
read_db $::env(BUILD_DIR)/$stage.odb

set hidden {Nets/Power Nets/Ground Layers/M1 Layers/M2 Instances/Physical}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 1400 {*}$options $image.part.png
file rename -force $image.part.png $image
