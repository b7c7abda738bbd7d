"""Streams a routed DEF to GDS with the layouts of its cells merged in.

merge_gds.py --def D --tech LYT --lef L... --gds G... [--allow-empty REGEX] -o OUT
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default=None)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The technology's own LEF paths count from the DEF's folder, so the LEF
    # files are named here in full and replace them.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.paths_relative_to_cwd = True
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Only the LEF's macros are replaced. The reader makes cells of the
    # DEF's vias too, and those keep their shapes.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))

    # cell layouts
    drawn = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            drawn.setdefault(cell.name, (library, cell))

    missing = []
    empty = []
    for cell in list(layout.each_cell()):
        if cell.name not in macros:
            continue
        cell.clear()
        if cell.name in drawn:
            cell.copy_tree(drawn[cell.name][1])
        elif args.allow_empty and re.fullmatch(args.allow_empty, cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)))

    layout.cleanup()
    layout.write(args.output)
    print(f"merge_gds: {top.name} with {len(drawn)} drawn cells read, "
          f"{len(empty)} left empty ({', '.join(sorted(empty)) or 'none'}), written to {args.output}")


if __name__ == "__main__":
    main()
