#!/usr/bin/env python3
# Design description of a patched source tree

import argparse
import json


def moved(value, tree):
    """The same description with every file of rtl/ taken from the patched tree."""
    if isinstance(value, str) and value.startswith("rtl/"):
        return f"{tree}/{value}"
    if isinstance(value, list):
        return [moved(item, tree) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, tree) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description="design description that reads a patched copy of rtl/")
    parser.add_argument("design", help="the level's design description")
    parser.add_argument("tree", help="folder that holds the patched rtl/")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    with open(args.out, "w") as out:
        json.dump(moved(design, args.tree), out, indent=2)
        out.write("\n")
    print(f"design: {args.out} reads the sources of {args.tree}/rtl")


if __name__ == "__main__":
    main()
