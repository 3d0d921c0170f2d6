import fnmatch
import os
import re
import subprocess
import sys

import klayout.db as db

FLOW = os.path.dirname(os.path.abspath(__file__))
FLAVORS = ["R", "L", "SL"]


def read_settings():
    script = (
        f"source {{{os.path.join(FLOW, 'settings.tcl')}}}\n"
        "puts [list $DESIGN_NAME $TECH_LEF $LAYER_TECHNOLOGY]\n"
        "puts $MACRO_LEF_FILES\n"
        "puts $GDS_EMPTY_MACROS\n"
        f"puts [lmap flavor {{{' '.join(FLAVORS)}}} {{cell_lef_file $flavor}}]\n"
        f"puts [lmap flavor {{{' '.join(FLAVORS)}}} {{cell_gds_file $flavor}}]\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"tclsh could not read the settings: {result.stderr.strip()}")
    lines = result.stdout.splitlines()
    design, tech_lef, technology = lines[0].split()
    return {
        "design": design,
        "tech_lef": tech_lef,
        "technology": technology,
        "macro_lefs": lines[1].split(),
        "empty_macros": lines[2].split(),
        "cell_lefs": lines[3].split(),
        "cell_gds": lines[4].split(),
    }


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.M))
    return names


def main():
    build = os.environ["FLOW_BUILD"]
    def_file = os.path.join(build, "6_final.def")
    gds_file = os.path.join(build, "6_final.gds")
    settings = read_settings()
    lef_files = [settings["tech_lef"]] + settings["cell_lefs"] + settings["macro_lefs"]
    for path in lef_files + settings["cell_gds"] + [def_file, settings["technology"]]:
        if not os.path.exists(path):
            sys.exit(f"{path} is missing")

    # READ THE DEF
    # The technology's reader options carry the platform's layer map. Its LEF paths are
    # relative to the DEF's folder, so they are replaced by full ones, or the vias are
    # lost with no more than a warning.
    technology = db.Technology()
    technology.load(settings["technology"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(settings["design"])
    if top is None:
        sys.exit(f"{def_file} has no cell {settings['design']}")

    # CELL LAYOUTS
    # Cells made from LEF abstracts are emptied and filled from the kit's GDS. Via cells
    # keep what the DEF gave them.
    abstracts = lef_macros(settings["cell_lefs"] + settings["macro_lefs"])
    for cell in layout.each_cell():
        if cell.name in abstracts:
            cell.clear()
    for path in settings["cell_gds"]:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(settings["design"])
    merged_top.copy_tree(top)

    # EMPTY CELLS
    empty = []
    missing = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.bbox().empty():
            continue
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in settings["empty_macros"]):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"{len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")

    merged.write(gds_file)
    print(f"wrote {gds_file}: {merged.cells()} cells, empty macros {' '.join(sorted(empty))}")


if __name__ == "__main__":
    main()
