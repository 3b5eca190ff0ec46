#!/usr/bin/env python3
# Sign-off settings of a metal-only change against the level's own

import argparse
import sys
import tomllib

# What a metal-only configuration sets for itself: where it reads its files, its frozen base,
# and the hardened block's views after that block's own change.
OWN_KEYS = {"name", "design", "vars", "files", "frozen"}
VIEW_KEYS = {"lef", "gds", "lib", "report"}


def merged(path):
    """A configuration with its included files, whose tables add up and whose lists join."""
    with open(path, "rb") as file:
        own = tomllib.load(file)
    includes = own.pop("include", [])
    data = {}
    for part in [merged(included) for included in ([includes] if isinstance(includes, str) else includes)] + [own]:
        for key, value in part.items():
            if key not in data:
                data[key] = value
            elif isinstance(value, list):
                data[key] = data[key] + value
            elif isinstance(value, dict):
                data[key] = {**data[key], **value}
    return data


def settings(path):
    data = merged(path)
    kept = {key: value for key, value in data.items() if key not in OWN_KEYS}
    kept["macro"] = [{key: value for key, value in macro.items() if key not in VIEW_KEYS}
                     for macro in data.get("macro", [])]
    return kept


def main():
    parser = argparse.ArgumentParser(description="the settings that a metal-only configuration shares with its level's")
    parser.add_argument("level", help="the level's configuration")
    parser.add_argument("metal", help="the metal-only configuration")
    args = parser.parse_args()

    level = settings(args.level)
    metal = settings(args.metal)
    differ = sorted(key for key in set(level) | set(metal) if level.get(key) != metal.get(key))
    if differ:
        print(f"FAIL settings: {args.metal} differs from {args.level} in {', '.join(differ)}")
        sys.exit(1)
    print(f"PASS settings: {args.metal} shares every setting of {args.level} but its files, views and frozen base")


if __name__ == "__main__":
    main()
