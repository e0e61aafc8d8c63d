#!/usr/bin/env python3
"""Random three-frame runs of the chip testbench."""

import argparse
import concurrent.futures
import contextlib
import io
import pathlib
import random
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import runnel_model as model  # noqa: E402
from model import vectors  # noqa: E402

OUT = pathlib.Path("build/random_frames")
VARIANTS = ("slow", "duty", "rated")
FRAME_GAP = 1456
RUN_SECONDS = 600
SUMMARY = re.compile(r"case (\S+): (\d+) chunks dropped, (\d+) wrong chunks, (\d+) headers with the input "
                     r"overrun flag, irq (\S)")


# Draw three frames of one tile and 0 to 39 more rows, each of its own filter, level count and tile height
def draw_frames(generator):
    frames = []
    for _ in range(3):
        filter = generator.choice((model.FILTER_97, model.FILTER_53))
        levels = generator.randint(1, 5)
        height = generator.choice((64, 96, 128))
        extra = generator.randint(0, 39)
        frames.append((filter, levels, height, height + extra, generator.randrange(1 << 30)))
    return frames


# Count the tiles before the frame that follows the last clear word
def cleared_tile(frames):
    tile = 0
    tiles = 0
    for index, (_, _, height, rows, _) in enumerate(frames):
        tiles += -(-rows // height)
        if rows > height and index + 1 < len(frames):
            tile = tiles
    return tile


def describe(frames):
    return "; ".join(f"{'5/3' if filter else '9/7'} {levels} level{'s' if levels > 1 else ''}, {rows} rows in "
                     f"{height}-row tiles" for filter, levels, height, rows, _ in frames)


# Write a case's stimulus and expected output with the reference model
# A word that clears the output overrun flag follows every frame that ends in a short tile, as in the case
# slow_output_short_tile, so that a drop in a later tile must set the flag again.
def write_case(folder, name, frames):
    def case(stimulus):
        for index, (filter, levels, height, rows, seed) in enumerate(frames):
            if index > 0 and frames[index - 1][3] > frames[index - 1][2]:
                stimulus.config(model.clear_word(0x2))
            stimulus.config(model.config_word(filter, levels, height))
            stimulus.frame(vectors.make_rows(rows, seed=seed))

    vectors.CASES[name] = case
    with contextlib.redirect_stdout(io.StringIO()):
        stimulus_text, expected_text, *_ = vectors.build(name)
    directory = folder / name
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "stimulus.hex").write_text(stimulus_text)
    (directory / "expected.hex").write_text(expected_text)


# Build the testbench with sign-off and read how it starts a run
def build_bench(jobs):
    signoff_out = OUT / "signoff"
    log = ROOT / OUT / "signoff.log"
    print(f"random_frames: signoff run signoff/runnel.toml --only design,bench --out {signoff_out}", flush=True)
    with log.open("w") as output:
        result = subprocess.run(["signoff", "run", "signoff/runnel.toml", "--only", "design,bench", "--out",
                                 str(signoff_out), "-j", str(jobs)], cwd=ROOT, stdout=output,
                                stderr=subprocess.STDOUT, text=True)
    for line in log.read_text().splitlines():
        if re.match(r"(PASS|FAIL|ERROR)\s+(design|bench)\b|SIGNOFF ", line):
            print(f"    {line}", flush=True)
    if result.returncode != 0:
        print(f"random_frames: sign-off did not pass on this RTL (see {log.relative_to(ROOT)}), its testbench is "
              f"used all the same", flush=True)

    # Take the workload run's command line and put each run's plusargs in place of its test
    command_file = ROOT / signoff_out / "bench" / "run.test=workload.log.cmd"
    if not command_file.exists():
        return None, f"no {command_file.relative_to(ROOT)}, see {log.relative_to(ROOT)}"
    _, _, command = command_file.read_text().partition("&&")
    words = shlex.split(command)
    if "+test=workload" not in words:
        return None, f"no +test=workload in {command_file.relative_to(ROOT)}"
    index = words.index("+test=workload")
    bench = [word for word in words[:index] if word.endswith("/obj/bench")]
    if not bench or not pathlib.Path(bench[0]).exists():
        return None, f"no testbench binary in {command_file.relative_to(ROOT)}"
    print(f"random_frames: testbench {bench[0]}, started as {' '.join(words)}", flush=True)
    return (words[:index], words[index + 1:]), None


# Run one case in one variant from the scratch folder and read the case run's summary line
def run_bench(command, scratch, logs, name, variant, clear_tile, seed):
    generator = random.Random(seed)
    plusargs = ["+test=case", f"+case={name}", f"+gap={FRAME_GAP}", "+lead=0", "+drops", f"+clear_tile={clear_tile}"]
    if variant == "slow":
        period = round(generator.uniform(16.0, 60.0), 3)
        phase = round(generator.uniform(0.0, period), 3)
        plusargs += [f"+out_ns={period}", f"+out_phase_ns={phase}"]
        timing = f"out_clk {period:.3f} ns from {phase:.3f} ns"
    elif variant == "duty":
        phase = round(generator.uniform(0.0, 3000.0), 1)
        plusargs += ["+out_ns=10.0", "+hold_high_ns=2000", "+hold_period_ns=3000", f"+hold_phase_ns={phase}"]
        timing = f"hold 2 of 3 us from {phase:.1f} ns"
    else:
        plusargs += ["+out_ns=10.0"]
        timing = "rated clocks"
    prefix, suffix = command
    arguments = prefix + plusargs + suffix

    start = time.time()
    try:
        result = subprocess.run(arguments, cwd=scratch, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as timeout:

        # Decode the partial output, which the exception holds as bytes
        partial = (timeout.stdout or b"") + (timeout.stderr or b"")
        output = f"{partial.decode(errors='replace')}\nrandom_frames: stopped after {RUN_SECONDS} s\n"
    wall = time.time() - start
    log = logs / f"{name}_{variant}.log"
    log.write_text(f"cd {scratch} && {shlex.join(arguments)}\n{output}")

    record = {"case": name, "variant": variant, "timing": timing, "wall": wall, "log": log,
              "bench": "PASS" if re.search(r"^BENCH PASS$", output, re.M) and "BENCH FAIL" not in output
              else "FAIL"}
    match = SUMMARY.search(output)
    if match:
        record.update(dropped=int(match[2]), wrong=int(match[3]), lost=int(match[4]) > 0 or match[5] != "0")
    else:
        record.update(dropped=None, wrong=None, lost=None)
    return record


def show(record):
    if record["lost"] is None:
        outcome = "no summary"
    else:
        outcome = (f"input lost {'yes' if record['lost'] else 'no'}, {record['dropped']} chunks dropped, "
                   f"{record['wrong']} wrong")
    return (f"random_frames: {record['case']} {record['variant']:5} {record['timing']:34} {outcome}, "
            f"BENCH {record['bench']}, {record['wall']:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Random three-frame runs of the chip testbench.")
    parser.add_argument("--cases", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="testbench and model processes at once")
    parser.add_argument("--variants", default=",".join(VARIANTS),
                        help="slow (out_clk of 16 to 60 ns), duty (out_hold high 2 us of every 3 us) or rated")
    arguments = parser.parse_args()
    variants = arguments.variants.split(",")
    unknown = [variant for variant in variants if variant not in VARIANTS]
    if unknown:
        parser.error(f"unknown variant {' '.join(unknown)}, variants are {','.join(VARIANTS)}")
    begin = time.time()

    # Start from empty scratch folders
    (ROOT / OUT).mkdir(parents=True, exist_ok=True)
    scratch = ROOT / OUT / "cases"
    logs = ROOT / OUT / "logs"
    for folder in (scratch, logs):
        shutil.rmtree(folder, ignore_errors=True)
    cases_folder = scratch / "tests" / "cases"
    cases_folder.mkdir(parents=True)
    logs.mkdir()

    command, problem = build_bench(arguments.jobs)
    if command is None:
        print(f"FAIL random_frames: {problem}")
        return 1

    # Draw the cases and each run's timing
    # The rated variant draws nothing, so the slow and duty runs of a seed are the same with it or without it.
    generator = random.Random(arguments.seed)
    cases = []
    for index in range(arguments.cases):
        name = f"random_{arguments.seed}_{index:04d}"
        cases.append((name, draw_frames(generator)))
    runs = []
    for name, frames in cases:
        for variant in variants:
            seed = generator.randrange(1 << 30) if variant != "rated" else 0
            runs.append((name, variant, cleared_tile(frames), seed))

    # Write the cases with the reference model
    print(f"random_frames: writing {len(cases)} cases of seed {arguments.seed} into {cases_folder.relative_to(ROOT)}",
          flush=True)
    with concurrent.futures.ProcessPoolExecutor(arguments.jobs) as pool:
        jobs = {name: pool.submit(write_case, cases_folder, name, frames) for name, frames in cases}
        for name, frames in cases:
            jobs[name].result()
            print(f"random_frames: case {name}: {describe(frames)}, clear before tile {cleared_tile(frames)}",
                  flush=True)

    # Run every case in every variant
    print(f"random_frames: {len(runs)} runs, {arguments.jobs} at once", flush=True)
    records = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        jobs = [pool.submit(run_bench, command, scratch, logs, *run) for run in runs]
        for job in concurrent.futures.as_completed(jobs):
            record = job.result()
            records.append(record)
            print(show(record), flush=True)

    # Count the outcomes of each variant
    failed = []
    for variant in variants:
        chosen = [record for record in records if record["variant"] == variant]
        lost = [record for record in chosen if record["lost"]]
        wrong = [record for record in chosen if record["wrong"]]
        dropped = [record for record in chosen if record["dropped"]]
        chunks = sum(record["dropped"] or 0 for record in chosen)
        bench_failed = [record for record in chosen if record["bench"] != "PASS"]
        broken = [record for record in chosen if record["lost"] is None]
        print(f"random_frames: {variant}: {len(chosen)} runs, {len(lost)} lost input rows, {len(dropped)} with dropped "
              f"stripes ({chunks} chunks in all), {len(wrong)} had a wrong chunk, {len(bench_failed)} gave BENCH FAIL, "
              f"{len(broken)} gave no summary")
        for record in lost + wrong + bench_failed + broken:
            if record not in failed:
                failed.append(record)

    # Fail on a lost row, a wrong chunk, a failed or broken run
    wall = time.time() - begin
    if failed:
        failed.sort(key=lambda record: (record["case"], VARIANTS.index(record["variant"])))
        for record in failed[:10]:
            print(f"    {record['case']} {record['variant']}: see {record['log'].relative_to(ROOT)}")
        print(f"FAIL random_frames: {len(failed)} of {len(records)} runs of seed {arguments.seed} lost input rows, "
              f"had a wrong chunk, failed or gave no summary, {wall:.0f} s")
        return 1
    print(f"PASS random_frames: {len(records)} runs of {len(cases)} cases of seed {arguments.seed} lost no input row "
          f"and had no wrong chunk, {wall:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
