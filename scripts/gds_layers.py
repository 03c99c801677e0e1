#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# above this many placements of a changed cell the layer is compared flat, tile by tile
PLACEMENT_LIMIT = 2000
TILE_UM = 50.0

# the reader's own layers, which the .lyt names but does not number
PROBE_DEF = """VERSION 5.8 ;
DESIGN probe ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
REGIONS 1 ;
    - probe_region ( 0 0 ) ( 100 100 ) ;
END REGIONS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 0 0 ) ( 100 100 ) ;
END BLOCKAGES
END DESIGN
"""


def fail(reason):
    sys.exit(f"gds_layers: {reason}")


class Kit:
    def __init__(self, platform):
        technology_file = platform / "KLayout" / "asap7.lyt"
        properties_file = platform / "KLayout" / "asap7.lyp"
        for path in (technology_file, properties_file):
            if not path.is_file():
                fail(f"the kit's layer file {path} is missing")
        self.names = {}

        # display names, e.g. "19 / 0  M1 drawing"
        for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
            name, source = entry.findtext("name"), entry.findtext("source")
            found = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*@\d+\s*", source or "")
            if found and name:
                label = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", name).strip()
                if label:
                    self.names[int(found.group(1)), int(found.group(2))] = label

        # the LEF/DEF reader's map, with which the layouts were streamed
        technology = db.Technology()
        technology.load(str(technology_file))
        options = technology.load_layout_options
        options.lefdef_config.lef_files = [str(platform / "lef" / "asap7_tech_1x_201209.lef")]
        options.lefdef_config.read_lef_with_def = False
        numbers = {}
        for line in options.lefdef_config.layer_map.to_string().splitlines():
            found = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", line)
            if found:
                numbers[found.group(1)] = int(found.group(2))
                self.names.setdefault((int(found.group(2)), int(found.group(3))), found.group(1))

        # KLayout numbers the blockage and region layers when it reads a DEF, so a small DEF read the same way
        # as the layouts gives their numbers
        with tempfile.TemporaryDirectory() as folder:
            probe = pathlib.Path(folder) / "probe.def"
            probe.write_text(PROBE_DEF)
            layout = db.Layout()
            layout.read(str(probe), options)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.name:
                self.names.setdefault((info.layer, info.datatype), info.name)

        # metals and vias from the connectivity: a conductor that is never the upper end of a connection is a
        # base layer, every upper end is a metal, and a via is the cut above a metal (the cut above a base layer
        # is the contact)
        root = ElementTree.parse(technology_file).getroot()
        for text in root.iter("symbols"):
            found = re.fullmatch(r"\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*", text.text or "")
            if found:
                numbers.setdefault(found.group(1), int(found.group(2)))
        connections = [[part.strip() for part in (text.text or "").split(",")] for text in root.iter("connection")]
        connections = [parts for parts in connections if len(parts) == 3]
        if not connections:
            fail(f"{technology_file} gives no connectivity")
        metals = {upper for _, _, upper in connections}
        vias = {cut for lower, cut, _ in connections if lower in metals}
        self.metal_layers = {numbers[name] for name in metals if name in numbers}
        self.via_layers = {numbers[name] for name in vias if name in numbers}
        if not self.metal_layers or not self.via_layers:
            fail(f"{technology_file} gives no numbered metal or via layer")

    def kind(self, layer):
        return "metal" if layer in self.metal_layers else "via" if layer in self.via_layers else "other"


def read(path):
    layout = db.Layout()
    try:
        if not pathlib.Path(path).is_file():
            raise OSError("no such file")
        layout.read(path)
    except (OSError, RuntimeError) as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout


def flat_counts(layout, infos):
    # shapes per layer as flattened, counted from the bottom of the hierarchy up
    counts = {}
    indexes = {info: layout.find_layer(info) for info in infos}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        total = {info: cell.shapes(index).size() if index is not None else 0 for info, index in indexes.items()}
        children = collections.Counter()
        for inst in cell.each_inst():
            children[inst.cell_index] += inst.size()
        for child, times in children.items():
            for info in infos:
                total[info] += times * counts[child][info]
        counts[cell_index] = total
    return counts[layout.top_cell().cell_index()]


def own_texts(shapes):
    return collections.Counter((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))


def unmatched_texts(first, second):
    return (first - second) + (second - first)


def instance_key(inst, names):
    index, _, placement = inst.cell_inst.to_s().partition(" ")
    return f"{names[int(index[1:])]} {placement}"


def instance_keys(layout, cell, names):
    return collections.Counter(instance_key(inst, names) for inst in cell.each_inst())


# boxes in each cell's own coordinates, outside which the two versions of the cell are equal on that layer
class Changes:
    def __init__(self):
        self.boxes = collections.defaultdict(list)

    def add(self, cell_name, info, box):
        if not box.empty():
            self.boxes[cell_name, info].append(box.enlarged(1, 1))


def compare_cells(released, changed, infos, changes):
    names_released = {cell.name: cell for cell in released.each_cell()}
    names_changed = {cell.name: cell for cell in changed.each_cell()}
    cell_names = [{cell.cell_index(): cell.name for cell in layout.each_cell()} for layout in (released, changed)]
    for name in sorted(set(names_released) & set(names_changed)):
        cells = (names_released[name], names_changed[name])
        for info in infos:
            shapes = [cell.shapes(layout.find_layer(info)) if layout.find_layer(info) is not None else None
                      for layout, cell in zip((released, changed), cells)]
            if all(shape is None or shape.is_empty() for shape in shapes):
                continue
            regions = [db.Region(shape) if shape is not None else db.Region() for shape in shapes]
            difference = regions[0] ^ regions[1]
            for polygon in difference.each():
                changes.add(name, info, polygon.bbox())
            texts = [own_texts(shape) if shape is not None else collections.Counter() for shape in shapes]
            unmatched = unmatched_texts(*texts)
            for shape_set in shapes:
                for shape in (shape_set.each(db.Shapes.STexts) if unmatched and shape_set is not None else []):
                    if (shape.text_string, str(shape.text_trans)) in unmatched:
                        changes.add(name, info, shape.bbox())

        # instances present on one side only mark their own box on every layer they carry
        keys = [instance_keys(layout, cell, names)
                for layout, cell, names in zip((released, changed), cells, cell_names)]
        unmatched = (keys[0] - keys[1]) + (keys[1] - keys[0])
        for layout, cell, names in zip((released, changed), cells, cell_names):
            for inst in (cell.each_inst() if unmatched else []):
                if instance_key(inst, names) not in unmatched:
                    continue
                for info in infos:
                    index = layout.find_layer(info)
                    if index is not None:
                        changes.add(name, info, inst.bbox(index))
    return set(names_released) ^ set(names_changed)


def placements(layout, cell_name):
    cell = layout.cell(cell_name)
    top = layout.top_cell()
    if cell is None:
        return []
    if cell.cell_index() == top.cell_index():
        return [db.ICplxTrans()]
    found = []
    walker = db.RecursiveInstanceIterator(layout, top)
    walker.targets = [cell.cell_index()]
    while not walker.at_end():
        if walker.inst_cell().cell_index() == cell.cell_index():
            found.append(walker.trans() * walker.inst_trans())
            if len(found) > PLACEMENT_LIMIT:
                return None
        walker.next()
    return found


def flat_texts(layout, info, area):
    index = layout.find_layer(info)
    texts = collections.Counter()
    if index is None:
        return texts
    walker = (db.RecursiveShapeIterator(layout, layout.top_cell(), index, area, True) if area is not None
              else db.RecursiveShapeIterator(layout, layout.top_cell(), index))
    walker.shape_flags = db.Shapes.STexts
    while not walker.at_end():
        text = walker.shape().text.transformed(walker.trans())
        texts[text.string, str(text.trans)] += 1
        walker.next()
    return texts


def flat_region(layout, info, area):
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, layout.top_cell(), index, area, True)) & area


class Counter(db.TileOutputReceiver):
    def __init__(self):
        self.count = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.count += obj


def tiled_xor(released, changed, info, threads):
    indexes = [layout.find_layer(info) for layout in (released, changed)]
    processor = db.TilingProcessor()
    for name, layout, index in zip(("released", "changed"), (released, changed), indexes):
        if index is None:
            index = layout.layer(info)
        processor.input(name, layout, layout.top_cell().cell_index(), index)
    processor.dbu = released.dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.frame = released.top_cell().dbbox() + changed.top_cell().dbbox()
    counter = Counter()
    processor.output("count", counter)
    processor.queue("_output(count, ((released ^ changed) & _tile).count)")
    processor.execute("gds_layers xor")
    return counter.count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="the released layout's GDS")
    parser.add_argument("--changed", required=True, help="the metal revision's GDS")
    parser.add_argument("--out", required=True, help="table of layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--platform", default=str(PLATFORM))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.unlink(missing_ok=True)
    start = time.monotonic()

    kit = Kit(pathlib.Path(args.platform))
    released, changed = read(args.released), read(args.changed)
    faults = []
    if released.top_cell().name != changed.top_cell().name:
        fail(f"top cells {released.top_cell().name} and {changed.top_cell().name} differ")
    if abs(released.dbu - changed.dbu) > 1e-12:
        fail(f"database units {released.dbu} and {changed.dbu} differ")

    infos = sorted({(info.layer, info.datatype) for layout in (released, changed)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    infos = [db.LayerInfo(layer, datatype) for layer, datatype in infos]
    before, after = flat_counts(released, infos), flat_counts(changed, infos)

    # cell by cell first, then flat only where a cell differs
    changes = Changes()
    lone_cells = compare_cells(released, changed, infos, changes)
    differing = {}
    for info in infos:
        cells = {cell for cell, layer in changes.boxes if layer == info}
        if not cells:
            differing[info] = 0
            continue
        area = db.Region()
        everywhere = False
        for cell in cells:
            paths = [placements(layout, cell) for layout in (released, changed)]
            if any(path is None for path in paths):
                everywhere = True
                break
            for trans in paths[0] + paths[1]:
                for box in changes.boxes[cell, info]:
                    area.insert(box.transformed(trans))
        if everywhere:
            count = tiled_xor(released, changed, info, args.threads)
            texts = [flat_texts(layout, info, None) for layout in (released, changed)]
        else:
            area.merge()
            count = (flat_region(released, info, area) ^ flat_region(changed, info, area)).count()
            texts = [flat_texts(layout, info, area) for layout in (released, changed)]
        differing[info] = count + sum(unmatched_texts(*texts).values())

    # table
    rows = []
    for info in infos:
        key = (info.layer, info.datatype)
        name = kit.names.get(key)
        kind = kit.kind(info.layer)
        rows.append((f"{info.layer}/{info.datatype}", name or "none", kind, before[info], after[info], differing[info]))
        if name is None:
            faults.append(f"layer {info.layer}/{info.datatype} has no name in the kit's layer map")
        elif differing[info] and kind == "other":
            faults.append(f"base layer {info.layer}/{info.datatype} ({name}) differs in {differing[info]} shapes")
    masks = [f"{layer} {name}" for layer, name, _, _, _, count in rows if count]
    lines = [f"released {args.released}", f"changed  {args.changed}",
             f"{'layer':<9}{'name':<18}{'class':<7}{'before':>12}{'after':>12}{'differing':>11}"]
    lines += [f"{layer:<9}{name:<18}{kind:<7}{count_before:>12,}{count_after:>12,}{count:>11,}"
              for layer, name, kind, count_before, count_after, count in rows]
    if lone_cells:
        lines.append(f"cells in one layout only: {' '.join(sorted(lone_cells)[:10])}")
    lines.append(f"mask set: {', '.join(masks) if masks else 'none'}")
    lines += [f"FAIL masks: {fault}" for fault in faults]
    lines.append(f"gds_layers: {len(faults)} faults" if faults else
                 f"gds_layers: {len(masks)} layers differ, all metal or via")
    lines.append(f"compared in {time.monotonic() - start:.0f} s")
    report = "\n".join(lines) + "\n"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(report)
    print(report, end="")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
