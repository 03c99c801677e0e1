#!/usr/bin/env python3
"""Draw a placed or routed DEF to a PNG with OpenROAD's image writer."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lefs", default="", help="macro and block LEFs, space separated")
    parser.add_argument("--supplies", action="store_true", help="draw the power grid over the cells")
    parser.add_argument("--width", type=int, default=1600, help="pixels across the die")
    parser.add_argument("--colors", type=int, default=0, help="quantize to this many colours, for a small file")
    args = parser.parse_args()

    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
    lefs += [pathlib.Path(name) for name in args.lefs.split()]

    # the grid's straps hide the cells, so by default the picture leaves them out
    def_text = pathlib.Path(args.def_file).read_text()
    if not args.supplies:
        def_text = re.sub(r"\nSPECIALNETS .*?END SPECIALNETS\n", "\n", def_text, flags=re.S)
        def_text, removed = re.subn(r"\n\s*- [^;]*?\+ USE (?:POWER|GROUND)[^;]*;", "", def_text)
        def_text = re.sub(r"\nPINS (\d+) ;", lambda match: f"\nPINS {int(match.group(1)) - removed} ;", def_text)
    drawn = tempfile.NamedTemporaryFile("w", suffix=".def", delete=False)
    drawn.write(def_text)
    drawn.close()

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    if not die or not units:
        sys.exit("layout_picture: no DIEAREA or UNITS in the DEF")
    width_um = (int(die.group(3)) - int(die.group(1))) / int(units.group(1))
    resolution = width_um / args.width

    lines = [f"read_lef {lef}" for lef in lefs]
    lines += [
        f"read_def {drawn.name}",
        f"save_image -resolution {resolution:.4f} {pathlib.Path(args.png).resolve()}",
    ]
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    result = subprocess.run(["openroad", "-no_init", "-exit", script.name],
                            env=environment, capture_output=True, text=True, timeout=900)
    os.unlink(script.name)
    os.unlink(drawn.name)
    if result.returncode != 0 or not pathlib.Path(args.png).is_file():
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("layout_picture: no image written")
    if args.colors:
        subprocess.run(["convert", args.png, "-colors", str(args.colors), "-define", "png:exclude-chunks=date,time",
                        f"PNG8:{args.png}"], check=True, timeout=300)
    print(f"layout_picture: {args.png}")


if __name__ == "__main__":
    main()
