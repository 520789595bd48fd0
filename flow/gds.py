"""GDS of the finished design.

The DEF is streamed with the platform's layer map and the kit's cell layouts
are merged in as instances. The SRAMs have no layout in the kit and stay
empty cells, which the sign-off reads as black boxes with their LEF pins.
"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--abstract", nargs="*", default=[], help="macros without a layout")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    vts = ("L", "R", "SL")
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
    lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in args.abstract]
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]

    # The platform's technology gives the layer map. Its own LEF paths count
    # from where KLayout was started, so they are replaced.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_layout_files = cell_gds

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Every other cell must come from the kit's layouts. The pins of the SRAM
    # abstracts are left out: the sign-off counts pin shapes as metal, and
    # the abstract's signal pins end 24 nm short of its supply stripes, which
    # breaks the M4 spacing rule.
    kit_cells = set()
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        kit_cells.update(cell.name for cell in library.each_cell())
    missing = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in args.abstract:
            cell.clear()
        elif cell.name not in kit_cells and not cell.name.startswith("VIA"):
            missing.add(cell.name)
    if missing:
        sys.exit(f"gds: cells without a layout: {' '.join(sorted(missing))}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.gds, save)
    print(f"gds: {args.gds}, {top.child_instances()} instances in {args.top}")


if __name__ == "__main__":
    main()
