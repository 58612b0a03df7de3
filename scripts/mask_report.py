#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ------------------------------------------------------------------ LAYERS
# A metal-only change may redraw the first layers and must keep the held ones
# above them. Every other layer is a base layer.
METAL = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4")
HELD = ("Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
KIT_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
NAMED = 3


def layer_table(path):
    """Names by (layer, datatype) and layer families by layer number, from
    the kit's KLayout layer table."""
    names, families = {}, {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name, source = node.findtext("name"), node.findtext("source")
        match = re.match(r"\s*(\d+)/(\d+)", source or "")
        if not name or not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        names[key] = name
        families.setdefault(key[0], name.split(".")[0])
    return names, families


class Layers:
    def __init__(self, path):
        self.names, self.families = layer_table(path)

    def name(self, key):
        if key in self.names:
            return self.names[key]
        family = self.families.get(key[0])
        return f"{family}.{key[1]}" if family else f"{key[0]}/{key[1]}"

    def kind(self, key):
        family = self.families.get(key[0])
        return "metal" if family in METAL else "held" if family in HELD else "base"

    def label(self, key):
        return f"{self.name(key)} ({key[0]}/{key[1]})"


# ------------------------------------------------------------------ SHAPES
def shape_key(shape, trans=None):
    """A shape as a comparable value, boxes drawn as polygons counting as boxes."""
    if shape.is_box():
        item = shape.box
    elif shape.is_polygon() or shape.is_simple_polygon():
        item = shape.polygon
        if item.is_box():
            item = item.bbox()
    elif shape.is_path():
        item = shape.path
    elif shape.is_text():
        item = shape.text
    else:
        return ("other", str(shape))
    if trans is not None:
        item = item.transformed(trans)
    if isinstance(item, db.Box):
        return ("box", item.left, item.bottom, item.right, item.top)
    if isinstance(item, db.Text):
        return ("text", item.string, str(item.trans), item.size)
    return (type(item).__name__, str(item))


def cell_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        if cell.shapes(index).is_empty():
            continue
        info = layout.get_info(index)
        shapes[(info.layer, info.datatype)] = collections.Counter(shape_key(s) for s in cell.shapes(index).each())
    return shapes


def inst_key(inst):
    key = (inst.cell.name, str(inst.cplx_trans))
    if inst.is_regular_array():
        key += (inst.na, inst.nb, str(inst.a), str(inst.b))
    return key


def inst_name(inst):
    for value in (inst.properties() or {}).values():
        if isinstance(value, str):
            return value
    return None


def where(layout, key):
    trans = db.ICplxTrans.from_s(key[1])
    return f"({trans.disp.x * layout.dbu:.3f}, {trans.disp.y * layout.dbu:.3f}) {key[1].split()[0]}"


# ------------------------------------------------------------------ READING
class Side:
    """One layout: the top cell's shapes by layer with its vias laid flat,
    its other instances, and every cell below them."""

    def __init__(self, path, top_name, layers):
        self.layout = db.Layout()
        self.layout.read(path)
        tops = [c for c in self.layout.top_cells() if top_name in (None, c.name)]
        if len(tops) != 1:
            raise ValueError(f"{path}: {'no' if not tops else len(tops)} top cells"
                             + (f" named {top_name}" if top_name else ""))
        self.top = tops[0]
        layout = self.layout

        # A via is a leaf cell with shapes on routing layers alone.
        self.vias = {}
        for cell in layout.each_cell():
            if cell.cell_index() == self.top.cell_index() or cell.child_instances():
                continue
            shapes = [(layout.get_info(i), i) for i in layout.layer_indexes() if not cell.shapes(i).is_empty()]
            if shapes and all(layers.kind((info.layer, info.datatype)) != "base" for info, _ in shapes):
                self.vias[cell.cell_index()] = [((info.layer, info.datatype), list(cell.shapes(i).each()))
                                                for info, i in shapes]

        self.shapes = cell_shapes(layout, self.top)
        self.instances = collections.Counter()
        self.names = collections.defaultdict(list)
        self.roots = collections.defaultdict(list)
        for inst in self.top.each_inst():
            via = self.vias.get(inst.cell_index)
            if via is not None and not inst.is_regular_array():
                trans = inst.cplx_trans
                for key, items in via:
                    counter = self.shapes.setdefault(key, collections.Counter())
                    for shape in items:
                        counter[shape_key(shape, trans)] += 1
                continue
            key = inst_key(inst)
            self.instances[key] += 1
            self.names[key].append(inst_name(inst))
            self.roots[inst.cell_index].append(inst_name(inst) or f"{inst.cell.name} at {where(layout, key)}")

        # every cell below a placed instance, and the instances that hold it
        self.below = collections.defaultdict(set)
        for root in self.roots:
            for index in [root] + list(layout.cell(root).called_cells()):
                self.below[layout.cell(index).name].add(root)

    def holders(self, cell_name):
        names = [name for root in self.below.get(cell_name, ()) for name in self.roots[root]]
        shown = ", ".join(sorted(names)[:NAMED])
        return f"{len(names)} instances, such as {shown}" if len(names) > NAMED else shown

    def content(self, cell_name):
        cell = self.layout.cell(cell_name)
        return cell_shapes(self.layout, cell), collections.Counter(inst_key(i) for i in cell.each_inst())


# ------------------------------------------------------------------ COMPARING
def counts(before, after):
    added = after - before
    removed = before - after
    return sum(before.values()), sum(after.values()), sum(added.values()), sum(removed.values())


def compare_instances(old, new, fail):
    removed = old.instances - new.instances
    added = new.instances - old.instances
    gone, came = {}, {}
    for side, difference, found in ((old, removed, gone), (new, added, came)):
        for key, number in difference.items():
            for name in side.names[key][:number]:
                found.setdefault(name, []).append(key)
    for name in sorted(set(gone) | set(came), key=lambda n: (n is None, n or "")):
        before, after = gone.get(name, []), came.get(name, [])
        if name is not None and len(before) == 1 and len(after) == 1:
            (cell_a, trans_a), (cell_b, trans_b) = before[0][:2], after[0][:2]
            a, b = db.ICplxTrans.from_s(trans_a), db.ICplxTrans.from_s(trans_b)
            changes = []
            if cell_a != cell_b:
                changes.append(f"swapped from {cell_a} to {cell_b}")
            if (a.angle, a.is_mirror(), a.mag) != (b.angle, b.is_mirror(), b.mag):
                changes.append(f"turned from {a.to_s().split()[0]} to {b.to_s().split()[0]}")
            if a.disp != b.disp:
                dbu = old.layout.dbu
                changes.append(f"moved by ({(b.disp.x - a.disp.x) * dbu:.3f}, {(b.disp.y - a.disp.y) * dbu:.3f}) um "
                               f"from {where(old.layout, before[0])} to {where(new.layout, after[0])}")
            fail(f"instance {name} ({cell_a}) {', '.join(changes) or 'changed'}")
            continue
        for key in before:
            fail(f"instance {name or '(unnamed)'} ({key[0]}) at {where(old.layout, key)} is gone from the new layout")
        for key in after:
            fail(f"instance {name or '(unnamed)'} ({key[0]}) at {where(new.layout, key)} is new")
    return removed, added


def drawn_layers(layout, cell_name):
    """The layers that a cell draws on, with its cells below."""
    cell = layout.cell(cell_name)
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def main():
    parser = argparse.ArgumentParser(description="Layer by layer comparison of two GDS files of one top.")
    parser.add_argument("--before", required=True, help="the released GDS")
    parser.add_argument("--after", required=True, help="the metal-only change's GDS")
    parser.add_argument("--top", help="top cell (the only top cell of each file if not given)")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_TABLE),
                        help="the kit's KLayout layer table, which names the layers")
    args = parser.parse_args()

    started = time.time()
    for path in (args.before, args.after, args.layers):
        if not os.path.isfile(path):
            print(f"FAIL: cannot read {path}")
            print("FAIL: mask report")
            return 1
    layers = Layers(args.layers)
    try:
        old = Side(args.before, args.top, layers)
        new = Side(args.after, args.top, layers)
    except (RuntimeError, ValueError) as error:
        print(f"FAIL: {error}")
        print("FAIL: mask report")
        return 1
    findings = []
    lines = [f"mask report of {old.top.name}: {args.before} (before) against {args.after} (after)",
             f"layers named by {args.layers}",
             f"  may change: {' '.join(METAL)}", f"  held: {' '.join(HELD)}", "  base: every other layer", ""]

    def fail(text):
        findings.append(text)
        lines.append(f"FAIL: {text}")

    if old.top.name != new.top.name:
        fail(f"the top cell is {new.top.name}, not {old.top.name}")
    if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
        fail(f"the database unit is {new.layout.dbu} um, not {old.layout.dbu} um")

    # TOP CELL
    changed = {}
    for key in sorted(set(old.shapes) | set(new.shapes)):
        figures = counts(old.shapes.get(key, collections.Counter()), new.shapes.get(key, collections.Counter()))
        if figures[2] or figures[3]:
            changed[key] = figures
    lines.append(f"LAYERS of the top cell, its vias laid flat: {len(changed)} changed")
    if changed:
        lines.append(f"  {'layer':<20} {'gds':>7} {'class':<6} {'before':>9} {'after':>9} {'added':>7} {'removed':>7}")
    for key, (before, after, added, removed) in changed.items():
        lines.append(f"  {layers.name(key):<20} {f'{key[0]}/{key[1]}':>7} {layers.kind(key):<6} "
                     f"{before:>9} {after:>9} {added:>7} {removed:>7}")
    for key, (_, _, added, removed) in changed.items():
        if layers.kind(key) != "metal":
            fail(f"{layers.label(key)} changed, a {layers.kind(key)} layer: {added} shapes added, {removed} removed")

    # INSTANCES
    lines.append("")
    lines.append(f"INSTANCES of the top cell other than vias: {sum(old.instances.values())} before, "
                 f"{sum(new.instances.values())} after")
    removed, added = compare_instances(old, new, fail)
    if removed or added:
        lines.append(f"  {sum(removed.values())} gone, {sum(added.values())} new or changed: "
                     "a change of the base layers")
    for side, difference in ((old, removed), (new, added)):
        for cell_name in {key[0] for key in difference}:
            for key in drawn_layers(side.layout, cell_name):
                changed.setdefault(key, None)

    # CELLS
    names = sorted(set(old.below) | set(new.below))
    lines.append("")
    lines.append(f"CELLS below the top: {len(names)} compared by their shapes per layer and their instances")
    differ = 0
    for name in names:
        if name not in new.below or name not in old.below:
            side, only = (old, "old") if name not in new.below else (new, "new")
            fail(f"cell {name} is in the {only} layout only, held there by {side.holders(name)}")
            differ += 1
            continue
        (shapes_a, insts_a), (shapes_b, insts_b) = old.content(name), new.content(name)
        parts = []
        for key in sorted(set(shapes_a) | set(shapes_b)):
            _, _, plus, minus = counts(shapes_a.get(key, collections.Counter()), shapes_b.get(key, collections.Counter()))
            if plus or minus:
                parts.append(f"{layers.label(key)} {plus} added, {minus} removed")
                changed.setdefault(key, None)
        _, _, plus, minus = counts(insts_a, insts_b)
        if plus or minus:
            parts.append(f"instances {plus} added, {minus} removed")
        if parts:
            differ += 1
            fail(f"cell {name} differs ({'; '.join(parts)}), held by {old.holders(name)}")
    lines.append(f"  {differ} differ")

    lines.append("")
    lines.append("changed layers: " + (", ".join(layers.label(key) for key in sorted(changed)) or "none"))
    lines.append(f"{time.time() - started:.0f} s")
    lines.append(f"{'FAIL' if findings else 'PASS'}: mask report")
    print("\n".join(lines))
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
