# Layout picture from a saved DEF
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)

# Supply layers off, so the cells and macros show
set options {}
foreach layer $image_hidden_layers {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $image_resolution {*}$options $::env(IMAGE)
