import argparse
import collections
import hashlib
import sys
import time

import klayout.db as kdb

# BASE LAYERS
# The SG13G2 layers below Metal1 in the stack. Every datatype of these numbers is a base
# layer, so fill, block and boundary shapes on them count as well.
BASE_LAYERS = {
    1: "Activ",
    5: "GatPoly",
    6: "Cont",
    7: "nSD",
    14: "pSD",
    15: "NLDB",
    28: "SalBlock",
    31: "NWell",
    32: "nBuLay",
    40: "Substrate",
    44: "ThickGateOx",
    45: "PLDB",
    46: "PWell",
    111: "EXTBlock",
    128: "PolyRes",
    131: "nBuLayCut",
    257: "isoNWell",
}

# OTHER LAYERS
# Markers and passivation are neither metal nor via. A routing change never draws on them,
# so a change there fails the check like one on a base layer.
OTHER_LAYERS = {
    9: "Passiv",
    16: "DigiBnd",
    24: "RES",
    25: "SRAM",
    26: "TRANS",
    60: "DigiSub",
    63: "TEXT",
    99: "Recog",
    148: "NoRCX",
    189: "prBoundary",
}

PURPOSES = {0: "drawing", 1: "label", 2: "pin", 4: "boundary", 21: "block", 22: "filler",
            23: "nofill", 25: "text", 29: "res", 31: "diode"}

ROUTING_TYPES = {"NET", "SPNET", "PIN", "LEFPIN", "VIA", "FILL", "LEFOBS"}
MAP_PURPOSES = (("drawing", {"NET", "VIA"}), ("pin", {"PIN", "LEFPIN"}), ("fill", {"FILL"}))


def read_map(path):
    routing = set()
    names = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit():
                continue
            name, types = fields[0], set(fields[1].split(","))
            key = (int(fields[2]), int(fields[3]))
            if name == "NAME":
                names[key] = fields[1].split("/")[0] + " label"
            elif types & ROUTING_TYPES:
                routing.add(key[0])
                purpose = next((text for text, wanted in MAP_PURPOSES if types & wanted), "obstruction")
                if not names.get(key, "").endswith(" drawing"):
                    names[key] = f"{name} {purpose}"
            else:
                names.setdefault(key, name)
    if not routing:
        raise SystemExit(f"no metal or via layer in {path}")
    return routing, names


def layer_name(key, names):
    if key in names:
        return names[key]
    layer, datatype = key
    base = BASE_LAYERS.get(layer) or OTHER_LAYERS.get(layer)
    if base is None:
        metal = [text.split()[0] for (number, _), text in names.items() if number == layer]
        base = metal[0] if metal else "layer"
    return f"{base} {PURPOSES.get(datatype, str(datatype))}"


def placement(array):
    text = str(array.cplx_trans if array.is_complex() else array.trans)
    if array.is_regular_array():
        text += f" [{array.a} {array.b} {array.na} {array.nb}]"
    return text


class Side:
    def __init__(self, path, top_name):
        self.layout = kdb.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise SystemExit(f"FAIL no cell {top_name} in {path}")
        self.indexes = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.indexes[(info.layer, info.datatype)] = index
        self.shape_counts = {}

    def signatures(self, keys):
        """Digest of every cell's flattened content per layer, children first."""
        layout = self.layout
        digests = {}
        for cell_index in layout.each_cell_bottom_up():
            if cell_index == self.top.cell_index():
                continue
            cell = layout.cell(cell_index)
            children = [(inst.cell_index, placement(inst.cell_inst)) for inst in cell.each_inst()]
            own = {}
            for key in keys:
                index = self.indexes.get(key)
                parts = sorted(shape.to_s() for shape in cell.shapes(index).each()) if index is not None else []
                parts += sorted(f"{digests[child].get(key)} {where}" for child, where in children
                                if digests[child].get(key))
                if parts:
                    own[key] = hashlib.blake2b("\n".join(parts).encode(), digest_size=16).hexdigest()
            digests[cell_index] = own
        return {layout.cell(index).name: value for index, value in digests.items()}

    def placements(self):
        layout = self.layout
        names = {}
        result = collections.defaultdict(collections.Counter)
        for inst in self.top.each_inst():
            array = inst.cell_inst
            name = names.get(array.cell_index)
            if name is None:
                name = names[array.cell_index] = layout.cell(array.cell_index).name
            result[name][placement(array)] += 1
        return result

    def top_shapes(self, key):
        index = self.indexes.get(key)
        if index is None:
            return collections.Counter()
        return collections.Counter(shape.to_s() for shape in self.top.shapes(index).each())

    def arrays(self, wanted):
        """Top instances of the cells in wanted, grouped by cell name, each placement once."""
        layout = self.layout
        found = collections.defaultdict(dict)
        for inst in self.top.each_inst():
            array = inst.cell_inst
            name = layout.cell(array.cell_index).name
            if name not in wanted:
                continue
            where = placement(array)
            if wanted[name] is None or where in wanted[name]:
                found[name].setdefault(where, array)
        return found

    def shape_count(self, name, key):
        if (name, key) not in self.shape_counts:
            index = self.indexes.get(key)
            count = 0
            if index is not None:
                iterator = self.layout.cell(name).begin_shapes_rec(index)
                while not iterator.at_end():
                    count += 1
                    iterator.next()
            self.shape_counts[(name, key)] = count
        return self.shape_counts[(name, key)]

    def flat(self, key, region):
        index = self.indexes.get(key)
        if index is None:
            return kdb.Region(), collections.Counter()
        iterator = kdb.RecursiveShapeIterator(self.layout, self.top, index, region, False)
        polygons = kdb.Region(iterator) & region
        texts = collections.Counter(str(text) for text in kdb.Texts(iterator).each())
        return polygons, texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--map", required=True, help="the platform's LEF to GDS layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", help="copy of the printed lines")
    options = parser.parse_args()
    start = time.time()
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    routing, names = read_map(options.map)

    # READ
    old = Side(options.old, options.top)
    new = Side(options.new, options.top)
    if old.layout.dbu != new.layout.dbu:
        raise SystemExit(f"FAIL database units differ: {old.layout.dbu} and {new.layout.dbu}")
    dbu = old.layout.dbu
    keys = sorted(set(old.indexes) | set(new.indexes))

    # CELLS AND PLACEMENTS
    for side in (old, new):
        side.digests = side.signatures(keys)
        side.places = side.placements()
    moved = {}
    for name in set(old.places) | set(new.places):
        removed = old.places.get(name, collections.Counter()) - new.places.get(name, collections.Counter())
        added = new.places.get(name, collections.Counter()) - old.places.get(name, collections.Counter())
        if removed or added:
            moved[name] = (removed, added)
    redrawn = {}
    for name in set(old.digests) | set(new.digests):
        before, after = old.digests.get(name, {}), new.digests.get(name, {})
        changed = {key for key in set(before) | set(after) if before.get(key) != after.get(key)}
        if changed:
            redrawn[name] = changed

    # Instances of cells drawn differently take part with every placement, moved ones
    # with the placements that differ.
    for side, index in ((old, 0), (new, 1)):
        wanted = {name: None for name in redrawn if name in side.places}
        for name, differences in moved.items():
            if name not in redrawn:
                wanted[name] = set(differences[index])
        side.differing = side.arrays(wanted) if wanted else {}

    # LAYERS
    changed_layers = []
    same = []
    for key in keys:
        differing = []
        counts = [0, 0]
        placements_differ = 0
        cells = set()
        for index, side, other in ((0, old, new), (1, new, old)):
            for name, group in side.differing.items():
                if key not in side.digests.get(name, {}):
                    continue
                redrawn_here = key in redrawn.get(name, ())
                shapes = side.shape_count(name, key)
                for where, array in group.items():
                    number = side.places[name][where]
                    if not redrawn_here:
                        number -= other.places.get(name, {}).get(where, 0)
                    if number <= 0:
                        continue
                    differing.append(array.bbox_per_layer(side.layout, side.indexes[key]))
                    counts[index] += number * shapes * max(array.na, 1) * max(array.nb, 1)
                    placements_differ += number
                    cells.add(name)

        old_shapes, new_shapes = old.top_shapes(key), new.top_shapes(key)
        shapes_removed, shapes_added = old_shapes - new_shapes, new_shapes - old_shapes
        counts[0] += sum(shapes_removed.values())
        counts[1] += sum(shapes_added.values())
        for side, extra in ((old, shapes_removed), (new, shapes_added)):
            if extra:
                for shape in side.top.shapes(side.indexes[key]).each():
                    if shape.to_s() in extra:
                        differing.append(shape.bbox())

        present = (key in old.indexes, key in new.indexes)
        if not differing and all(present):
            same.append(key)
            continue

        # Outside the boxes of the differing items both files hold the same shapes, so the
        # XOR inside them is the XOR of the whole layer.
        region = kdb.Region()
        for box in differing:
            region.insert(box)
        region.merge()
        old_flat, old_texts = old.flat(key, region)
        new_flat, new_texts = new.flat(key, region)
        area = (old_flat ^ new_flat).area() * dbu * dbu
        texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
        if area == 0 and texts == 0 and all(present):
            same.append(key)
            continue

        where = "" if all(present) else (", only in the new file" if present[1] else ", only in the old file")
        detail = f"xor {area:.3f} um2, shapes -{counts[0]} +{counts[1]}"
        if texts:
            detail += f", texts {texts}"
        if placements_differ:
            detail += f", {placements_differ} placements differ ({', '.join(sorted(cells)[:4])})"
        changed_layers.append((key, where, detail))

    # REPORT
    failed = []
    for key, where, detail in changed_layers:
        name = layer_name(key, names)
        if key[0] in routing:
            say(f"changed {name} ({key[0]}/{key[1]}){where}: {detail}")
        else:
            kind = "base layer" if key[0] in BASE_LAYERS else "not a metal or via layer"
            say(f"FAIL {name} ({key[0]}/{key[1]}) changed, {kind}{where}: {detail}")
            failed.append(name)
    say(f"unchanged {len(same)} layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in same)}")
    for name in sorted(moved):
        removed, added = moved[name]
        say(f"placements of {name}: -{sum(removed.values())} +{sum(added.values())}")
    for name in sorted(redrawn):
        if name not in old.digests or name not in new.digests:
            say(f"cell {name} only in the {'new' if name in new.digests else 'old'} file")
        else:
            say(f"cell {name} drawn differently on {' '.join(f'{layer}/{datatype}' for layer, datatype in sorted(redrawn[name]))}")

    masks = [f"{layer_name(key, names)} ({key[0]}/{key[1]})" for key, _, _ in changed_layers if key[0] in routing]
    seconds = time.time() - start
    if failed:
        say(f"masks: FAIL, layers other than metal and via changed: {', '.join(failed)} ({seconds:.1f} s)")
    else:
        say(f"masks: PASS, base layers unchanged, masks of the change: {', '.join(masks) if masks else 'none'} ({seconds:.1f} s)")

    if options.report:
        with open(options.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
