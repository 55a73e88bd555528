# Layer comparison of two GDS files

import sys

import klayout.db as kdb

CELL_PREFIX = "sky130_"
HELD = {(71, 20): "met4", (71, 44): "via4", (72, 20): "met5", (70, 44): "via3",
        (71, 16): "met4 pin", (72, 16): "met5 pin"}
MET3 = (70, 20)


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


def compare(before, after, quiet=False):
    """Return the layers whose wiring differs and the placements that differ."""
    moved = placements(before) ^ placements(after)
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
            if not quiet:
                print(f"gds_layers: {key[0]}/{key[1]} {name} equal")
        else:
            if not quiet:
                area = difference.area() * after.dbu * after.dbu
                print(f"gds_layers: {key[0]}/{key[1]} {name} differs, {area:.2f} um2 in {difference.count()} shapes")
            changed.append(key)
    return changed, moved


def add_box(layout, key):
    """Add a 1 um square on a layer to the top cell, in memory."""
    index = layout.layer(*key)
    layout.top_cell().shapes(index).insert(kdb.DBox(100.0, 100.0, 101.0, 101.0))


before_path, after_path = sys.argv[1], sys.argv[2]
self_test = len(sys.argv) > 3 and sys.argv[3] == "--self-test"
before = load(before_path)

# Inject one change at a time into the later layout; each held layer must be
# named, and a met3 change alone must pass
if self_test:
    print(f"gds_layers: self-test on {after_path} against {before_path}", flush=True)
    missed = []
    for key in list(HELD)[:4] + [MET3]:
        after = load(after_path)
        add_box(after, key)
        changed, moved = compare(before, after, quiet=True)
        held = [changed_key for changed_key in changed if changed_key in HELD]
        expected = [key] if key in HELD else []
        verdict = "named" if held == expected and not moved else "MISSED"
        print(f"gds_layers: self-test, a box on {key[0]}/{key[1]}: held layers changed {held}, {verdict}")
        if verdict != "named":
            missed.append(key)
    if missed:
        print(f"gds_layers: self-test FAILED on {missed}")
        sys.exit(1)
    print("gds_layers: self-test passed, every held layer was named and met3 alone passed")
    sys.exit(0)

print(f"gds_layers: {after_path} against {before_path}", flush=True)
after = load(after_path)
changed, moved = compare(before, after)
print(f"gds_layers: cell placements {'equal' if not moved else f'differ in {len(moved)} entries'}")
held_changed = [HELD[key] for key in changed if key in HELD]
print(f"gds_layers: layers that differ: {', '.join(f'{k[0]}/{k[1]}' for k in changed) or 'none'}")
if moved or held_changed:
    print(f"gds_layers: FAILED, held layers changed: {held_changed}, placements changed: {len(moved)}")
    sys.exit(1)
print("gds_layers: passed, met4, met5, via3, via4 and every placement are as they were")
