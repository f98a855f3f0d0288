# Treehopper-SQ LEF abstract

write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]
