#!/usr/bin/env python3
# Hold buffers on the banks' pins

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Hold buffers by name: the padding rule's on the banks' pins and the router's own hold repair,
# as the power breakdown names them.
PADDING = re.compile(r"^bank_(output|input)_hold\d*$")
REPAIR = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^(BUF|HB)")


class Failure(Exception):
    pass


def say(text):
    print(f"check_padding: {text}", flush=True)


def lef_directions(paths):
    """{master: {pin: direction}} of every macro in the LEF files"""
    directions = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """components {name: master} and nets [[(instance, pin)]] of a DEF, names without escapes"""
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    components = {plain(name): master
                  for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)}
    if len(components) != int(section.group(1)):
        raise Failure(f"{path}: the COMPONENTS section declares {section.group(1)} and holds {len(components)}")

    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no NETS section")
    nets = []
    for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        nets.append([(plain(instance), plain(pin)) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)])
    if len(nets) != int(section.group(1)):
        raise Failure(f"{path}: the NETS section declares {section.group(1)} and holds {len(nets)}")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the finished top's DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or bank LEF, once a file")
    parser.add_argument("--bank", default="rmc_bank", help="the banks' master")
    parser.add_argument("--banks", type=int, default=8, help="copies of the bank")
    parser.add_argument("--limit", type=int, required=True, help="most padding buffers allowed")
    args = parser.parse_args()

    try:
        directions = lef_directions(args.lef)
        if args.bank not in directions:
            raise Failure(f"no LEF gives the master {args.bank}")
        components, nets = read_def(args.def_file)
        say(f"{args.def_file}: {len(components)} components, {len(nets)} nets")
        banks = sorted(name for name, master in components.items() if master == args.bank)
        if len(banks) != args.banks:
            raise Failure(f"{len(banks)} instances of {args.bank}, not {args.banks}")

        def direction(instance, pin):
            if instance == "PIN":
                return "PORT"
            master = components.get(instance)
            if master is None:
                raise Failure(f"a net joins {instance}, which is no component")
            if master not in directions or pin not in directions[master]:
                raise Failure(f"no LEF direction of {master} pin {pin}")
            return directions[master][pin]

        # driver and loads of each net, and the net on each pin
        driver = {}
        loads = {}
        net_of = {}
        for index, net in enumerate(nets):
            loads[index] = []
            for instance, pin in net:
                net_of[(instance, pin)] = index
                if direction(instance, pin) == "OUTPUT":
                    driver[index] = (instance, pin)
                elif instance != "PIN":
                    loads[index].append((instance, pin))

        def is_buffer(instance):
            return instance != "PIN" and BUFFER.match(components[instance]) is not None

        def chain_source(instance):
            seen = set()
            while True:
                net = net_of.get((instance, "A"))
                source = driver.get(net) if net is not None else None
                if source is None:
                    return None
                if is_buffer(source[0]) and source[0] not in seen:
                    seen.add(source[0])
                    instance = source[0]
                    continue
                return source

        def chain_loads(instance, seen=None):
            seen = seen if seen is not None else set()
            found = []
            net = net_of.get((instance, "Y"))
            for load in loads.get(net, []) if net is not None else []:
                if is_buffer(load[0]) and load[0] not in seen:
                    seen.add(load[0])
                    found += chain_loads(load[0], seen)
                elif not is_buffer(load[0]):
                    found.append(load)
            return found

        # classify every hold buffer by the bank pin at the end of its chain
        counts = Counter()
        others = Counter()
        for name, master in sorted(components.items()):
            kind = "padding" if PADDING.match(name) else "repair" if REPAIR.match(name) else None
            if kind is None:
                continue
            if not BUFFER.match(master):
                raise Failure(f"{name} is a {master}, not a buffer")
            source = chain_source(name)
            if source and components.get(source[0]) == args.bank:
                counts[(kind, source[0], "output")] += 1
                continue
            ends = [load for load in chain_loads(name) if components.get(load[0]) == args.bank]
            if ends:
                counts[(kind, ends[0][0], "input")] += 1
            else:
                others[kind] += 1
    except (Failure, OSError) as error:
        say(f"FAIL, {error}")
        return 1

    # table by bank and side
    print(f"{'bank':<10} {'side':<7} {'padding':>8} {'repair':>8} {'all':>6}")
    for bank in banks:
        for side in ("input", "output"):
            padding = counts[("padding", bank, side)]
            repair = counts[("repair", bank, side)]
            if padding or repair:
                print(f"{bank:<10} {side:<7} {padding:>8} {repair:>8} {padding + repair:>6}")
    padding = sum(count for key, count in counts.items() if key[0] == "padding")
    repair = sum(count for key, count in counts.items() if key[0] == "repair")
    print(f"{'all':<10} {'':<7} {padding:>8} {repair:>8} {padding + repair:>6}")
    say(f"{others['padding']} padding and {others['repair']} repair buffers elsewhere, not on a bank pin")
    # a padding buffer found elsewhere still counts against the limit
    counted = padding + others["padding"]
    verdict = "PASS" if counted <= args.limit else "FAIL"
    say(f"{verdict} padding buffers on the banks' pins: {counted}, target at most {args.limit}; "
        f"the top's own hold repair put {repair} more on them, {padding + repair} in all")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
