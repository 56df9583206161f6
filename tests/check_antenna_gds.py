"""Reads the report of the kit's antenna deck, as make check-antenna-gds runs it in its strict form
on a GDS, and fails on any marker. Each gate with markers is printed once, at the lowest layer
that it fails, with the cumulative ratio there and the layers above that fail too.

Usage: python3 tests/check_antenna_gds.py REPORT.lyrdb [LOG]
LOG, when given, must hold the deck's last rule (Ant.i), which shows that the run ended.
"""
import re
import sys
import xml.etree.ElementTree as ET

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def fail(message):
    print(f"FAIL check_antenna_gds: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: check_antenna_gds.py REPORT.lyrdb [LOG]")
    if len(sys.argv) == 3:
        try:
            log = open(sys.argv[2]).read()
        except OSError as error:
            fail(f"the deck's log cannot be read: {error}")
        if "Executing rule Ant.i" not in log:
            fail("the deck's log does not reach its last rule (Ant.i): the run did not end")
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"the report cannot be read: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail("the report has no categories or no items section")
    rules = [c.findtext("name") for c in categories.iter("category")]
    limits = {}
    for c in categories.iter("category"):
        match = re.search(r"= ([0-9]+(?:\.[0-9]+)?)\.?$", c.findtext("description") or "")
        if match:
            limits[c.findtext("name")] = float(match.group(1))
    if not any(r and r.startswith("Ant.b_") for r in rules):
        fail("the report names no Ant.b rule: the deck did not run its metal ratios")
    gates = {}
    others = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.find("values") or []]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        props = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                props[match.group(1)] = float(match.group(2))
        match = re.match(r"Ant\.[be]_(\w+)$", category)
        if match and match.group(1) in SUMS and polygon and SUMS[match.group(1)] in props:
            layer = match.group(1)
            limit = limits.get(category)
            if limit is None:
                fail(f"the report gives no limit for {category}")
            gates.setdefault(polygon, []).append((LAYERS.index(layer), layer, props[SUMS[layer]], limit))
        else:
            others.append(f"{category} {polygon or values[:1]}")
    for polygon, hits in sorted(gates.items()):
        hits.sort()
        _, layer, ratio, limit = hits[0]
        above = ", ".join(f"{name} {value:.0f}" for _, name, value, _ in hits[1:])
        where = re.sub(r"^polygon: \(([-0-9.]+),([-0-9.]+);.*", r"(\1, \2)", polygon)
        print(f"gate at {where} um: ratio {ratio:.1f} on {layer} against {limit:.0f}" + (f"; above it {above}" if above else ""))
    for other in others:
        print(f"marker {other}")
    total = len(gates) + len(others)
    print(f"check_antenna_gds: {len(gates)} gates over the metal ratio, {len(others)} other markers, "
          f"{len(rules)} rules in the report")
    if total:
        fail(f"{total} antenna markers")
    print("ok check_antenna_gds: no antenna marker")


if __name__ == "__main__":
    main()
