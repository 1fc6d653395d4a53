#!/usr/bin/env python3
"""Scales a layout picture down to a given width with KLayout's image renderer, for the documents."""

import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.create_layout(True)
    image = lay.Image(args.source)
    if image.width() == 0:
        raise SystemExit(f"shrink_picture: cannot read {args.source}")
    view.insert_image(image)
    view.set_config("grid-visible", "false")
    view.set_config("background-color", "#000000")
    view.zoom_fit()
    width = min(args.width, image.width())
    view.save_image(args.target, width, round(width * image.height() / image.width()))


if __name__ == "__main__":
    main()
