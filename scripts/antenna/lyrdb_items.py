# Items of an antenna report database by rule category, and the verdict
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

# Ant.b compares the cumulative metal ratio after each layer with 200. A ratio up to 220 may
# stand, so such an item is listed but does not fail. Every other item fails.
ALLOWANCE = 220.0
CUMULATIVE_RATIO = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
RATIO_VALUE = re.compile(r"\[#(\w+)\] (?:float|int): (\S+)$")
SHAPE_VALUE = re.compile(r"(polygon|box|edge|edge-pair|path|text|label): ")


def item_ratio(category, values):
    if not category.startswith("Ant.b_"):
        return None
    name = CUMULATIVE_RATIO.get(category.removeprefix("Ant.b_"))
    return values.get(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyrdb")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    def fail(message):
        print(f"ERROR: {message}")
        print(f"FAIL {args.deck} deck: no verdict")
        return 2

    try:
        root = ElementTree.parse(args.lyrdb).getroot()
    except (OSError, ElementTree.ParseError) as error:
        return fail(f"{args.lyrdb} cannot be read: {error}")

    # The deck writes every category at its end, so a report without them is from a broken run
    categories = [node.findtext("name") for node in root.iterfind("categories/category")]
    if root.tag != "report-database" or root.find("items") is None:
        return fail(f"{args.lyrdb} is not a report database")
    if "Ant.b_TopMetal2" not in categories:
        return fail(f"{args.lyrdb} has no category Ant.b_TopMetal2, so the deck did not finish")
    if root.findtext("top-cell") != args.top:
        return fail(f"{args.lyrdb} reports on cell {root.findtext('top-cell')}, not {args.top}")

    items = Counter()
    failing = Counter()
    largest = {}
    for item in root.iterfind("items/item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in categories:
            return fail(f"an item in the unknown category '{category}'")
        values = {}
        for value in item.iterfind("values/value"):
            text = value.text or ""
            match = RATIO_VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif not SHAPE_VALUE.match(text):
                return fail(f"unparsed value in {category}: {text[:80]}")

        ratio = item_ratio(category, values)
        items[category] += 1
        if ratio is None or ratio > ALLOWANCE:
            failing[category] += 1
        if ratio is not None:
            largest[category] = max(ratio, largest.get(category, 0.0))

    for category in sorted(items, key=categories.index):
        line = f"{category:<16} {items[category]:>6} items {failing[category]:>6} failing"
        if category in largest:
            line += f"   largest ratio {largest[category]:.1f}"
        print(line)

    total = sum(items.values())
    total_failing = sum(failing.values())
    verdict = "FAIL" if total_failing else "PASS"
    print(f"{verdict} {args.deck} deck: {total} items, {total_failing} failing "
          f"(Ant.b ratios up to {ALLOWANCE:g} stand)")
    return 1 if total_failing else 0


if __name__ == "__main__":
    sys.exit(main())
