# Layout picture

import os

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Draw every layer with the kit's colours and save the picture
view = pya.LayoutView()
view.load_layout(source, True)  # noqa: F821 (given with -rd source=PATH)
view.load_layer_props(os.path.join(platform_dir, "sg13g2.lyp"))
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(image, 800, 800)  # noqa: F821 (given with -rd image=PATH)
print(f"image: {source} drawn into {image}")  # noqa: F821
