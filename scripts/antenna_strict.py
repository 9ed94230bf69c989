# Antenna report from the strict deck's results, with the instance at each gate
import re
import sys
import xml.etree.ElementTree as ElementTree

import odb

LAYERS = ["", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

lyrdb_path, odb_path, report_path = sys.argv[1:4]
root = ElementTree.parse(lyrdb_path).getroot()

rules = {}
for category in root.find("categories").findall("category"):
    name = category.findtext("name").strip("'")
    match = re.search(r"(?:=|:)\s*([0-9.]+)\.?$", category.findtext("description") or "")
    rules[name] = float(match.group(1).rstrip(".")) if match else None

gates = {}
problems = []
items = 0
for item in root.find("items").findall("item"):
    items += 1
    category = item.findtext("category").strip("'")
    values = {}
    polygon = None
    for value in item.iter("value"):
        text = value.text or ""
        tagged = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if tagged:
            values[tagged.group(1)] = float(tagged.group(2))
        elif text.startswith(("polygon: ", "box: ")):
            polygon = text.split(": ", 1)[1]
        else:
            problems.append(f"unread value in {category}: {text}")
    if polygon is None:
        problems.append(f"item without a shape in {category}")
        continue
    layer_match = re.match(r"Ant\.([bd])_(\w+)$", category)
    if layer_match:
        ratio_names = [name for name in values if name.startswith("sum_") or name in ("m1_ratio", "v1_ratio")]
        kind = "metal" if layer_match.group(1) == "b" else "via"
        cumulative = [values[name] for name in ratio_names
                      if (kind == "metal") == (name.startswith("sum_m") or name == "m1_ratio")]
        if not cumulative:
            problems.append(f"no cumulative ratio in {category}")
            continue
        ratio = max(cumulative)
        layer = layer_match.group(2)
    else:
        ratio = None
        layer = ""
    limit = rules.get(category)
    if limit is None and ratio is not None:
        problems.append(f"no rule value for {category}")
        continue
    # one entry a gate and rule: the worst ratio and the lowest layer over it
    rule = category.split("_")[0]
    entry = gates.setdefault((polygon, rule), {"ratio": ratio, "layer": layer, "limit": limit, "rule": rule})
    if ratio is not None:
        entry["ratio"] = max(ratio, entry["ratio"])
        entry["layer"] = min(layer, entry["layer"], key=LAYERS.index)

database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
boxes = [(inst, inst.getBBox()) for inst in block.getInsts()]


def owner(polygon):
    points = [tuple(float(number) for number in pair.split(",")) for pair in polygon.strip("()").split(";")]
    x = round(sum(point[0] for point in points) / len(points) * units)
    y = round(sum(point[1] for point in points) / len(points) * units)
    for inst, box in boxes:
        if not (box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()):
            continue
        where = f"{inst.getName()} ({inst.getMaster().getName()})"
        if inst.getMaster().isBlock():
            where += ", a gate inside the macro"
        else:
            nets = sorted(iterm.getNet().getName() for iterm in inst.getITerms()
                          if iterm.isInputSignal() and iterm.getNet() is not None)
            where += ", inputs " + " ".join(nets)
        return x / units, y / units, where
    return x / units, y / units, "no instance"


lines = []
failed = 0
for (polygon, _), entry in sorted(gates.items(), key=lambda pair: -(pair[1]["ratio"] or 0)):
    failed += 1
    x, y, where = owner(polygon)
    figure = "" if entry["ratio"] is None else f"{entry['ratio']:.1f} from {entry['layer']}, rule {entry['limit']:g}, "
    lines.append(f"FAIL {entry['rule']}: {figure}"
                 f"gate at ({x:.2f}, {y:.2f}) in {where}")

with open(report_path, "w") as report:
    report.write(f"{items} items, {len(gates)} gates over a rule\n")
    for line in lines + problems:
        report.write(line + "\n")
    if failed or problems:
        report.write(f"ANTENNA STRICT FAIL: {failed} gates, {len(problems)} unread items\n")
    else:
        report.write("ANTENNA STRICT PASS: no gate over a rule\n")
