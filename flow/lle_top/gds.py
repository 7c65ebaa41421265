"""Stream the top's routed DEF to GDS with the kit's cell layouts and each hardened block's own GDS."""

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", action="append", default=[], help="GDS files of the kit's cells")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a hardened block and its own GDS, whose top cell is NAME")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def count_shapes(cell, layer, skip):
    count = 0
    shapes = cell.begin_shapes_rec(layer)
    if skip:
        shapes.unselect_cells(skip)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def lef_sizes(paths):
    """MACRO name -> (width, height) in microns from the LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def cell_names(paths):
    names = set()
    for path in paths:
        library = db.Layout()
        library.read(path)
        names.update(cell.name for cell in library.each_cell())
    return names


class BlockCopy:
    """Copies a block's top cell from its own GDS into a cell of the layout. The kit's cells
    inside it map to the layout's own copies, so each keeps one layout; its other cells come
    along, under the block's name where the layout already has a cell of that name."""

    def __init__(self, layout, kit_names, block):
        self.layout = layout
        self.kit_names = kit_names
        self.block = block
        self.source = db.Layout()
        self.mapping = {}

    def copy(self, path, target):
        self.source.read(path)
        top = self.source.cell(self.block)
        if top is None:
            sys.exit(f"gds: {path} has no cell {self.block}")
        self.fill(target, top)

    def map_cell(self, index):
        if index in self.mapping:
            return self.mapping[index]
        cell = self.source.cell(index)
        existing = self.layout.cell(cell.name)
        if existing is not None and cell.name in self.kit_names:
            self.mapping[index] = existing.cell_index()
            return self.mapping[index]
        name = cell.name if existing is None else f"{self.block}_{cell.name}"
        created = self.layout.create_cell(name)
        self.mapping[index] = created.cell_index()
        self.fill(created, cell)
        return self.mapping[index]

    def fill(self, target, cell):
        for layer in self.source.layer_indexes():
            shapes = cell.shapes(layer)
            if not shapes.is_empty():
                target.shapes(self.layout.layer(self.source.get_info(layer))).insert(shapes)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = self.map_cell(instance.cell_index)
            target.insert(array)


def main():
    arguments = parse_arguments()
    blocks = {}
    for entry in arguments.block:
        name, _, path = entry.partition("=")
        if not name or not path:
            sys.exit(f"gds: --block {entry} is not NAME=GDS")
        if not os.path.isfile(path):
            sys.exit(f"gds: no GDS {path} for block {name}")
        blocks[name] = os.path.abspath(path)
    empty_allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, which loses every via
    # of a DEF streamed from elsewhere. Absolute paths are given instead.
    lefdef.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
    lefdef.read_lef_with_def = False
    # Every cell from its own layout, never from its LEF abstract. Blocks are left empty
    # here and copied in below, since their GDS holds the kit's cells again.
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = [os.path.abspath(gds) for gds in arguments.cells]

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    kit_names = cell_names(arguments.cells)
    for name, path in blocks.items():
        cell = layout.cell(name)
        if cell is not None:
            if not cell.is_empty():
                sys.exit(f"gds: block {name} already has a layout before its GDS is read")
            BlockCopy(layout, kit_names, name).copy(path, cell)

    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no top cell {arguments.top} in {arguments.def_file}")
    faults = []
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        # a second layout of one cell comes in under a changed name
        if "$" in cell.name:
            faults.append(f"cell {cell.name}: two layouts of one cell")
        if cell.is_empty():
            if empty_allowed and empty_allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                faults.append(f"cell {cell.name} has no layout")
    # a block's layout must have the size of the abstract that the top was placed with
    sizes = lef_sizes(arguments.lef)
    for name in blocks:
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"block {name} is not placed in {arguments.top}")
        elif cell.is_empty() or cell.child_instances() == 0:
            faults.append(f"block {name} took no layout from its GDS")
        elif name not in sizes:
            faults.append(f"block {name} has no SIZE in the LEF files")
        else:
            box = cell.dbbox()
            width, height = sizes[name]
            if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or \
                    abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
                faults.append(f"block {name}: GDS spans {box}, its LEF {width} x {height} um")

    # The router's vias from V2 up lie in no cell of the kit, so each layer must hold some
    # outside the blocks.
    skip = [layout.cell(name).cell_index() for name in blocks if layout.cell(name) is not None]
    via_layers = {}
    for name, number in (("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55), ("V6", 65)):
        index = layout.find_layer(number, 0)
        count = 0 if index is None else count_shapes(top, index, skip)
        via_layers[name] = count
        if count == 0:
            faults.append(f"no {name} shapes: the router's vias were lost")

    layout.write(arguments.out)
    print(f"gds: {top.child_instances()} instances, {layout.cells()} cells, "
          f"empty by design {sorted(set(empty))}, via shapes by layer {via_layers}")
    for fault in faults[:20]:
        print(f"FAULT: {fault}")
    if faults:
        sys.exit(f"gds: {len(faults)} faults")


if __name__ == "__main__":
    main()
