"""Stream a routed DEF to GDS with the kit's cell layouts, and check the result."""

import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def def_placements(path):
    """Components, and vias placed in the regular and special wiring, of a DEF."""
    keywords = {"NEW", "+", ";", "(", "RECT", "MASK", "VIRTUAL"}
    components = 0
    vias = 0
    section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and words[-1] == ";":
                section = words[0]
                if section == "COMPONENTS":
                    components = int(words[1])
                continue
            if words[0] == "END":
                section = None
                continue
            if section in ("NETS", "SPECIALNETS"):
                for before, word in zip(words, words[1:]):
                    if before == ")" and word not in keywords and not word.lstrip("-").isdigit():
                        vias += 1
    return components, vias


def main():
    arguments = parse_arguments()
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, which loses every via
    # of a DEF streamed from elsewhere. Absolute paths are given instead.
    lefdef.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
    lefdef.read_lef_with_def = False
    # cells come from the kit's GDS, never from their LEF abstracts
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = [os.path.abspath(gds) for gds in arguments.cells]

    layout = db.Layout()
    layout.read(arguments.def_file, options)

    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no top cell {arguments.top} in {arguments.def_file}")
    faults = []
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.is_empty():
            faults.append(f"cell {cell.name} has no layout")
    # Each component and each via of the DEF's wiring is one instance of the top cell. A via
    # that no LEF defines is dropped with a warning only, so the counts are compared.
    components, vias = def_placements(arguments.def_file)
    instances = top.child_instances()
    if instances != components + vias:
        faults.append(f"{instances} instances in the top cell, against {components} components"
                      f" and {vias} vias in the DEF")

    layout.write(arguments.out)
    print(f"gds: {instances} instances ({components} components, {vias} vias), {layout.cells()} cells")
    for fault in faults[:20]:
        print(f"FAULT: {fault}")
    if faults:
        sys.exit(f"gds: {len(faults)} faults")


if __name__ == "__main__":
    main()
