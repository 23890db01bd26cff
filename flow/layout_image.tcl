# Layout pictures

source [file join [file dirname [info script]] settings.tcl]

set def_file [setting_from_env IMAGE_DEF $results_dir/placed.def]
set image_file [setting_from_env IMAGE_FILE $results_dir/layout.png]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# Draw the whole die
# The cell rails are hidden, since they cover the cells.
set image_width [setting_from_env IMAGE_WIDTH 1200]
set region_width [setting_from_env REGION_WIDTH 800]
save_image -width $image_width -display_option {Layers/Metal1 false} $image_file
puts "tynset: wrote $image_file"

# Draw the density of each region
# The wires are hidden so that the placement density map shows.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
}
lappend options -display_option {{Heat Maps/Placement Density} true}
gui::set_heatmap Placement rebuild
foreach region [$block getRegions] {
    set index 0
    foreach box [$region getBoundaries] {
        set area [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
            [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
        set file [file rootname $image_file]_[$region getName]_$index.png
        save_image -area $area -width $region_width {*}$options $file
        puts "tynset: wrote $file"
        incr index
    }
}
