# Layout picture

read_db $::env(IMAGE_DB)
puts "layout_image: [file tail $::env(IMAGE_DB)] to $::env(IMAGE_PNG)"

# Show cells, macros and the clock nets, with the signal wiring and the grid hidden
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1400 $::env(IMAGE_PNG)
