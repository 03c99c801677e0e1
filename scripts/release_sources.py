#!/usr/bin/env python3
"""Write a release's RTL files that differ from the working tree, and its file list, from the release commit."""

import argparse
import json
import pathlib
import subprocess
import sys


def show(commit, path):
    return subprocess.run(["git", "show", f"{commit}:{path}"], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing them")
    args = parser.parse_args()

    design = json.loads(show(args.commit, "design.json"))
    files = []
    written = {}
    for path in design["files"]:
        text = show(args.commit, path)
        current = pathlib.Path(path)
        if current.exists() and current.read_text() == text:
            files.append(path)
        else:
            copy = args.out / path
            files.append(str(copy))
            written[copy] = text
    listing = json.dumps({"top": design["top"], "commit": args.commit, "files": files}, indent=2) + "\n"
    written[args.out / "design.json"] = listing

    stale = []
    for path, text in written.items():
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path))
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    if args.check:
        extra = {str(p) for p in args.out.rglob("*") if p.is_file() and p.name != "README.rst"} - {str(p) for p in written}
        stale += sorted(extra)
        if stale:
            print("release sources differ from commit " + args.commit + ": " + " ".join(stale))
            return 1
        print(f"release sources match commit {args.commit}: {len(written) - 1} files differ from the working tree")
    else:
        print(f"wrote {len(written)} files under {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
