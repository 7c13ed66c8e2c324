import argparse
import sys

import klayout.lay as lay

# GDS layers of the platform's routing metals, and the colour of each.
METALS = {"M2": (20, 0x3070ff), "M3": (30, 0x30c030), "M4": (40, 0xff4040),
          "M5": (50, 0xd0a020), "M6": (60, 0xb040d0), "M7": (70, 0x20c0c0)}


def main():
    parser = argparse.ArgumentParser(
        description="A picture of the top's own wiring on M2 to M7 from its GDS, with the tiles and SRAMs as frames.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--height", type=int, default=520)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, False)
    view.clear_layers()
    for name, (layer, colour) in METALS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@1"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.visible = True
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.zoom_fit()
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.save_image(args.png, args.width, args.height)
    print(f"top gds picture: {args.png}, {args.width} x {args.height} px")


if __name__ == "__main__":
    sys.exit(main())
