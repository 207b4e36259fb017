import argparse
import os
import re
import sys
import tempfile
import time

import klayout.db as db

# Reader warnings that mean geometry was lost
LOSS_WARNING = re.compile(r"\b(macro|via|lef|layer)\b", re.IGNORECASE)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream one level from its DEF to GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="tech LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="fakeram.*", help="names of cells that may stay empty")
    return parser.parse_args()


def fail(errors):
    for error in errors:
        print(f"ERROR: {error}")
    print(f"gds: {len(errors)} error(s), no output written")
    sys.exit(1)


# KLayout prints reader warnings on the process's own stdout and stderr, not through
# Python, so both descriptors are redirected to a file for the length of the read.
def read_with_warnings(layout, path, options):
    with tempfile.TemporaryFile(mode="w+") as capture:
        sys.stdout.flush()
        sys.stderr.flush()
        saved = [os.dup(1), os.dup(2)]
        os.dup2(capture.fileno(), 1)
        os.dup2(capture.fileno(), 2)
        try:
            layout.read(path, options)
        finally:
            sys.stdout.flush()
            sys.stderr.flush()
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            for descriptor in saved:
                os.close(descriptor)
            capture.seek(0)
            lines = capture.read().splitlines()
            for line in lines:
                print(line)
    return [line for line in lines if line.startswith("Warning")]


def lef_macros(paths):
    names = set()
    pattern = re.compile(r"^\s*MACRO\s+(\S+)")
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = pattern.match(line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    arguments = parse_arguments()
    start = time.monotonic()
    errors = []

    # INPUT FILES
    # Every path is made absolute here. The LEF/DEF reader counts relative LEF paths from
    # the DEF's folder and skips a LEF it cannot open without a word.
    def_file = os.path.abspath(arguments.def_file)
    lef_files = [os.path.abspath(path) for path in arguments.lef]
    gds_files = [os.path.abspath(path) for path in arguments.gds]
    tech_file = os.path.abspath(arguments.tech)
    out_file = os.path.abspath(arguments.out)
    for path in [def_file, tech_file] + lef_files + gds_files:
        if not os.path.isfile(path):
            errors.append(f"missing input file {path}")
    if errors:
        fail(errors)

    # DEF WITH LEF
    # Mode 2 leaves every LEF macro as an empty ghost cell, filled from the GDS below.
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    for warning in read_with_warnings(layout, def_file, options):
        message = warning.split(" (line=")[0]
        if LOSS_WARNING.search(message):
            errors.append(f"reader lost geometry: {warning}")

    top = layout.cell(arguments.top)
    if top is None:
        errors.append(f"no cell {arguments.top} in {def_file}")
    elif [cell.name for cell in layout.top_cells()] != [arguments.top]:
        errors.append(f"top cells after DEF read: {' '.join(cell.name for cell in layout.top_cells())}")
    if errors:
        fail(errors)

    # GDS LIBRARIES
    libraries = []
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-12:
            errors.append(f"{path} has a DBU of {library.dbu}, the DEF read {layout.dbu}")
        layers = db.LayerMapping()
        layers.create_full(layout, library)
        libraries.append((path, library, layers))
    if errors:
        fail(errors)

    # MERGE
    # Cells named in a LEF are shared by name and taken from the first GDS that holds them.
    # Every other GDS cell (a block's own vias and black boxes) is private to its file and
    # is renamed when the name is taken, because two levels can define one via name differently.
    macros = lef_macros(lef_files)
    holders = {}
    for index, (path, library, layers) in enumerate(libraries):
        for cell in library.each_cell():
            if not cell.is_ghost_cell():
                holders.setdefault(cell.name, []).append(index)

    shared = {}
    private = {}

    def copy_cell(index, source, target):
        path, library, layers = libraries[index]
        target.copy_shapes(source, layers)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = child_cell(index, instance.cell).cell_index()
            if instance.prop_id:
                target.insert(array, layout.properties_id(library.properties_array(instance.prop_id)))
            else:
                target.insert(array)

    def child_cell(index, source):
        if source.name in macros:
            return shared_cell(source.name)
        key = (index, source.cell_index())
        if key not in private:
            name = source.name if layout.cell(source.name) is None else layout.unique_cell_name(source.name)
            private[key] = layout.create_cell(name)
            copy_cell(index, source, private[key])
        return private[key]

    def shared_cell(name):
        if name in shared:
            return shared[name]
        target = layout.cell(name)
        if target is None:
            target = layout.create_cell(name)
        elif not target.is_ghost_cell():
            errors.append(f"GDS cell {name} clashes with cell {name} of the DEF")
            return target
        shared[name] = target
        if name not in holders:
            return target
        first = holders[name][0]
        source = libraries[first][1].cell(name)
        for other in holders[name][1:]:
            if libraries[other][1].cell(name).bbox() != source.bbox():
                errors.append(f"cell {name} differs between {libraries[first][0]} and {libraries[other][0]}")
        copy_cell(first, source, target)
        target.ghost_cell = False
        return target

    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell():
            shared_cell(cell.name)

    # CHECKS
    allowed = re.compile(arguments.allow_empty)
    empty_allowed = []
    instances = top.child_instances()
    for index in sorted(top.called_cells(), key=lambda index: layout.cell(index).name):
        cell = layout.cell(index)
        instances += cell.child_instances()
        cell.ghost_cell = False
        if not cell.bbox().empty():
            continue
        if allowed.fullmatch(cell.name):
            empty_allowed.append(cell.name)
        else:
            errors.append(f"cell {cell.name} has no geometry, no GDS file holds it")
    if [cell.name for cell in layout.top_cells()] != [arguments.top]:
        errors.append(f"top cells after merge: {' '.join(cell.name for cell in layout.top_cells())}")
    if errors:
        fail(errors)

    # WRITE
    # Time stamps are left out, so the same inputs give the same file.
    save = technology.save_layout_options
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    handle, temporary = tempfile.mkstemp(prefix=".gds.", suffix=".gds", dir=os.path.dirname(out_file))
    os.close(handle)
    try:
        layout.write(temporary, save)
        os.replace(temporary, out_file)
    finally:
        if os.path.exists(temporary):
            os.remove(temporary)

    # SUMMARY
    print(f"gds: {arguments.top} written to {out_file}")
    print(f"gds: cells {len(top.called_cells()) + 1}, instances {instances} ({top.child_instances()} in the top cell)")
    print(f"gds: empty cells allowed {len(empty_allowed)}: {' '.join(empty_allowed) or '-'}")
    print(f"gds: size {os.path.getsize(out_file) / 1e6:.2f} MB, time {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    main()
