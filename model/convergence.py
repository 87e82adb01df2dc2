#!/usr/bin/env python3
# ---------------------------------------------------------------
# convergence.py  Gauss-Seidel sweep study, writes doc/convergence.rst
# ---------------------------------------------------------------

import os
import sys
import textwrap

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dpd_model import (Adapter, Block, Config, TERMS, adapt_block, adapt_cycles, capture,
                       magnitude_high, magnitude_low, sat, set_block)
from pa_model import (PA_MODERATE, Chain, PowerAmplifier, acpr_db, coefficients_from_words,
                      nmse_db, transmit_signal)

LANES = 4
BUDGET = 36000
SWEEPS = (8, 13, 16, 32)
ADAPTATIONS = 8
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "convergence.rst")


# ---------------------------------------------------------------
# Exact solve of the normalized equations
# ---------------------------------------------------------------

def exact_solution(gn, cn, rows):
    """float least-squares solution of the kept rows, in Q4.13 units"""
    kept = [i for i in range(TERMS) if rows[i] is not None]
    x = np.zeros(TERMS, dtype=complex)
    if kept:
        matrix = np.array([[complex(*gn[i][j]) for j in kept] for i in kept])
        vector = np.array([complex(*cn[i]) for i in kept]) * 2 ** 13
        x[kept] = np.linalg.lstsq(matrix, vector, rcond=None)[0]
    return x


def exact_solve(gn, cn, rows, sweeps):
    x = exact_solution(gn, cn, rows)
    return [(sat(int(round(v.real)), 18), sat(int(round(v.imag)), 18)) for v in x]


def distance_db(fixed, exact):
    fixed = np.array([complex(*v) for v in fixed])
    return 20 * np.log10(np.linalg.norm(fixed - exact) / np.linalg.norm(exact))


def condition(gn, rows):
    kept = [i for i in range(TERMS) if rows[i] is not None]
    matrix = np.array([[complex(*gn[i][j]) for j in kept] for i in kept])
    return np.linalg.cond(matrix)


# ---------------------------------------------------------------
# Closed loop on the workload's chain
# ---------------------------------------------------------------

def workload_chain(fraction=0.0):
    signal = transmit_signal(4096, -11.0, seed=11)
    return Chain(5, signal, PowerAmplifier(PA_MODERATE), noise_dbfs=-65.0, fraction=fraction, seed=12)


def linearization(chain):
    output = chain.pa_output()
    reference = chain.x_re + 1j * chain.x_im
    return nmse_db(output, reference), acpr_db(output)


def run_loop(sweeps, solve=None, fraction=0.0):
    chain = workload_chain(fraction)
    adapter = Adapter(LANES)
    config = Config(sweeps=sweeps)
    record = dict(distance_a=[], distance_w=[], nmse=[], acpr=[], condition=[], valid=[], skipped=[])

    for number in range(ADAPTATIONS):
        adapter.command(set_block(256, 3))
        adapter.command(capture(5))
        for word in chain.capture(256, 3, 300 + 900 * number):
            adapter.receive(word)
        block = Block(5, 256, 3, adapter.ref, adapter.fb)
        if solve is None:
            result = adapt_block(block, config, LANES)
        else:
            result = adapt_block(block, config, LANES, solve=solve)
        detail = result.detail

        record["valid"].append(result.flags.valid)
        record["skipped"].append([i for i in range(TERMS) if detail["rows"][i] is None])
        record["condition"].append(condition(detail["gn"], detail["rows"]))
        record["distance_a"].append(distance_db(detail["a"], exact_solution(detail["gn"], detail["cn_y"], detail["rows"])))
        if result.flags.valid:
            record["distance_w"].append(distance_db(detail["w"], exact_solution(detail["gn"], detail["cn_t"], detail["rows"])))
            chain.apply(coefficients_from_words(result.words))
        nmse, acpr = linearization(chain)
        record["nmse"].append(nmse)
        record["acpr"].append(acpr)
    return record


# ---------------------------------------------------------------
# Fit check under a half-sample misalignment
# ---------------------------------------------------------------

MISALIGNED = ((0.2, 256), (0.4, 64))
MISALIGNED_SWEEPS = (8, 13, 32, 63, None)


def misaligned_fit(bandwidth, length, sweeps):
    signal = transmit_signal(4096, -11.0, seed=11, bandwidth=bandwidth)
    chain = Chain(5, signal, PowerAmplifier(PA_MODERATE), noise_dbfs=-65.0, seed=12, fraction=0.5)
    adapter = Adapter(LANES)
    adapter.command(set_block(length, 3))
    adapter.command(capture(5))
    for word in chain.capture(length, 3, 300):
        adapter.receive(word)
    block = Block(5, length, 3, adapter.ref, adapter.fb)
    if sweeps is None:
        result = adapt_block(block, Config(), LANES, solve=exact_solve)
    else:
        result = adapt_block(block, Config(sweeps=sweeps), LANES)
    a = result.detail["a"]
    others = sum(magnitude_high(a[m]) for m in range(1, 4))
    return magnitude_low(a[0]), others, result.flags.fit_rejected


# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

def main():
    chain = workload_chain()
    nmse_off, acpr_off = linearization(chain)

    rows = []
    records = {}
    conditions = []
    for sweeps in SWEEPS:
        record = run_loop(sweeps)
        cycles = adapt_cycles(256, 4, sweeps, LANES)
        conditions += record["condition"]
        records[sweeps] = record
        rows.append([f"{sweeps}", f"{cycles:,}", f"{record['distance_a'][0]:.1f}",
                     f"{record['distance_w'][0]:.1f}"]
                    + nmse_columns(record) + [f"{sum(record['valid'])}"])
        print(f"S {sweeps:2d}: {cycles} cycles, distance a " + " ".join(f"{v:.1f}" for v in record["distance_a"])
              + ", w " + " ".join(f"{v:.1f}" for v in record["distance_w"])
              + ", NMSE " + " ".join(f"{v:.1f}" for v in record["nmse"])
              + ", ACPR " + " ".join(f"{v:.1f}" for v in record["acpr"]))

    exact = run_loop(64, solve=exact_solve)
    rows.append(["exact", "", "", ""] + nmse_columns(exact) + [f"{sum(exact['valid'])}"])
    rows.append(["no DPD", "", "", ""] + [f"{nmse_off:.1f}"] * 3 + [f"{acpr_off:.1f}", ""])
    print("exact: NMSE " + " ".join(f"{v:.1f}" for v in exact["nmse"]) + f", valid {exact['valid']}")
    print(f"no DPD: NMSE {nmse_off:.1f} dB, ACPR {acpr_off:.1f} dB")
    print(f"condition number of the normalized Gram (kept rows): {min(conditions):.3g} to {max(conditions):.3g}")

    misaligned = []
    for bandwidth, length in MISALIGNED:
        for sweeps in MISALIGNED_SWEEPS:
            low, others, rejected = misaligned_fit(bandwidth, length, sweeps)
            misaligned.append([f"{bandwidth}", f"{length}", "exact" if sweeps is None else f"{sweeps}",
                               f"{low}", f"{others}", "rejected" if rejected else "passed"])
            print("misaligned: " + " ".join(misaligned[-1]))

    late = run_loop(8, fraction=0.5)
    print("half a sample late: NMSE " + " ".join(f"{v:.1f}" for v in late["nmse"])
          + ", ACPR " + " ".join(f"{v:.1f}" for v in late["acpr"]))

    write_report(rows, records, exact, late, nmse_off, acpr_off, conditions, misaligned)


def nmse_columns(record):
    nmse = record["nmse"]
    return [f"{nmse[0]:.1f}", f"{np.median(nmse):.1f}", f"{max(nmse):.1f}", f"{max(record['acpr']):.1f}"]


def scientific(value):
    exponent = int(np.floor(np.log10(value)))
    return f"{value / 10 ** exponent:.1f} x 10^{exponent}"


def skipped_text(skipped):
    groups = {}
    for number, rows in enumerate(skipped, start=1):
        groups.setdefault(tuple(rows), []).append(str(number))
    parts = []
    for rows, numbers in groups.items():
        which = "no row was" if not rows else f"rows {rows[0]} to {rows[-1]} were"
        numbers = numbers[0] if len(numbers) == 1 else f"{', '.join(numbers[:-1])} and {numbers[-1]}"
        parts.append(f"{which} under the diagonal floor in adaptation{'s' if ' ' in numbers else ''} {numbers}")
    return ", and ".join(parts)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(title):
    text = title
    return ["", text, "=" * len(text), ""]


def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), 82) + [""]


def write_report(rows, records, exact, late, nmse_off, acpr_off, conditions, misaligned):
    header = ["S", "cycles", "a dist", "w dist", "NMSE first", "NMSE median", "NMSE worst", "ACPR worst", "valid"]
    fitting = max(s for s in range(1, 64) if adapt_cycles(256, 4, s, LANES) <= BUDGET)

    short = records[8]
    best = records[fitting]
    first = [record[key][0] for record in records.values() for key in ("distance_a", "distance_w")]
    rejected = ADAPTATIONS - sum(exact["valid"])
    worse = sum(value > nmse_off for value in short["nmse"])

    lines = [
        ".. Generated by model/convergence.py; do not edit.",
        ".. Regenerate with: python3 model/convergence.py",
        "",
        "=====================================",
        "Gauss-Seidel convergence of the solve",
        "=====================================",
    ]
    lines += heading("Set-up")
    lines += paragraph(
        "The study runs the bit-exact model in a closed loop on the workload chain of the test vectors.",
        "The transmit signal is OFDM-like noise of 0.2 of the sample rate, -11 dBFS RMS with a",
        "peak-to-average ratio of 8 dB, and the PA is the moderate memory polynomial of the model",
        "(1.4 dB compression at the signal peak).",
        "Each run makes eight consecutive adaptations (N = 256, D = 3, K = 4, P = 4, M = 4, mu = 1, s = 1),",
        "each applying the previous valid set. The first four captures are those of the workload vectors.",
        f"The normalized Gram matrix of the kept rows has a condition number of {scientific(min(conditions))}",
        f"to {scientific(max(conditions))}.")

    lines += heading("Results")
    lines += paragraph(
        "The table gives, for each sweep count S, the adaptation cycle count at four lanes, the distance",
        "of the fixed-point solutions a and w of the first adaptation from the exact least-squares solution",
        "of the same normalized equations (norm of the difference over the norm of the exact solution),",
        "and the linearization of the PA output over the eight adaptations. The first capture is the same",
        "for every S. NMSE is the error of the PA output against the best complex-scaled copy of the",
        "transmit signal, after the first adaptation, the median and the worst. ACPR is the worse adjacent",
        "channel of the same width at one channel spacing, the worst after any adaptation. The exact row",
        "replaces both solves by a floating-point solve rounded to Q4.13. The last column counts the valid",
        "sets. All figures except the counts are in dB.")
    lines += table(header, rows)
    lines.append("")

    lines += heading("Default sweep count")
    lines += paragraph(
        f"S = {fitting} is the largest count within the specification's 36,000 cycles at four lanes, and",
        "each sweep adds 544 cycles over the two solves.",
        f"Against S = 8 it improves the first NMSE from {short['nmse'][0]:.1f} dB to {best['nmse'][0]:.1f} dB",
        f"and the worst from {max(short['nmse']):.1f} dB to {max(best['nmse']):.1f} dB,",
        f"so S = {fitting} is the recommended default.",
        f"At S = 8, {worse} of the {ADAPTATIONS} sets {'leaves' if worse == 1 else 'leave'} the PA output worse",
        f"than no predistortion ({max(short['nmse']):.1f} dB against {nmse_off:.1f} dB).")
    lines += paragraph(
        "No count within the budget comes near the exact solve. On the first capture the difference",
        f"from the exact solution is only {-max(first):.0f} to {-min(first):.0f} dB below the solution itself",
        "at every S studied, because the Gram matrix is ill-conditioned.",
        "A better-conditioned basis would gain more than further sweeps.")
    lines += paragraph(
        f"The exact solve is not usable as it stands either. It fails the fit check on {rejected} of",
        f"{ADAPTATIONS} captures, because its order-1 taps take large values that cancel against the",
        "higher orders, and its worst set is far worse than no predistortion",
        f"({max(exact['nmse']):.1f} dB). The study did not trace the cause of that set.")
    lines += paragraph(
        f"At S = 8 {skipped_text(short['skipped'])}.",
        "The order-7 rows of a -11 dBFS capture sit near the floor, so whether they are kept changes",
        "from one capture to the next.")

    lines += heading("Fit check under a half-sample misalignment")
    lines += paragraph(
        "The fit check reads the order-1 taps of the model solve, so it depends on how far the solve has",
        "converged. The table gives mag_lo(a0) and the sum of mag_hi over taps 1 to 3 (both in Q4.13) for",
        "the workload chain with its feedback left half a sample late, for the workload's signal and for",
        "one of twice its bandwidth.")
    lines += table(["bandwidth", "N", "S", "a0", "taps 1-3", "fit"], misaligned)
    lines.append("")
    lines += paragraph(
        "At 0.2 of the sample rate adjacent samples are so strongly correlated that the first sweeps put",
        "almost the whole response on tap 0, and the check passes the misaligned model at every S within",
        "the budget. It is rejected only at S = 63 or with the exact solve. At 0.4 of the sample rate it",
        "is rejected at every S.",
        f"In the closed loop at S = 8 with the feedback half a sample late, {sum(late['valid'])} of",
        f"{ADAPTATIONS} sets are committed, and the worst ACPR is {max(late['acpr']):.1f} dB against",
        f"{acpr_off:.1f} dB without predistortion.")

    with open(OUTPUT, "w") as handle:
        text = "\n".join(lines).rstrip() + "\n"
        while "\n\n\n" in text:
            text = text.replace("\n\n\n", "\n\n")
        handle.write(text)


if __name__ == "__main__":
    main()
