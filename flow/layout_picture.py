# Picture of the final GDS with the platform's layer colors
# klayout -zz -rd gds=FILE -rd lyp=FILE -rd image=FILE.png -r flow/layout_picture.py
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.load_layer_props(lyp)

# Cell contents stay visible, so the picture shows cells under the wiring
view.max_hier()
view.zoom_fit()
view.save_image(image, 800, 1200)
