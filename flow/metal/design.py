#!/usr/bin/env python3
# Design description of a patched source tree

import argparse
import filecmp
import json
import sys


def moved(value, place, prefixes):
    """The same description with every file under the prefixes taken from where place() puts it."""
    if isinstance(value, str) and value.startswith(tuple(prefixes)):
        return place(value)
    if isinstance(value, list):
        return [moved(item, place, prefixes) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, place, prefixes) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description="design description that reads a patched copy of rtl/")
    parser.add_argument("design", help="the level's design description")
    parser.add_argument("tree", help="folder that holds the patched rtl/")
    parser.add_argument("out")
    parser.add_argument("--block", help="folder of a hardened block's patched rtl/, whose files are read from there")
    parser.add_argument("--block-files", nargs="*", default=[], help="the block's files under rtl/")
    parser.add_argument("--prefixes", nargs="*", default=["rtl/"], help="folders whose files the tree holds")
    args = parser.parse_args()

    # The block's files come from the tree that its own sign-off run read, and must be the
    # same as in this tree: a change to them goes through the block's own stage.
    for name in args.block_files:
        if not filecmp.cmp(f"{args.tree}/{name}", f"{args.block}/{name}", shallow=False):
            print(f"design: {name} differs between {args.tree} and {args.block}")
            sys.exit(1)

    def place(name):
        return f"{args.block}/{name}" if name in args.block_files else f"{args.tree}/{name}"

    with open(args.design) as source:
        design = json.load(source)
    with open(args.out, "w") as out:
        json.dump(moved(design, place, args.prefixes), out, indent=2)
        out.write("\n")
    print(f"design: {args.out} reads {', '.join(args.prefixes)} of {args.tree}"
          + (f", and the block's of {args.block}/rtl" if args.block_files else ""))


if __name__ == "__main__":
    main()
