#!/usr/bin/env python3
"""Random frame sequences on the chip testbench."""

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
TILE_DROPS = re.compile(r"tile (\d+): (\d+) chunks dropped, levels([ \d]+)$", re.M)
FIRST_OVERRUN = re.compile(r"the first header with the output overrun flag arrived after frame (\d+) started")

# Short frame sequences: rows per frame, tile heights and the gap after each frame in pixel clock cycles
SHORT_ROWS = (1, 40)
SHORT_HEIGHTS = tuple(range(64, 257, 32))
SHORT_GAPS = (1456, 1755)


# Draw three frames of one tile and 0 to 39 more rows, each of its own filter, level count and tile height
def draw_frames(generator):
    frames = []
    for _ in range(3):
        filter = generator.choice((model.FILTER_97, model.FILTER_53))
        levels = generator.randint(1, 5)
        height = generator.choice((64, 96, 128))
        extra = generator.randint(0, 39)
        frames.append((filter, levels, height, height + extra, generator.randrange(1 << 30), FRAME_GAP))
    return frames


# Draw frames of 1 to 40 rows, each of its own filter, level count and tile height, and the gap after each
def draw_short_frames(generator, count):
    frames = []
    for _ in range(count):
        filter = generator.choice((model.FILTER_97, model.FILTER_53))
        levels = generator.randint(1, 5)
        height = generator.choice(SHORT_HEIGHTS)
        rows = generator.randint(*SHORT_ROWS)
        seed = generator.randrange(1 << 30)
        frames.append((filter, levels, height, rows, seed, generator.randint(*SHORT_GAPS)))
    return frames


# Give the frame that holds each tile
def tile_frames(frames):
    owners = []
    for index, (_, _, height, rows, _, _) in enumerate(frames):
        owners += [index] * -(-rows // height)
    return owners


# Give the first frame whose level count is below that of the frame before it, or None
def first_decrease(frames):
    for index in range(1, len(frames)):
        if frames[index][1] < frames[index - 1][1]:
            return index
    return None


# Judge a short frame sequence that dropped stripes. The interface guide allows drops only from a level count
# decrease on, so a drop fails a sequence whose level count never decreases. It also fails one in which the
# output overrun flag came before the first frame with fewer levels had started, since no decrease can have
# caused that drop; other drops are reported.
def judge_drops(record, frames):
    fall = first_decrease(frames)
    if fall is None:
        return False, "level count never decreases"
    if record["overrun_frame"] is None:
        return False, f"no header carries the output overrun flag, level count first decreases at frame {fall}"
    if record["overrun_frame"] < fall:
        return False, (f"output overrun flag after frame {record['overrun_frame']} started, before the level count "
                       f"first decreases at frame {fall}")
    return True, (f"output overrun flag after frame {record['overrun_frame']} started, level count first decreases "
                  f"at frame {fall}")


# Count the tiles before the frame that follows the last clear word
def cleared_tile(frames):
    tile = 0
    tiles = 0
    for index, (_, _, height, rows, _, _) in enumerate(frames):
        tiles += -(-rows // height)
        if rows > height and index + 1 < len(frames):
            tile = tiles
    return tile


def describe_frame(frame):
    filter, levels, height, rows, _, gap = frame
    text = (f"{'5/3' if filter else '9/7'} {levels} level{'s' if levels > 1 else ''}, "
            f"{rows} row{'s' if rows > 1 else ''} in {height}-row tiles")
    return text if gap == FRAME_GAP else f"{text}, gap {gap}"


def describe(frames):
    return "; ".join(describe_frame(frame) for frame in frames)


# Write a case's stimulus and expected output with the reference model
# A word that clears the output overrun flag follows every frame that ends in a short tile, as in the case
# slow_output_short_tile, so that a drop in a later tile must set the flag again.
def write_case(folder, name, frames):
    def case(stimulus):
        for index, (filter, levels, height, rows, seed, _) in enumerate(frames):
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


# Run one case in one variant from the scratch folder and read the case run's summary line and the tiles that
# lost chunks
def run_bench(command, scratch, logs, name, variant, clear_tile, seed, gaps):
    generator = random.Random(seed)
    plusargs = ["+test=case", f"+case={name}", f"+gap={gaps[-1]}", "+lead=0", "+drops", f"+clear_tile={clear_tile}"]
    if any(gap != gaps[-1] for gap in gaps):
        plusargs.append(f"+gaps={','.join(str(gap) for gap in gaps[:-1])}")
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
    record["tile_drops"] = [(int(tile), int(count), levels.split())
                            for tile, count, levels in TILE_DROPS.findall(output)]
    match = FIRST_OVERRUN.search(output)
    record["overrun_frame"] = int(match[1]) if match else None

    # Take a run whose tile lines do not add up to its summary as one without a summary
    if record["dropped"] is not None and sum(count for _, count, _ in record["tile_drops"]) != record["dropped"]:
        record.update(dropped=None, wrong=None, lost=None)
    return record


# Name the frames around each tile that lost chunks
def show_drops(record, frames):
    owners = tile_frames(frames)
    lines = []
    for tile, count, levels in record["tile_drops"]:
        if tile >= len(owners):
            lines.append(f"random_frames: {record['case']}: tile {tile} lost {count} chunks, but the case has "
                         f"{len(owners)} tiles")
            continue
        index = owners[tile]
        lines.append(f"random_frames: {record['case']}: tile {tile} of frame {index} lost {count} chunks at level"
                     f"{'s' if len(levels) > 1 else ''} {' '.join(levels)}")
        for around in range(max(index - 2, 0), min(index + 2, len(frames))):
            lines.append(f"random_frames:     frame {around}: {describe_frame(frames[around])}")
    return lines


def show(record):
    if record["lost"] is None:
        outcome = "no summary"
    else:
        outcome = (f"input lost {'yes' if record['lost'] else 'no'}, {record['dropped']} chunks dropped, "
                   f"{record['wrong']} wrong")
    return (f"random_frames: {record['case']} {record['variant']:5} {record['timing']:34} {outcome}, "
            f"BENCH {record['bench']}, {record['wall']:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Random frame sequences on the chip testbench.")
    parser.add_argument("--cases", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="testbench and model processes at once")
    parser.add_argument("--variants",
                        help="slow (out_clk of 16 to 60 ns), duty (out_hold high 2 us of every 3 us) or rated; "
                             "three frames take all three by default, short frames only rated")
    parser.add_argument("--draw", choices=("three", "short"), default="three",
                        help="three frames of one tile and 0 to 39 rows more, or --frames frames of 1 to 40 rows with "
                             "tile heights of 64 to 256 and gaps of 1456 to 1755 cycles")
    parser.add_argument("--frames", type=int, default=8, help="frames of each short frame sequence")
    arguments = parser.parse_args()
    short = arguments.draw == "short"
    variants = (arguments.variants or ("rated" if short else ",".join(VARIANTS))).split(",")
    unknown = [variant for variant in variants if variant not in VARIANTS]
    if unknown:
        parser.error(f"unknown variant {' '.join(unknown)}, variants are {','.join(VARIANTS)}")
    if short and variants != ["rated"]:
        parser.error("short frame sequences run at the rated clocks only")
    if arguments.frames < 1:
        parser.error("--frames must be at least 1")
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
        if short:
            cases.append((f"random_short_{arguments.seed}_{index:04d}", draw_short_frames(generator, arguments.frames)))
        else:
            cases.append((f"random_{arguments.seed}_{index:04d}", draw_frames(generator)))
    runs = []
    for name, frames in cases:
        for variant in variants:
            seed = generator.randrange(1 << 30) if variant != "rated" else 0
            runs.append((name, variant, cleared_tile(frames), seed, [frame[5] for frame in frames]))

    # Write the cases with the reference model
    print(f"random_frames: writing {len(cases)} cases of seed {arguments.seed} into {cases_folder.relative_to(ROOT)}",
          flush=True)
    with concurrent.futures.ProcessPoolExecutor(arguments.jobs) as pool:
        jobs = {name: pool.submit(write_case, cases_folder, name, frames) for name, frames in cases}
        for name, frames in cases:
            jobs[name].result()
            clear = "" if short else f", clear before tile {cleared_tile(frames)}"
            print(f"random_frames: case {name}: {describe(frames)}{clear}", flush=True)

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

    # Judge the short frame sequences that dropped stripes
    if short:
        frames_of = dict(cases)
        dropping = sorted((record for record in records if record["dropped"]), key=lambda record: record["case"])
        refused = []
        steady_drops = 0
        for record in dropping:
            frames = frames_of[record["case"]]
            allowed, kind = judge_drops(record, frames)
            if first_decrease(frames) is None:
                steady_drops += 1
            if not allowed:
                refused.append(record)
            print(f"random_frames: {record['case']}: {record['dropped']} chunks dropped, {kind}, "
                  f"{'reported' if allowed else 'FAIL'}")
            for line in show_drops(record, frames):
                print(line)
        steady = sum(first_decrease(frames) is None for _, frames in cases)
        print(f"random_frames: short: {len(cases)} sequences of {arguments.frames} frames, {steady} whose level count "
              f"never decreases; {len(dropping)} dropped stripes, {steady_drops} of them with a level count that never "
              f"decreases, {len(refused)} before any decrease could cause the drop")
        for record in refused:
            if record not in failed:
                failed.append(record)

    # Fail on a lost row, a wrong chunk, a failed or broken run, or a drop that the guide does not allow
    wall = time.time() - begin
    if failed:
        failed.sort(key=lambda record: (record["case"], VARIANTS.index(record["variant"])))
        for record in failed[:10]:
            print(f"    {record['case']} {record['variant']}: see {record['log'].relative_to(ROOT)}")
        print(f"FAIL random_frames: {len(failed)} of {len(records)} runs of seed {arguments.seed} lost input rows, "
              f"had a wrong chunk, failed, gave no summary or dropped a stripe before any level count decrease, "
              f"{wall:.0f} s")
        return 1
    print(f"PASS random_frames: {len(records)} runs of {len(cases)} cases of seed {arguments.seed} lost no input row "
          f"and had no wrong chunk{', and every drop followed a level count decrease' if short else ''}, {wall:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
