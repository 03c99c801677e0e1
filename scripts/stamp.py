#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs or settings changes."""

import argparse
import hashlib
import pathlib
import sys


def digest(files, settings):
    hasher = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        hasher.update(name.encode() + b"\0")
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    for setting in settings:
        hasher.update(b"\1" + setting.encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    args = parser.parse_args()

    stamp = pathlib.Path(args.stamp)
    value = digest(args.files, args.set) + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
