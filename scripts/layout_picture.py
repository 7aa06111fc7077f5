#!/usr/bin/env python3
# Layout picture
"""Draw a DEF, with the LEF files that it needs, as a PNG picture."""

import argparse
import os
import subprocess
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="layout to draw")
    parser.add_argument("png_file", help="picture to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--hide", action="append", default=[],
                        help="display control to switch off, such as 'Nets/Power'")
    arguments = parser.parse_args()

    # Write the drawing script
    lines = [f"read_lef {{{lef}}}" for lef in arguments.lef]
    lines.append(f"read_def {{{arguments.def_file}}}")
    options = " ".join(f"-display_option {{{{{control}}} false}}" for control in arguments.hide)
    lines.append(f"save_image -width {arguments.width} {options} {{{arguments.png_file}}}")

    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    print(f"layout_picture.py: drawing {arguments.def_file}")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                env=environment, capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or not os.path.exists(arguments.png_file):
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"layout_picture.py: no picture written for {arguments.def_file}")
    print(f"layout_picture.py: wrote {arguments.png_file}")


if __name__ == "__main__":
    main()
