#!/usr/bin/env python3
# Stage-margin diagnosis of tse

import csv
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTS = ["launch", "capture", "crpr", "cell", "wire", "rest"]
# A later launch and a slower data path take slack away, the other parts add to it.
SIGNS = {"launch": -1, "capture": 1, "crpr": 1, "cell": -1, "wire": -1, "rest": 1}
STAGE_COLUMNS = ["endpoint", "slack_ns"] + [f"{part}_ns" for part in PARTS] + \
    ["residual_ns", "startpoint", "instances", "masters"]
RESIDUAL_NS = 0.001
# The pairs file keeps four decimals.
PAIRS_TOLERANCE_NS = 0.0002


def setting(name, default):
    value = os.environ.get(name, "")
    return Path(value) if value else Path(default)


def need(path):
    if not path.is_file():
        print(f"diagnosis: missing input {path}")
        sys.exit(1)
    return path


def fail(message):
    print(f"diagnosis: {message}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where} does not parse: '{text}'")


def endpoint_class(name):
    group = name.rsplit("/", 1)[0] if "/" in name else name
    group = re.sub(r"\$.*$", "", group)
    return re.sub(r"\[\d+\]$", "", group)


def read_pairs(path, window):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "endpoint\tfinal_slack_ns\tplace_slack_ns\tdifference_ns":
        fail(f"{path} has no pairs header")
    pairs = {}
    for row, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0]:
            fail(f"{path} line {row} does not parse: {line}")
        name, final_slack, place_slack, difference = fields
        where = f"{path} line {row}"
        final_slack = number(final_slack, where)
        if difference == "":
            # Placement could not time it, so the stage runs have failed on it.
            pairs[name] = (final_slack, None, None)
            continue
        difference = number(difference, where)
        if window is None or abs(difference) > window:
            pairs[name] = (final_slack, number(place_slack, where), difference)
    return pairs


def read_stage(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != STAGE_COLUMNS:
        fail(f"{path} has no parts header")
    parts = {}
    for row, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(STAGE_COLUMNS):
            fail(f"{path} line {row} does not parse: {line}")
        entry = dict(zip(STAGE_COLUMNS, fields))
        for column in STAGE_COLUMNS[1:-3]:
            entry[column] = number(entry[column], f"{path} line {row}")
        entry["instances"] = entry["instances"].split(",")
        entry["masters"] = entry["masters"].split(",")
        if len(entry["instances"]) != len(entry["masters"]):
            fail(f"{path} line {row} has unequal instance and master lists")
        parts[entry["endpoint"]] = entry
    return parts


def path_change(final, place):
    if final["instances"] != place["instances"]:
        return "rebuilt", None
    resized = sum(a != b for a, b in zip(final["masters"], place["masters"]))
    return ("resized" if resized else "same"), resized


def main():
    work = setting("MARGIN_WORK", ROOT / "build/correlation")
    pairs_file = need(setting("MARGIN_PAIRS", work / "margin_correlation.tsv"))
    window_text = os.environ.get("MARGIN_WINDOW") or "0.4"
    window = None if window_text == "all" else number(window_text, "MARGIN_WINDOW")
    final = read_stage(need(work / "margin_diagnosis_final.tsv"))
    place = read_stage(need(work / "margin_diagnosis_place.tsv"))
    pairs = read_pairs(pairs_file, window)
    label = "every endpoint" if window is None else f"the endpoints outside {window} ns"
    print(f"diagnosis: {len(pairs)} pairs of {pairs_file}, {label}")

    # Match the stage runs to the pairs
    for stage, parts in (("final", final), ("place", place)):
        missing = sorted(set(pairs) - set(parts))
        extra = sorted(set(parts) - set(pairs))
        if missing or extra:
            fail(f"the {stage} parts do not match the pairs: {len(missing)} missing"
                 f" (first {missing[:1]}), {len(extra)} extra (first {extra[:1]})")
    untimed = [name for name, pair in pairs.items() if pair[2] is None]
    if untimed:
        fail(f"{len(untimed)} endpoints have no placement slack in the pairs, first {untimed[0]}")

    # Compare each endpoint's stages
    rows = []
    for name, (final_pair, place_pair, difference) in pairs.items():
        routed = final[name]
        placed = place[name]
        flags = []
        if abs(routed["slack_ns"] - final_pair) > PAIRS_TOLERANCE_NS:
            flags.append("routed slack differs from the pairs")
        if abs(placed["slack_ns"] - place_pair) > PAIRS_TOLERANCE_NS:
            flags.append("placed slack differs from the pairs")
        change = routed["slack_ns"] - placed["slack_ns"]
        effects = {part: SIGNS[part] * (routed[f"{part}_ns"] - placed[f"{part}_ns"]) for part in PARTS}
        residual = change - sum(effects.values())
        for value, what in ((residual, "change"), (routed["residual_ns"], "routed"),
                            (placed["residual_ns"], "placed")):
            if abs(value) >= RESIDUAL_NS:
                flags.append(f"{what} residual {value * 1000:.1f} ps")
        kind, resized = path_change(routed, placed)
        rows.append({
            "endpoint": name,
            "class": endpoint_class(name),
            "sign": "+" if difference >= 0 else "-",
            "difference": difference,
            "final_slack": routed["slack_ns"],
            "place_slack": placed["slack_ns"],
            "change": change,
            "effects": effects,
            "routed": routed,
            "placed": placed,
            "residual": residual,
            "startpoint": "same" if routed["startpoint"] == placed["startpoint"] else "moved",
            "path": kind,
            "resized": "" if resized is None else resized,
            "flags": "; ".join(flags),
        })
        if len(rows) % 50 == 0 or len(rows) == len(pairs):
            print(f"diagnosis: {len(rows)} of {len(pairs)} endpoints compared")

    # Write one row per endpoint
    out = work / "margin_diagnosis.tsv"
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        header = ["endpoint", "class", "difference_ns", "final_slack_ns", "place_slack_ns", "slack_change_ns"]
        for part in PARTS:
            header += [f"final_{part}_ns", f"place_{part}_ns", f"{part}_effect_ns"]
        header += ["residual_ns", "final_residual_ns", "place_residual_ns", "final_startpoint",
                   "place_startpoint", "startpoint", "path", "masters_changed", "final_cells",
                   "place_cells", "flags"]
        writer.writerow(header)
        for row in rows:
            line = [row["endpoint"], row["class"], f"{row['difference']:.4f}", f"{row['final_slack']:.6f}",
                    f"{row['place_slack']:.6f}", f"{row['change']:.6f}"]
            for part in PARTS:
                line += [f"{row['routed'][f'{part}_ns']:.6f}", f"{row['placed'][f'{part}_ns']:.6f}",
                         f"{row['effects'][part]:.6f}"]
            line += [f"{row['residual']:.6f}", f"{row['routed']['residual_ns']:.6f}",
                     f"{row['placed']['residual_ns']:.6f}", row["routed"]["startpoint"],
                     row["placed"]["startpoint"], row["startpoint"], row["path"], row["resized"],
                     len(row["routed"]["instances"]), len(row["placed"]["instances"]), row["flags"]]
            writer.writerow(line)
    print(f"diagnosis: endpoints written to {out}")

    # Show each endpoint with its residual
    print()
    print(f"{'endpoint':52} {'diff':>7} {'change':>7}" + "".join(f" {part:>7}" for part in PARTS)
          + f" {'resid ps':>8} {'path':>7}  flags")
    for row in sorted(rows, key=lambda row: (row["class"], row["endpoint"])):
        print(f"{row['endpoint']:52} {row['difference']:+7.3f} {row['change']:+7.3f}"
              + "".join(f" {row['effects'][part]:+7.3f}" for part in PARTS)
              + f" {row['residual'] * 1000:8.3f} {row['path']:>7}  {row['flags']}")
    flagged = [row for row in rows if row["flags"]]
    mismatched = [row for row in rows if "differs from the pairs" in row["flags"]]

    # Sum up by register group and sign
    classes = {}
    for row in rows:
        classes.setdefault((row["class"], row["sign"]), []).append(row)
    summary = []
    for (group, sign), members in classes.items():
        count = len(members)
        means = {part: sum(row["effects"][part] for row in members) / count for part in PARTS}
        # Net the two clock arrivals before picking the dominant part, because
        # the routed tree adds about 3 ns of insertion delay to both.
        shares = {"skew": means["launch"] + means["capture"]}
        shares.update((part, means[part]) for part in PARTS[2:])
        summary.append({
            "class": group,
            "sign": sign,
            "count": count,
            "difference": sum(row["difference"] for row in members) / count,
            "change": sum(row["change"] for row in members) / count,
            "means": means,
            "skew": shares["skew"],
            "dominant": max(shares, key=lambda part: abs(shares[part])),
            "same": sum(row["path"] == "same" for row in members),
            "resized": sum(row["path"] == "resized" for row in members),
            "rebuilt": sum(row["path"] == "rebuilt" for row in members),
            "moved": sum(row["startpoint"] == "moved" for row in members),
        })
    summary.sort(key=lambda entry: (-entry["count"], entry["class"], entry["sign"]))

    print()
    print(f"{'class':36} {'sign':>4} {'count':>5} {'diff':>7} {'change':>7}"
          + "".join(f" {part:>7}" for part in PARTS)
          + f" {'skew':>7} {'dominant':>8} {'same':>4} {'resized':>7} {'rebuilt':>7} {'moved':>5}")
    for entry in summary:
        print(f"{entry['class']:36} {entry['sign']:>4} {entry['count']:5d} {entry['difference']:+7.3f}"
              f" {entry['change']:+7.3f}" + "".join(f" {entry['means'][part]:+7.3f}" for part in PARTS)
              + f" {entry['skew']:+7.3f} {entry['dominant']:>8} {entry['same']:4d} {entry['resized']:7d}"
              f" {entry['rebuilt']:7d} {entry['moved']:5d}")

    out = work / "margin_diagnosis_classes.tsv"
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["class", "sign", "count", "mean_difference_ns", "mean_slack_change_ns"]
                        + [f"mean_{part}_effect_ns" for part in PARTS]
                        + ["mean_skew_effect_ns", "dominant", "same", "resized", "rebuilt", "startpoint_moved"])
        for entry in summary:
            writer.writerow([entry["class"], entry["sign"], entry["count"], f"{entry['difference']:.4f}",
                             f"{entry['change']:.4f}"] + [f"{entry['means'][part]:.4f}" for part in PARTS]
                            + [f"{entry['skew']:.4f}", entry["dominant"], entry["same"], entry["resized"], entry["rebuilt"],
                               entry["moved"]])
    print()
    print(f"diagnosis: classes written to {out}")
    print(f"diagnosis: {len(rows)} endpoints in {len(summary)} classes, {len(flagged)} flagged")
    if mismatched:
        print(f"diagnosis: {len(mismatched)} endpoints do not time to the pairs' slacks, so their parts"
              f" explain other timing than the correlation's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
