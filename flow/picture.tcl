# Picture of a layout from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)

# The viewer draws only once its window exists, so the drawing runs inside it.
set image [file normalize $::env(IMAGE)]
gui::show [list apply {{image} {
    foreach nets {Signal Clock Power Ground} { gui::set_display_controls "Nets/$nets" visible false }
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -resolution 0.25 $image
}} $image] false
