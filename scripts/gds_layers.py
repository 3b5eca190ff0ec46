# Mask layers that differ between two GDS files

import argparse
import collections
import os
import re
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_VIA = re.compile(r"^(M[1-9]|V[0-8])([ .]|$)")


def fail(message):
    print(f"gds_layers: FAIL, {message}", flush=True)
    sys.exit(1)


def progress(message, start):
    print(f"gds_layers: {message} ({time.time() - start:.1f} s)", flush=True)


def layer_key(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*", text)
    if not match:
        raise ValueError(f"not a layer/datatype: {text!r}")
    return int(match.group(1)), int(match.group(2))


def kit_layer_names(technology_file):
    """Names from the layer properties that the technology file names, then from its LEF/DEF map."""
    root = ElementTree.parse(technology_file).getroot()
    names = {}
    properties_file = root.findtext("layer-properties_file")
    if not properties_file:
        raise ValueError(f"{technology_file} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(technology_file), properties_file)
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        # a name may repeat its source in front ("19   / 0     M1 drawing")
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (entry.findtext("name") or "").strip())
        source = (entry.findtext("source") or "").split("@")[0]
        if name and "/" in source:
            names.setdefault(layer_key(source), name)
    lefdef_map = root.findtext("reader-options/lefdef/layer-map") or ""
    for name, source in re.findall(r"'([^':]+?)\s*:\s*(\d+\s*/\s*\d+)'", lefdef_map):
        names.setdefault(layer_key(source), name.strip())
    if not names:
        raise ValueError(f"no layer names in {properties_path} or {technology_file}")
    return names, properties_path


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops)}), not one")
    return layout, tops[0]


def flat_multiplicity(layout, top):
    """How often each cell appears in the flattened top cell."""
    count = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if count[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] += count[index] * instance.cell_inst.size()
    return count


def flat_counts(layout, multiplicity, layer):
    """Polygons (boxes, paths and polygons) and texts on a layer of the flattened top cell."""
    polygons = texts = 0
    for index, times in multiplicity.items():
        shapes = layout.cell(index).shapes(layer)
        if shapes.is_empty():
            continue
        cell_texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
        texts += times * cell_texts
        polygons += times * (shapes.size() - cell_texts)
    return polygons, texts


def flat_texts(top, layer):
    found = collections.Counter()
    iterator = top.begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.lock = threading.Lock()

    def put(self, ix, iy, tile, value, dbu, clip):
        with self.lock:
            self.area += value


def xor_areas(old, new, layers, threads, tile_um):
    """XOR area (dbu squared) of every layer, over tiles of the flattened top cells."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = old[0].dbu
    processor.tile_size(tile_um, tile_um)
    receivers = {}
    script = []
    for number, key in enumerate(layers):
        for tag, (layout, top) in (("a", old), ("b", new)):
            index = layout.find_layer(*key)
            if index is None:
                processor.input(f"{tag}{number}", db.Region())
            else:
                processor.input(f"{tag}{number}", top.begin_shapes_rec(index))
        receivers[key] = AreaSum()
        processor.output(f"o{number}", receivers[key])
        script.append(f"_output(o{number}, ((a{number} ^ b{number}) & _tile).area)")
    processor.queue("; ".join(script))
    processor.execute("layer XOR")
    return {key: receiver.area for key, receiver in receivers.items()}


def main():
    parser = argparse.ArgumentParser(description="List the layers in which two GDS files differ.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--name", action="append", default=[], metavar="L/D=NAME",
                        help="name of a layer that the kit's map lacks, classed as base")
    parser.add_argument("--out", help="table file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=40.0, help="tile size (um)")
    args = parser.parse_args()
    start = time.time()

    try:
        names, properties_path = kit_layer_names(args.tech)
        extra = {}
        for item in args.name:
            source, _, name = item.partition("=")
            if not name:
                raise ValueError(f"--name {item} gives no name")
            extra[layer_key(source)] = name
    except (OSError, ElementTree.ParseError, ValueError) as error:
        fail(f"cannot read the layer map: {error}")
    progress(f"{len(names)} layer names from {properties_path} and {args.tech}", start)

    old = read_layout(args.old)
    new = read_layout(args.new)
    if old[0].dbu != new[0].dbu:
        fail(f"database units differ ({old[0].dbu} and {new[0].dbu} um)")
    dbu = old[0].dbu
    progress(f"read {args.old} (top {old[1].name}) and {args.new} (top {new[1].name})", start)

    # name and class every layer of either file
    layers = sorted({(info.layer, info.datatype)
                     for layout, _ in (old, new)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    unnamed = [key for key in layers if key not in names and key not in extra]
    if unnamed:
        fail("no name in the kit's layer map for " + ", ".join(f"{l}/{d}" for l, d in unnamed))
    label = {key: names.get(key, extra.get(key)) for key in layers}
    metal = {key: key in names and bool(METAL_VIA.match(names[key])) for key in layers}

    # count polygons and texts of the flattened top cells
    counts = {}
    for tag, (layout, top) in (("old", old), ("new", new)):
        multiplicity = flat_multiplicity(layout, top)
        for key in layers:
            index = layout.find_layer(*key)
            counts[tag, key] = (0, 0) if index is None else flat_counts(layout, multiplicity, index)
    progress(f"counted the shapes of {len(layers)} layers", start)

    areas = xor_areas(old, new, layers, args.threads, args.tile)
    progress(f"XOR of {len(layers)} layers on {args.threads} threads", start)

    # labels count as different when any string or place differs
    text_differs = {}
    for key in layers:
        if counts["old", key][1] == 0 and counts["new", key][1] == 0:
            text_differs[key] = False
            continue
        found = []
        for layout, top in (old, new):
            index = layout.find_layer(*key)
            found.append(collections.Counter() if index is None else flat_texts(top, index))
        text_differs[key] = found[0] != found[1]
    progress("compared the labels", start)

    header = ("Layer", "Name", "Class", "Polygons old", "Polygons new", "Labels old", "Labels new",
              "XOR um2", "Result")
    rows = []
    for key in layers:
        differs = areas[key] != 0 or text_differs[key]
        rows.append((f"{key[0]}/{key[1]}", label[key], "metal/via" if metal[key] else "base",
                     f"{counts['old', key][0]:,}", f"{counts['new', key][0]:,}",
                     f"{counts['old', key][1]:,}", f"{counts['new', key][1]:,}",
                     f"{areas[key] * dbu * dbu:.6f}", "differs" if differs else "same"))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) if column < 3 else cell.rjust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))

    changed_metal = [f"{row[1]} ({row[0]})" for row in rows if row[8] == "differs" and row[2] == "metal/via"]
    changed_base = [f"{row[1]} ({row[0]})" for row in rows if row[8] == "differs" and row[2] == "base"]
    lines.append("")
    lines.append(f"old: {args.old}")
    lines.append(f"new: {args.new}")
    lines.append(f"metal and via layers that differ: {', '.join(changed_metal) or 'none'}")
    lines.append(f"base layers that differ: {', '.join(changed_base) or 'none'}")
    table = "\n".join(lines) + "\n"
    print(table, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(table)
    progress(f"{len(changed_metal)} metal and via layers and {len(changed_base)} base layers differ", start)

    if changed_base:
        fail(f"base layers differ: {', '.join(changed_base)}")
    print("gds_layers: PASS, no base layer differs", flush=True)


if __name__ == "__main__":
    main()
