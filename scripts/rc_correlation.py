#!/usr/bin/env python3
# RC correlation of tse

import csv
import os
import sys
from pathlib import Path

# Keep the linear algebra within the project's thread limit
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/pnr/results/ihp-sg13g2/tse/base"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOLERANCE = 0.10

# A fit counts only with enough nets and a standard error under a quarter of
# the tolerance, so that its 95% interval stays within half the band.
LEAST_NETS = 100
WORST_ERROR = TOLERANCE / 4


def setting(name, default):
    value = os.environ.get(name, "")
    return Path(value) if value else Path(default)


def need(path):
    if not path.is_file():
        print(f"rc: missing input {path}")
        sys.exit(1)
    return path


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Return {net: (total C in pF, summed R in ohm)} of an extracted SPEF."""
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1].strip())
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                current = [float(total), 0.0]
                nets[names.get(key, plain(key))] = current
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    current[1] += float(fields[3])
    return nets


def read_table(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return {row["layer"]: row for row in csv.DictReader(lines, delimiter="\t")}


def fit(columns, values):
    """Least squares without an intercept, with each coefficient's standard error."""
    coefficients, _, rank, _ = np.linalg.lstsq(columns, values, rcond=None)
    if rank < columns.shape[1]:
        return coefficients, np.full(columns.shape[1], np.inf)
    residual = values - columns @ coefficients
    variance = residual @ residual / (len(values) - columns.shape[1])
    errors = np.sqrt(np.diag(variance * np.linalg.inv(columns.T @ columns)))
    return coefficients, errors


def main():
    work = setting("RC_WORK", ROOT / "build/correlation")
    extract = os.environ.get("RC_EXTRACT", "0") not in ("", "0")
    default_spef = work / "6_final_rcx.spef" if extract else RESULTS / "6_final.spef"
    spef = need(setting("RC_SPEF", default_spef))
    lengths_file = need(work / "rc_lengths.tsv")
    table = read_table(need(setting("RC_TABLE", ROOT / "flow/tech/layer_rc.tsv")))

    # Read the extraction and the routed lengths
    print(f"rc: reading {spef}")
    extracted = read_spef(spef)
    print(f"rc: {len(extracted)} nets extracted")
    with open(lengths_file) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        print(f"FAIL  no routed nets in {lengths_file}")
        return 1
    missing = [name for name in METALS if name not in rows[0]]
    if missing:
        print(f"rc: {lengths_file} has no column for {' '.join(missing)}")
        return 1
    cuts = [name[:-len("_vias")] for name in rows[0] if name.endswith("_vias")]

    # Keep the signal nets that have wires and an extracted total
    lengths, vias, counts, capacitance, resistance = [], [], [], [], []
    clock_length = clock_capacitance = clock_resistance = 0.0
    clock_layers = np.zeros(len(METALS))
    clock_vias = None
    unmatched = 0
    for row in rows:
        name = plain(row["net"])
        wire = [float(row[metal]) for metal in METALS]
        if sum(wire) <= 0:
            continue
        if name not in extracted:
            unmatched += 1
            continue
        total_c, total_r = extracted[name]
        if total_c <= 0 or total_r <= 0:
            continue
        if row["use"] == "CLOCK":
            clock_layers += np.array(wire)
            row_vias = np.array([float(row[cut]) for cut in cuts])
            clock_vias = row_vias if clock_vias is None else clock_vias + row_vias
            clock_length += sum(wire)
            clock_capacitance += total_c
            clock_resistance += total_r
            continue
        lengths.append(wire)
        vias.append([float(row[cut]) for cut in cuts])
        counts.append([int(row[cut + "_vias"]) for cut in cuts])
        capacitance.append(total_c)
        resistance.append(total_r)
    if unmatched:
        print(f"rc: {unmatched} routed nets have no extracted total")
        return 1
    if len(lengths) < LEAST_NETS:
        print(f"FAIL  only {len(lengths)} routed signal nets in {lengths_file}")
        return 1
    lengths = np.array(lengths)
    vias = np.array(vias)
    counts = np.array(counts)
    capacitance = np.array(capacitance)
    resistance = np.array(resistance)
    used_cuts = [index for index in range(len(cuts)) if counts[:, index].sum() > 0]
    print(f"rc: fitting {len(lengths)} signal nets")

    # Fit C per layer, and R per layer with the vias
    # Each net's residual counts relative to its own total. A plain fit of the
    # totals follows the few longest nets, and its Metal1 C moved by 22%
    # between two layouts where this one moved by under 1%.
    c_weight = 1.0 / capacitance
    r_weight = 1.0 / resistance
    c_fit, c_error = fit(lengths * c_weight[:, None], capacitance * c_weight)
    r_columns = np.hstack([lengths, vias[:, used_cuts]])
    r_fit, r_error = fit(r_columns * r_weight[:, None], resistance * r_weight)

    # Judge each layer
    print()
    print(f"{'layer':8} {'nets':>6} {'length mm':>10}  {'R set':>7} {'R fit':>7} {'pred/extr':>9}  "
          f"{'C set':>7} {'C fit':>7} {'pred/extr':>9}  result")
    print(f"{'':8} {'':>6} {'':>10}  {'ohm/um':>7} {'ohm/um':>7} {'':>9}  {'fF/um':>7} {'fF/um':>7}")
    failed = []
    records = []
    for index, metal in enumerate(METALS):
        nets = int((lengths[:, index] > 0).sum())
        set_r = float(table[metal]["resistance_kohm_per_um"]) * 1e3
        set_c = float(table[metal]["capacitance_pf_per_um"]) * 1e3
        fit_r = r_fit[index]
        fit_c = c_fit[index] * 1e3
        notes = []
        for quantity, value, error in (("R", r_fit[index], r_error[index]), ("C", c_fit[index], c_error[index])):
            if nets < LEAST_NETS or value <= 0 or error > WORST_ERROR * value:
                notes.append(f"{quantity} can't be fitted")
        ratio_r = set_r / fit_r if fit_r > 0 else float("inf")
        ratio_c = set_c / fit_c if fit_c > 0 else float("inf")
        for quantity, ratio in (("R", ratio_r), ("C", ratio_c)):
            if abs(ratio - 1) > TOLERANCE:
                notes.append(f"{quantity} off by {100 * (ratio - 1):+.0f}%")
        result = "PASS" if not notes else "FAIL (" + ", ".join(notes) + ")"
        if notes:
            failed.append(metal)
        print(f"{metal:8} {nets:6d} {lengths[:, index].sum() / 1e3:10.1f}  {set_r:7.3f} {fit_r:7.3f} {ratio_r:9.2f}  "
              f"{set_c:7.4f} {fit_c:7.4f} {ratio_c:9.2f}  {result}")
        records.append([metal, nets, set_r, fit_r, r_error[index], ratio_r,
                        set_c, fit_c, c_error[index] * 1e3, ratio_c, "PASS" if not notes else "FAIL"])

    # Report the vias, which the target leaves out
    print()
    print(f"{'via':8} {'vias':>8}  {'R set':>7} {'R fit':>7} {'pred/extr':>9}")
    print(f"{'':8} {'':>8}  {'ohm':>7} {'ohm':>7}")
    for position, index in enumerate(used_cuts):
        cut = cuts[index]
        set_r = float(table[cut]["resistance_kohm_per_um"]) * 1e3 if cut in table else float("nan")
        fit_r = r_fit[len(METALS) + position]
        print(f"{cut:8} {int(counts[:, index].sum()):8d}  {set_r:7.2f} {fit_r:7.2f} {set_r / fit_r:9.2f}")
        records.append([cut, int(counts[:, index].sum()), set_r, fit_r, r_error[len(METALS) + position],
                        set_r / fit_r, "", "", "", "", "info"])

    # Compare the single wire RC of the placement estimate
    # These averages carry the vias too, as the estimate has no vias of its own.
    print()
    print(f"{'wire RC':8} {'length mm':>10}  {'R set':>7} {'R mean':>7} {'pred/extr':>9}  "
          f"{'C set':>7} {'C mean':>7} {'pred/extr':>9}")
    signal_length = lengths.sum()
    for use, length, total_r, total_c in (
            ("signal", signal_length, resistance.sum(), capacitance.sum()),
            ("clock", clock_length, clock_resistance, clock_capacitance)):
        if length <= 0 or use not in table:
            print(f"{use:8} no routed nets")
            continue
        set_r = float(table[use]["resistance_kohm_per_um"]) * 1e3
        set_c = float(table[use]["capacitance_pf_per_um"]) * 1e3
        mean_r = total_r / length
        mean_c = total_c * 1e3 / length
        print(f"{use:8} {length / 1e3:10.1f}  {set_r:7.3f} {mean_r:7.3f} {set_r / mean_r:9.2f}  "
              f"{set_c:7.4f} {mean_c:7.4f} {set_c / mean_c:9.2f}")

    # Write the per-layer summary that the layer RC table is fitted from
    summary = work / "rc_summary.tsv"
    if clock_vias is None:
        clock_vias = np.zeros(len(cuts))
    with open(summary, "w") as handle:
        handle.write(f"# Per-layer summary of the extraction {spef.name} on {len(lengths)} signal nets, "
                     f"written by scripts/rc_correlation.py\n")
        handle.write("item\tkind\tr_ohm\tr_error_ohm\tc_ff_per_um\tc_error_ff_per_um\t"
                     "signal_amount\tclock_amount\n")
        for index, metal in enumerate(METALS):
            handle.write(f"{metal}\tlayer\t{r_fit[index]:.6g}\t{r_error[index]:.3g}\t{c_fit[index] * 1e3:.6g}\t"
                         f"{c_error[index] * 1e3:.3g}\t{lengths[:, index].sum():.1f}\t{clock_layers[index]:.1f}\n")
        for position, index in enumerate(used_cuts):
            handle.write(f"{cuts[index]}\tcut\t{r_fit[len(METALS) + position]:.6g}\t"
                         f"{r_error[len(METALS) + position]:.3g}\t\t\t{vias[:, index].sum():.1f}\t"
                         f"{clock_vias[index]:.1f}\n")
    print(f"rc: per-layer summary written to {summary}")

    # Keep the figures
    out = work / "rc_correlation.tsv"
    with open(out, "w") as handle:
        handle.write("layer\tnets_or_vias\tr_set_ohm\tr_fit_ohm\tr_error_ohm\tr_ratio\t"
                     "c_set_ff_per_um\tc_fit_ff_per_um\tc_error_ff_per_um\tc_ratio\tresult\n")
        for record in records:
            handle.write("\t".join(f"{item:.6g}" if isinstance(item, float) else str(item) for item in record) + "\n")
    print()
    print(f"rc: figures written to {out}")
    if failed:
        print(f"FAIL  RC within {100 * TOLERANCE:.0f}% of the extraction on {len(METALS) - len(failed)} of "
              f"{len(METALS)} layers, missed on {' '.join(failed)}")
        return 1
    print(f"PASS  RC within {100 * TOLERANCE:.0f}% of the extraction on every layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
