source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros and pins, without the supply grid; save_image needs the window, which the batch
# session only opens for a script
set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
}
append view "save_image -resolution 0.15 $::env(IMAGE_PNG)"
gui::show $view false
