source [file dirname [info script]]/settings.tcl

# the router's database does not load here, so the picture is drawn from the DEF
set def_file $result_dir/4_place.def
set image $result_dir/csi_predictor.png
if {[info exists ::env(PICTURE_DEF)]} { set def_file $::env(PICTURE_DEF) }
if {[info exists ::env(PICTURE_PNG)]} { set image $::env(PICTURE_PNG) }

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# macros and the upper signal routing, supplies hidden
set options {}
foreach layer {M1 M2 M3 M4 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
save_image -width 480 {*}$options $image
