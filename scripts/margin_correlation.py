#!/usr/bin/env python3
# Stage-margin correlation of tse

import csv
import os
import statistics
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WINDOW_NS = 0.4
SHARE = 0.95


def setting(name, default):
    value = os.environ.get(name, "")
    return Path(value) if value else Path(default)


def need(path):
    if not path.is_file():
        print(f"margin: missing input {path}")
        sys.exit(1)
    return path


def read_slacks(path, column):
    with open(path) as handle:
        return [(row["endpoint"], row[column]) for row in csv.DictReader(handle, delimiter="\t")]


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, min(len(ordered) - 1, round(share * len(ordered)) - 1))]


def main():
    work = setting("MARGIN_WORK", ROOT / "build/correlation")
    count = int(os.environ.get("MARGIN_ENDPOINTS") or 1000)
    margins_file = need(setting("MARGIN_TABLE", ROOT / "flow/tech/margins.tsv"))
    final = read_slacks(need(work / "margin_endpoints.tsv"), "final_slack_ns")
    place = dict(read_slacks(need(work / "margin_place.tsv"), "place_slack_ns"))

    # Read the placement margin
    with open(margins_file) as handle:
        stages = {row["stage"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if "place" not in stages:
        print(f"margin: {margins_file} has no place stage")
        return 1
    margin = float(stages["place"]["setup_margin_ns"])
    print(f"margin: placement setup margin {margin:.2f} ns, {len(final)} endpoints after routing")
    if len(final) < count:
        print(f"FAIL  only {len(final)} of the {count} worst endpoints were found after routing")
        return 1

    # Pair the endpoints by pin name
    # An endpoint that placement can't time counts as outside the window.
    differences = []
    untimed = []
    rows = []
    for name, final_slack in final:
        place_slack = place.get(name, "")
        if place_slack == "":
            untimed.append(name)
            rows.append((name, float(final_slack), None, None))
            continue
        difference = float(final_slack) - (float(place_slack) - margin)
        differences.append(difference)
        rows.append((name, float(final_slack), float(place_slack), difference))
    if not differences:
        print("FAIL  no endpoint was timed at placement")
        return 1
    within = sum(abs(difference) <= WINDOW_NS for difference in differences)
    share = within / len(final)
    median = statistics.median(differences)
    spread = percentile([abs(difference) for difference in differences], SHARE)
    raw_median = statistics.median(difference - margin for difference in differences)
    within_at_median = sum(abs(difference - margin - raw_median) <= WINDOW_NS for difference in differences)

    # Show the endpoints furthest off
    print()
    print(f"{'endpoint':60} {'routed':>8} {'placed':>8} {'diff':>8}")
    ranked = sorted((row for row in rows if row[3] is not None), key=lambda row: -abs(row[3]))
    for name, final_slack, place_slack, difference in ranked[:12]:
        print(f"{name:60} {final_slack:8.3f} {place_slack:8.3f} {difference:+8.3f}")
    for name in untimed[:12]:
        print(f"{name:60} not timed at placement")

    # Show how the differences spread
    print()
    print(f"{'routed - (placed - margin), ns':32} {'endpoints':>9}")
    edges = [-float("inf"), -1.0, -0.4, -0.2, 0.0, 0.2, 0.4, 1.0, float("inf")]
    for low, high in zip(edges, edges[1:]):
        share_in = sum(low < difference <= high for difference in differences)
        print(f"{f'({low:+.1f}, {high:+.1f}]':32} {share_in:9d}")

    # Print the result
    print()
    print(f"{'figure':44} {'value':>10}")
    print(f"{'endpoints':44} {len(final):10d}")
    print(f"{'not timed at placement':44} {len(untimed):10d}")
    print(f"{f'within {WINDOW_NS} ns':44} {f'{within} ({100 * share:.1f}%)':>10}")
    print(f"{'median difference':44} {f'{median:+.3f} ns':>10}")
    print(f"{f'{100 * SHARE:.0f}th percentile of the absolute difference':44} {f'{spread:.3f} ns':>10}")
    print(f"{'margin that centers the median':44} {f'{-raw_median:+.3f} ns':>10}")
    print(f"{f'within {WINDOW_NS} ns at that margin':44} "
          f"{f'{within_at_median} ({100 * within_at_median / len(final):.1f}%)':>10}")

    # Keep the pairs
    out = work / "margin_correlation.tsv"
    with open(out, "w") as handle:
        handle.write("endpoint\tfinal_slack_ns\tplace_slack_ns\tdifference_ns\n")
        for name, final_slack, place_slack, difference in rows:
            placed = "" if place_slack is None else f"{place_slack:.4f}"
            offset = "" if difference is None else f"{difference:.4f}"
            handle.write(f"{name}\t{final_slack:.4f}\t{placed}\t{offset}\n")
    print()
    print(f"margin: pairs written to {out}")
    verdict = "PASS" if share >= SHARE else "FAIL"
    print(f"{verdict}  {100 * share:.1f}% of the {len(final)} worst endpoints within {WINDOW_NS} ns, "
          f"target {100 * SHARE:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
