# Layout picture

set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
source [file join [file dirname [info script]] treehopper_sq settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file

# Draw cells, macros, pins and blockages without the supply grid, which
# covers the cells
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} $png_file
puts "picture: wrote $png_file"
