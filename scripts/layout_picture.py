#!/usr/bin/env python3
"""Render a placed or routed database to a PNG through KLayout."""

import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram7_64x256.lef",
]

# source, frame colour, fill colour, dither pattern (1 solid, 5 sparse)
LAYERS = [
    ("235/0", 0x505050, 0xb0b0b0, 5),
    ("50/0", 0x6080d0, 0x6080d0, 1),
    ("60/0", 0xe0a040, 0xe0a040, 1),
]


def odb_to_def(odb_path, def_path):
    script = f"read_db {{{odb_path}}}\nwrite_def {{{def_path}}}\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name],
                       check=True, stdout=subprocess.DEVNULL)
    finally:
        os.unlink(handle.name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="an OpenROAD .odb or a .def")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, after the kit's")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        def_path = args.layout
        if args.layout.endswith(".odb"):
            def_path = os.path.join(scratch, "layout.def")
            odb_to_def(args.layout, def_path)

        # The kit's technology file gives the layer numbers that its layer
        # properties expect. Its LEF paths are relative, so they are replaced.
        technology = db.Technology()
        technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
        options = technology.load_layout_options
        config = options.lefdef_config
        config.lef_files = [os.path.join(PLATFORM, name) for name in KIT_LEFS] + args.lef
        config.read_lef_with_def = False
        config.produce_cell_outlines = True
        config.produce_labels = False
        config.macro_resolution_mode = 1
        config.dbu = 0.001
        options.lefdef_config = config

        view = lay.LayoutView()
        view.load_layout(def_path, options, True)
        view.set_config("background-color", "#ffffff")
        view.set_config("text-visible", "false")
        view.set_config("ghost-cells-visible", "false")
        view.set_config("grid-visible", "false")

        # Cell outlines and the upper grid only: the rails, vias and the
        # SRAMs' pins would cover the placement at this scale.
        view.clear_layers()
        for source, frame, fill, dither in LAYERS:
            layer = lay.LayerPropertiesNode()
            layer.source = source
            layer.frame_color = frame
            layer.fill_color = fill
            layer.dither_pattern = dither
            view.insert_layer(view.end_layers(), layer)
        view.max_hier()
        view.zoom_box(view.active_cellview().cell.dbbox())

        box = view.box()
        height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
        view.save_image(args.png, args.width, height)

    if not os.path.exists(args.png):
        sys.exit(f"layout_picture: {args.png} was not written")


if __name__ == "__main__":
    main()
