# Layout picture for the README, drawn by OpenROAD: QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

source [file join [file dirname [info script]] seaboard_gmp setup.tcl]
read_physical_views
read_def [flow_setting PICTURE_DEF [file join $results 3_place.def]]

# Cells, macros and pins, with the rails and straps hidden
# Cells are drawn only from about 1,000 pixels across, so the picture is made
# at that width and its colours are reduced afterwards to keep the file small.
set picture [flow_setting PICTURE_FILE [file join $results layout.png]]
file mkdir [file dirname $picture]
save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $picture
