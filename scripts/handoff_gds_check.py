import sys

import pya

# Run by klayout -b -r with -rd design=, gds=, facts=, and for a level that merges hardened
# blocks, merged="NAME=GDS ...". empty= names the cells that may stand empty.

# GDS layer numbers of the ASAP7 front end, M1 to M5 and V0 to V5.
KEEP_OUT_LAYERS = set(range(1, 18)) | {18, 19, 20, 21, 25, 30, 35, 40, 45, 50, 55}

# OpenDB orientations as KLayout writes them.
ORIENTATIONS = {"R0": "r0", "R90": "r90", "R180": "r180", "R270": "r270",
                "MX": "m0", "MY": "m90", "MXR90": "m45", "MYR90": "m135"}

failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= 20:
        print(f"FAIL {message}")


def finish():
    if failures:
        print(f"GDS CHECK FAILED: {len(failures)} faults")
        sys.exit(1)
    print(f"GDS CHECK PASSED: {design}")
    sys.exit(0)


def read_layout(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print(f"FAIL cannot read {path}: {error}")
        sys.exit(1)
    return layout


def shapes_in(cell, layer):
    return not cell.bbox(layer).empty()


for name in ("design", "gds", "facts"):
    if name not in globals():
        print(f"FAIL {name} is not given")
        sys.exit(1)
merged_paths = dict(item.split("=", 1) for item in globals().get("merged", "").split())
allowed_empty = set(globals().get("empty", "").split())

# FACTS
die = None
keep_out = None
blocks = []
try:
    with open(facts) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "die" and len(words) == 5:
                die = pya.DBox(*map(float, words[1:]))
            elif words[0] == "keep_out" and len(words) == 5:
                keep_out = pya.DBox(*map(float, words[1:]))
            elif words[0] == "block" and len(words) == 10:
                blocks.append((words[1], words[2], words[3], pya.DBox(*map(float, words[4:8])), float(words[8]), float(words[9])))
            else:
                fail(f"unread line in {facts}: {line.strip()}")
except OSError as error:
    print(f"FAIL cannot read {facts}: {error}")
    sys.exit(1)
if die is None:
    fail(f"{facts} gives no die")
    finish()

layout = read_layout(gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != design:
    fail(f"{gds} has top cells {[cell.name for cell in tops]}, not {design} alone")
    finish()
top = tops[0]

# OUTLINE
outline = top.dbbox()
if outline != die:
    fail(f"the layout spans {outline}, the die {die}")

# EMPTY CELLS
# A cell that the merge found no layout for stands empty.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
for name in empty:
    if name not in allowed_empty:
        fail(f"cell {name} is empty")
print(f"empty cells: {' '.join(empty) if empty else 'none'}")

# BLOCK PLACEMENTS
placed = {}
for instance in top.each_inst():
    placed.setdefault(instance.cell.name, []).append(instance)
for name, master, orient, box, width, height in blocks:
    matches = [instance for instance in placed.get(master, [])
               if pya.DBox(0, 0, width, height).transformed(instance.dcplx_trans) == box
               and str(instance.trans).split()[0] == ORIENTATIONS.get(orient)]
    if len(matches) != 1:
        fail(f"{name} ({master}, {orient} at {box}) is placed {len(matches)} times in the layout")
for master in {block[1] for block in blocks}:
    wanted = sum(1 for block in blocks if block[1] == master)
    if len(placed.get(master, [])) != wanted:
        fail(f"{master} is placed {len(placed.get(master, []))} times in the layout, {wanted} times in the database")
print(f"blocks placed: {len(blocks)}")

# MERGED BLOCKS
# Each block's cell must hold exactly the layout delivered for that block. Layers that only
# one side has must be empty in the compared cells.
for name, path in merged_paths.items():
    index = layout.cell_by_name(name)
    if index is None:
        fail(f"{gds} has no cell {name}")
        continue
    cell = layout.cell(index)
    block_layout = read_layout(path)
    block_tops = block_layout.top_cells()
    if len(block_tops) != 1 or block_tops[0].name != name:
        fail(f"{path} has top cells {[cell.name for cell in block_tops]}, not {name} alone")
        continue
    block_cell = block_tops[0]
    if cell.is_empty() or not shapes_in(cell, layout.layer(19, 0)):
        fail(f"cell {name} in {gds} holds no M1 shape, so its layout was not merged")
    diff = pya.LayoutDiff()
    kinds = {}
    only = []

    def count(kind):
        return lambda *arguments: kinds.__setitem__(kind, kinds.get(kind, 0) + 1)

    for event in ("polygon", "box", "path", "text", "edge", "instance"):
        getattr(diff, f"on_{event}_in_a_only")(count(f"{event} only in the merged cell"))
        getattr(diff, f"on_{event}_in_b_only")(count(f"{event} only in the block's own layout"))
    diff.on_cell_in_a_only(count("cell only in the merged hierarchy"))
    diff.on_cell_in_b_only(count("cell only in the block's own hierarchy"))
    diff.on_bbox_differs(count("cell outline differs"))
    diff.on_layer_in_a_only(lambda info: only.append(("a", info)))
    diff.on_layer_in_b_only(lambda info: only.append(("b", info)))
    # Without Verbose the comparison stops at the first difference and names none. The merge
    # reads the kit's cells from the kit and again from the block's GDS, so the top's copy of
    # a cell that both use holds each of its shapes twice; duplicates are not differences.
    diff.compare(cell, block_cell, pya.LayoutDiff.Verbose | pya.LayoutDiff.IgnoreDuplicates)
    for side, info in only:
        owner, owner_cell = (layout, cell) if side == "a" else (block_layout, block_cell)
        if shapes_in(owner_cell, owner.layer(info)):
            kinds[f"shapes on {info} in one side only"] = kinds.get(f"shapes on {info} in one side only", 0) + 1
    for kind, number in sorted(kinds.items()):
        fail(f"{name}: {number} x {kind}")
    if not kinds:
        print(f"merged {name}: identical to {path}")
        twice = []
        counted = pya.LayoutDiff()
        for event in ("polygon", "box", "path", "text"):
            getattr(counted, f"on_{event}_in_a_only")(lambda *arguments: twice.append(1))
        counted.compare(cell, block_cell, pya.LayoutDiff.Verbose)
        print(f"note: {len(twice)} shapes of the merged {name} and its cells stand twice")

# KEEP-OUT
# No cell and no shape of the front end, M1 to M5 or their vias may reach into the box.
if keep_out is not None:
    box = keep_out.to_itype(layout.dbu)
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in KEEP_OUT_LAYERS:
            continue
        shapes = pya.RecursiveShapeIterator(layout, top, index, box, True)
        while not shapes.at_end():
            found[str(info)] = found.get(str(info), 0) + 1
            shapes.next()
    for layer, number in sorted(found.items()):
        fail(f"{number} shapes on layer {layer} inside the keep-out {keep_out}")
    cells = {}
    for instance in top.each_overlapping_inst(box):
        if not instance.cell.name.upper().startswith("VIA"):
            cells[instance.cell.name] = cells.get(instance.cell.name, 0) + 1
    for name, number in sorted(cells.items()):
        fail(f"{number} instances of {name} inside the keep-out {keep_out}")
    if not found and not cells:
        print(f"keep-out {keep_out}: no cell and no front-end, M1 to M5 or V0 to V5 shape")

finish()
