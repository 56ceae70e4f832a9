# Pictures of the routed layout and of its global routing congestion, from the routed DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)

# Congestion is drawn from a global route of the placed cells, on the layers that the flow routes.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion

# The viewer draws only once its window exists, so the drawing runs inside it.
set layout [file normalize $::env(LAYOUT_IMAGE)]
set congestion [file normalize $::env(CONGESTION_IMAGE)]
gui::show [list apply {{layout congestion} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -resolution 0.25 $layout

    foreach nets {Signal Clock} { gui::set_display_controls "Nets/$nets" visible false }
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -resolution 0.25 $congestion
}} $layout $congestion] false
