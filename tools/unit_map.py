"""Picture of a placed or routed database with the cells coloured by unit.

openroad -exit -no_init -python tools/unit_map.py DB.odb boxes.txt
$PYTHON_EXE tools/unit_map.py boxes.txt picture.png
"""
import re
import sys

UNITS = [
    ("page input", r"u_page_in/", "#4f81bd"),
    ("splitter", r"u_splitter/", "#1f3f7f"),
    ("lane 0", r"g_lane\[0\]", "#c0504d"),
    ("lane 1", r"g_lane\[1\]", "#f79646"),
    ("lane 2", r"g_lane\[2\]", "#9bbb59"),
    ("lane 3", r"g_lane\[3\]", "#8064a2"),
    ("compactor", r"u_compactor/", "#000000"),
    ("queue", r"u_queue/", "#4bacc6"),
    ("status", r"u_status/", "#7f7f7f"),
    ("decoder", r"u_decoder/", "#e36c09"),
    ("host fifo", r"u_fifo/", "#00b050"),
]


def dump(odb_path, text_path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    with open(text_path, "w") as out:
        die = block.getDieArea()
        out.write(f"die {die.xMin() / dbu} {die.yMin() / dbu} {die.xMax() / dbu} {die.yMax() / dbu}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") or master.getName().startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            name = inst.getName().replace("\\", "")
            kind = "other"
            for unit, pattern, _ in UNITS:
                if re.search(pattern, name):
                    kind = unit
                    break
            if master.isBlock():
                kind = "macro"
            box = inst.getBBox()
            out.write(f"{kind.replace(' ', '_')} {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")


def render(text_path, png_path):
    import klayout.db as kdb
    import klayout.lay as lay
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pfe")
    colours = {unit.replace(" ", "_"): colour for unit, _, colour in UNITS}
    colours["other"] = "#bfbfbf"
    colours["macro"] = "#404040"
    colours["die"] = "#000000"
    layers = {}
    for number, kind in enumerate(colours):
        layers[kind] = layout.layer(number + 1, 0)
    for line in open(text_path):
        kind, *coords = line.split()
        x0, y0, x1, y1 = (float(value) for value in coords)
        box = kdb.DBox(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(layers[kind]).insert(kdb.DPath([kdb.DPoint(x0, y0), kdb.DPoint(x1, y0), kdb.DPoint(x1, y1), kdb.DPoint(x0, y1), kdb.DPoint(x0, y0)], 0.3))
        else:
            top.shapes(layers[kind]).insert(box)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("pfe").cell_index(), index)
    for kind, colour in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(colours).index(kind) + 1}/0@{index + 1}"
        value = int(colour[1:], 16)
        properties.fill_color = value
        properties.frame_color = value
        properties.dither_pattern = 0 if kind != "macro" else 5
        view.insert_layer(view.end_layers(), properties)
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 640, 400)


if sys.argv[1].endswith(".odb"):
    dump(sys.argv[1], sys.argv[2])
else:
    render(sys.argv[1], sys.argv[2])
