#!/usr/bin/env python3
"""Lock time and tolerance of the code DLL on many air-format streams, outside the testbench.

Builds tools/dll_harness/harness.sv with the converter capture, carrier loop and code DLL of an
RTL folder under Verilator, writes the streams of a named set with the project's signal
generator, runs them in parallel and judges every transition of tx_range_chip while locked
against edge n + 4 of the received chip that starts with the sample of edge n.
"""

import argparse
import json
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import make_cases  # noqa: E402
import signal_gen  # noqa: E402

START_DELAY = 40
LATENCY = 4
TOLERANCE = 64 / 25
START_DEADLINE = 68000
STEP_DEADLINE = 123000

# family: carrier offset (Hz), start (chips, negative is early), chip rate (ppm), step (edge, samples)
FAMILIES = {
    "A": (-141.0, 0.0, 0.0, (19187, -11)),
    "B": (365.0, 0.25, 0.0, None),
    "C": (448.0, -0.28, 0.0, None),
    "D": (278.0, -0.44, 0.0, None),
    "E": (-1449.0, -0.25, -24.0, None),
    "F": (238.0, 0.10, 8.0, None),
    "G": (149.0, -0.27, -10.0, None),
    "H": (-335.0, -0.37, 0.0, None),
    "I": (900.0, 0.45, 0.0, None),
    "J": (-700.0, -0.48, 0.0, None),
    "K": (0.0, 0.0, 0.0, (21000, 14)),
    "L": (500.0, 0.0, 0.0, (18000, -20)),
}


def dll_lock_set():
    """Run dll-lock: 390 starts within half a chip and 116 phase steps before lock."""
    streams = []
    for family, count in [("A", 60), ("B", 30), ("C", 90), ("D", 30), ("E", 30), ("F", 30),
                          ("G", 30), ("H", 90), ("I", 30), ("J", 30), ("K", 12), ("L", 12)]:
        for draw in range(1, count + 1):
            streams.append(dict(name=f"{family}{draw}", family=family, seed=37 * draw + 1))
    number = 0
    for seed in [112, 556, 852, 482, 889, 963, 778, 297]:
        for edge in [17500, 19187, 21000, 23000]:
            number += 1
            streams.append(dict(name=f"Ab{number}", family="A", seed=seed, step_edge=edge))
    return streams


def make_stream(folder, spec, noise=0.0, samples=150000):
    offset, start, ppm, step = FAMILIES[spec["family"]]
    chip_samples = 64.0 / (1.0 + ppm * 1e-6)
    draw = np.random.default_rng(spec["seed"] + 1000)
    steps = []
    if step is not None:
        edge = spec.get("step_edge", step[0])
        steps = [(edge - START_DELAY, step[1] / 64.0)]
    channel = signal_gen.Channel(seed=spec["seed"], noise_sigma=noise, carrier_offset_hz=offset,
                                 carrier_phase_rad=float(draw.uniform(0, 6.28)),
                                 timing_offset=float(draw.uniform(0, 1)), chip_samples=chip_samples,
                                 code_offset_chips=-START_DELAY / chip_samples + start, code_steps=steps)
    make_cases.range_case(folder, spec["name"], samples, channel, spec["seed"])
    spec = dict(spec, offset=offset, chip_samples=chip_samples, samples=samples,
                code_offset=-START_DELAY / chip_samples + start, steps=steps)
    (folder / f"{spec['name']}.json").write_text(json.dumps(spec))
    return spec


def judge(spec, trace_path):
    trace = np.frombuffer(trace_path.read_bytes(), dtype=np.uint8) - 0x30
    chip = trace & 1
    enabled = (trace >> 1) & 1
    sample = np.arange(spec["samples"])
    code_offset = np.full(len(sample), spec["code_offset"])
    for first, delay in spec["steps"]:
        code_offset[first:] += delay
    index = np.floor(sample / spec["chip_samples"] - code_offset).astype(np.int64)
    expected = np.nonzero(np.diff(index) != 0)[0] + 1 + START_DELAY + LATENCY
    transitions = np.nonzero(np.diff(chip.astype(int)) != 0)[0] + 1
    locked = np.nonzero(enabled)[0]
    if len(locked) == 0:
        return dict(lock=-1, lost=-1, worst=0)
    lock = int(locked[0])
    dropped = np.nonzero(enabled[lock:] == 0)[0]
    lost = int(dropped[0]) + lock if len(dropped) else -1
    end = lost if lost >= 0 else len(trace)
    worst = 0
    for edge in transitions[(transitions >= lock) & (transitions < end)]:
        near = np.searchsorted(expected, edge)
        candidates = [expected[k] for k in (near - 1, near) if 0 <= k < len(expected)]
        error = min((edge - c for c in candidates), key=abs) if candidates else 999
        worst = max(worst, abs(int(error)))
    return dict(lock=lock, lost=lost, worst=worst)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", type=Path, default=REPOSITORY / "rtl")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--carrier-freq", choices=["offset", "zero"], default="offset",
                        help="CARRIER_FREQ at the stream's carrier offset or at 0")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    build = arguments.out / "obj"
    sources = [str(Path(__file__).resolve().parent / "harness.sv")] + [
        str(arguments.rtl / f"{unit}.sv")
        for unit in ["adc_capture", "carrier_loop", "nco_sincos", "pn_generator", "code_dll"]]
    subprocess.run(["verilator", "--binary", "-O2", "-j", str(arguments.jobs), "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "--top-module", "dll_harness", "-Mdir", str(build)] + sources,
                   check=True, stdout=subprocess.DEVNULL)
    streams = arguments.out / "streams"
    streams.mkdir(exist_ok=True)

    def run(spec):
        spec = make_stream(streams, spec)
        word = 0 if arguments.carrier_freq == "zero" else int(round(spec["offset"] / 118e6 * 2**32)) & 0xFFFFFFFF
        trace = streams / f"{spec['name']}.trace"
        subprocess.run([str(build / "Vdll_harness"), f"+adc={streams / spec['name']}.adc", f"+trace={trace}",
                        f"+carrier_freq={word:08x}", "+edges=150000"], check=True, stdout=subprocess.DEVNULL)
        return spec, judge(spec, trace)

    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(run, dll_lock_set()))

    failed = False
    rows = []
    for kind, deadline in [("start", START_DEADLINE), ("step", STEP_DEADLINE)]:
        chosen = [(s, r) for s, r in results if (s["family"] in "AKL") == (kind == "step")]
        locks = sorted(r["lock"] for _, r in chosen if r["lock"] >= 0)
        late = sum(1 for _, r in chosen if r["lock"] > deadline)
        never = sum(1 for _, r in chosen if r["lock"] < 0)
        lost = sum(1 for _, r in chosen if r["lost"] >= 0)
        off = sum(1 for _, r in chosen if r["worst"] > TOLERANCE)
        failed |= never + lost + off > 0
        rows.append(f"{kind:5s} {len(chosen):4d} streams: later than {deadline} {late}, never {never}, lost {lost}, "
                    f"off tolerance {off}, median {locks[len(locks) // 2] if locks else '-'}, "
                    f"latest {locks[-1] if locks else '-'}")
    with open(arguments.out / "locks.txt", "w") as table:
        for spec, result in results:
            table.write(f"{spec['name']} {spec['seed']} {result['lock']} {result['lost']} {result['worst']}\n")
    print("\n".join(rows))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
