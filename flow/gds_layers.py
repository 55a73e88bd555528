# Layer comparison of two GDS files

import sys

import klayout.db as kdb

CELL_PREFIX = "sky130_"
HELD = {(71, 20): "met4", (71, 44): "via4", (72, 20): "met5", (70, 44): "via3",
        (71, 16): "met4 pin", (72, 16): "met5 pin"}


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


def placements(layout):
    found = set()
    for instance in layout.top_cell().each_inst():
        if instance.cell.name.startswith(CELL_PREFIX):
            found.add((instance.cell.name, str(instance.trans)))
    return found


def wiring(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return kdb.Region()
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.unselect_cells(CELL_PREFIX + "*")
    return kdb.Region(iterator)


before_path, after_path = sys.argv[1], sys.argv[2]
print(f"gds_layers: {after_path} against {before_path}", flush=True)
before = load(before_path)
after = load(after_path)

# Compare the standard cells and macros placed in the top cell
moved = placements(before) ^ placements(after)
print(f"gds_layers: cell placements {'equal' if not moved else f'differ in {len(moved)} entries'}")

# Compare the wiring layer by layer, cells left out
keys = set()
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
changed = []
for key in sorted(keys):
    difference = wiring(before, key) ^ wiring(after, key)
    name = HELD.get(key, "")
    if difference.is_empty():
        print(f"gds_layers: {key[0]}/{key[1]} {name} equal")
    else:
        area = difference.area() * after.dbu * after.dbu
        print(f"gds_layers: {key[0]}/{key[1]} {name} differs, {area:.2f} um2 in {difference.count()} shapes")
        changed.append(key)

held_changed = [HELD[key] for key in changed if key in HELD]
print(f"gds_layers: layers that differ: {', '.join(f'{k[0]}/{k[1]}' for k in changed) or 'none'}")
if moved or held_changed:
    print(f"gds_layers: FAILED, held layers changed: {held_changed}, placements changed: {len(moved)}")
    sys.exit(1)
print("gds_layers: passed, met4, met5, via3, via4 and every placement are as they were")
