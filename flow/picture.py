# Layout picture

import pya

platform = f"{flow_home}/platforms/asap7"
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeregfile_64x64.lef",
    f"{platform}/lef/fakeregfile_128x64.lef",
] + [name for name in extra_lefs.split(",") if name]

print(f"Drawing {def_file}")
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
print(f"Wrote {image}")
