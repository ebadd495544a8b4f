# Stream a routed DEF to GDS with the layouts of its cells

import os

import pya

design = os.environ["FLOW_DESIGN"]
def_file = os.environ["FLOW_DEF"]
gds_out = os.environ["FLOW_GDS"]
platform = os.environ["PLATFORM_DIR"]
# The reader takes relative LEF paths from the DEF's folder
lefs = [os.path.abspath(path) for path in os.environ["FLOW_LEFS"].split()]
layouts = os.environ["FLOW_CELL_GDS"].split()


def step(text):
    print(f"gds: {text}", flush=True)


# KLayout ends with 0 on a Python exit, so a failure ends the process itself
def fail(text):
    print(f"gds: FAIL {text}", flush=True)
    os._exit(1)


def stream():
    # Read the DEF with the technology's layer map
    # Pins go to the pin datatype and the drawn one, with labels on the text datatype, as the map gives them.
    technology = pya.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    # Give this design's via cells their own names, so that a GDS merged into a higher level keeps them apart.
    lefdef.via_cellname_prefix = f"{design}_VIA_"
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        fail(f"no cell {design} in {def_file}")
    step(f"read {def_file}")

    # Empty every cell but the top and its vias, then load the cells' layouts over them
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith(f"{design}_VIA_"):
            continue
        cell.clear()
        abstracts.add(cell.name)
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    for path in layouts:
        layout.read(path, merge)
        step(f"merged {path}")

    # Every placed cell needs a layout
    empty = sorted(
        layout.cell(index).name
        for index in top.each_child_cell()
        if layout.cell(index).is_empty() and layout.cell(index).name in abstracts
    )
    if empty:
        fail(f"{len(empty)} cells without a layout, such as {', '.join(empty[:5])}")

    # Keep only the design's tree
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)
    result.write(gds_out)
    step(f"wrote {gds_out} with {result.cells()} cells")


# A failure of any step, such as an unreadable file, ends the run as a failure
try:
    stream()
except Exception as error:
    fail(str(error))
