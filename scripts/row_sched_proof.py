#!/usr/bin/env python3
# Row scheduler proofs against changed copies

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ["rtl/sync_bits.sv", "rtl/row_release.sv", "rtl/flag_events.sv", "rtl/row_sched.sv"]
WRAPPER = "row_sched_equal.sv"
PROOF_DEPTH = 3
SEARCH_DEPTH = 16
SECONDS = 1500

# Registers left out of the state comparison. The changed register is the one under test, and the input row
# buffer's read register has no reset, so both copies hold different values in it until the first clock edge.
UNCOMPARED = ["candidate_has_close", "ibuf_data"]


# Drop a register's reset and clock it in a block of its own, as the mutant check does
def move_to_plain_flop(text, register, next_value):
    reset_line = f"      {register} <= 1'b0;\n"
    next_line = f"      {register} <= {next_value};\n"
    if text.count(reset_line) != 1 or text.count(next_line) != 1:
        return None
    text = text.replace(reset_line, "").replace(next_line, "")
    end = text.rindex("endmodule")
    block = f"  always_ff @(posedge clk) begin\n    {register} <= {next_value};\n  end\n\n"
    return text[:end] + block + text[end:]


# Reset a register to 1
def reset_to_one(text, register, next_value):
    reset_line = f"      {register} <= 1'b0;\n"
    if text.count(reset_line) != 1:
        return None
    return text.replace(reset_line, f"      {register} <= 1'b1;\n")


# Changes, each with its description
CASES = {
    "lost_reset": ("candidate_has_close never reset (mutant 6)",
                   lambda text: move_to_plain_flop(text, "candidate_has_close", "describe_has_close")),
    "valid_reset_one": ("candidate_valid reset to 1",
                        lambda text: reset_to_one(text, "candidate_valid", "select_valid")),
}


# Read the scheduler's ports from its header, one declaration a line
def scheduler_ports(text):
    header = re.search(r"^module row_sched #\(.*?^\) \(\n(.*?)^\);", text, re.S | re.M)
    if header is None:
        return None, "no port list"
    ports = []
    for line in header.group(1).splitlines():
        if not line.strip():
            continue
        port = re.fullmatch(r"  (input|output)\s+logic\s+(\[\d+:0\])?\s*(\w+),?", line)
        if port is None:
            return None, f"unparsed port line: {line.strip()}"
        ports.append(port.groups())
    return ports, None


# Write the wrapper that asserts the miter's trigger low from the first reset on, with the scheduler's inputs
def wrapper_text(ports):
    inputs = [(width or "", name) for direction, width, name in ports if direction == "input"]
    declarations = ",\n".join(f"  input  logic {width:6} {name}" for width, name in inputs)
    connections = "\n".join(f"    .in_{name}({name})," for _, name in inputs)
    return f"""// Row scheduler equality from reset, written by scripts/row_sched_proof.py from rtl/row_sched.sv

module row_sched_equal (
{declarations}
);

  logic differ;

  // Compare the original and the changed copy, built by the proof script as row_sched_compare
  row_sched_compare compare (
{connections}
    .trigger(differ)
  );

  // Note the first reset, from an unknown start
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check every cycle from the first reset on
  always_comb begin
    if (reset_seen || !rst_n) begin
      copies_equal: assert (!differ);
    end
  end

endmodule
"""


# Write a SymbiYosys job that compares the design with the changed copy
def sby_file(mode, depth, expose):
    reads = " ".join(pathlib.Path(name).name for name in RTL)
    lines = [
        "[options]",
        f"mode {mode}",
        f"depth {depth}",
        f"timeout {SECONDS}",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        f"read_slang --top row_sched --top row_sched_changed --ignore-assertions {reads} row_sched_changed.sv",
        "proc",
        "opt_clean",
    ]

    # Expose every register as an output, so that the comparison covers the state too
    if expose:
        left_out = " ".join(f"w:{name}" for name in UNCOMPARED)
        lines.append(f"expose -dff w:* {left_out} {'%u ' * (len(UNCOMPARED) - 1)}%d")
    lines += [
        "miter -equiv -flatten row_sched row_sched_changed row_sched_compare",
        f"read_verilog -formal -sv {WRAPPER}",
        "prep -top row_sched_equal",
        "",
        "[files]",
    ]
    lines += [str(ROOT / name) for name in RTL]
    lines += ["row_sched_changed.sv", WRAPPER]
    return "\n".join(lines) + "\n"


# Run a job and give its verdict
def run_sby(folder, name, text):
    path = folder / f"{name}.sby"
    path.write_text(text)
    log = folder / f"{name}.log"
    try:
        result = subprocess.run(["sby", "-f", path.name], cwd=folder, capture_output=True, text=True,
                                timeout=SECONDS + 60)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        return "TIMEOUT", ""
    except FileNotFoundError:
        return "NO SBY", ""
    log.write_text(output)
    done = re.search(r"DONE \((\w+)", output)
    return (done.group(1) if done else "NO VERDICT"), output


# Find the first step of the search's trace at which outputs differ, and their names
def differing_outputs(folder):
    traces = sorted((folder / "search").glob("engine_*/trace.vcd"))
    if not traces:
        return None, []
    codes = {}
    scope = []
    values = {}
    changes = []
    time = 0
    for line in traces[0].read_text().splitlines():
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            fields = line.split()
            codes.setdefault(fields[3], []).append(fields[4])
        elif line.startswith("#"):
            changes.append((time, dict(values)))
            time = int(line[1:])
        elif line[:1] in ("0", "1", "b"):
            value, code = line[1:].split() if line[0] == "b" else (line[0], line[1:])
            for name in codes.get(code, []):
                values[name] = value
    changes.append((time, dict(values)))

    # Compare gold_ and gate_ outputs at each sample
    for time, sample in changes:
        names = sorted(name[5:] for name in sample if name.startswith("gold_")
                       and sample.get("gate_" + name[5:]) not in (None, sample[name]))
        if names:
            return time // 10, names
    return None, []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("equal", nargs="*", default=["lost_reset"],
                        help="cases that must prove equal (default lost_reset); every other case must differ")
    parser.add_argument("--out", default="build/row_sched_proof")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.equal if name not in CASES]
    if unknown:
        print(f"FAIL row_sched_proof: unknown case {' '.join(unknown)}, cases are {' '.join(CASES)}")
        return 1

    source = (ROOT / "rtl/row_sched.sv").read_text()

    # Take the wrapper's inputs from the scheduler's ports
    ports, problem = scheduler_ports(source)
    if ports is None:
        print(f"FAIL row_sched_proof: ports of rtl/row_sched.sv not read, {problem}")
        return 1
    wrapper = wrapper_text(ports)
    inputs = sum(direction == "input" for direction, _, _ in ports)
    print(f"row_sched_proof: wrapper with the {inputs} inputs among the {len(ports)} ports of rtl/row_sched.sv")
    failures = []
    for name, (change, patch) in CASES.items():
        must_equal = name in arguments.equal
        folder = ROOT / arguments.out / name
        folder.mkdir(parents=True, exist_ok=True)
        print(f"row_sched_proof: {name}: {change}, expecting {'equal' if must_equal else 'a difference'}")

        # Write the changed copy
        changed = patch(source)
        if changed is None:
            print(f"    the change does not apply to rtl/row_sched.sv")
            failures.append(name)
            continue
        changed = changed.replace("module row_sched #", "module row_sched_changed #", 1)
        (folder / "row_sched_changed.sv").write_text(changed)
        (folder / WRAPPER).write_text(wrapper)

        # Prove outputs and registers equal by induction
        proof, _ = run_sby(folder, "proof", sby_file("prove", PROOF_DEPTH, True))
        print(f"    induction on outputs and registers, depth {PROOF_DEPTH}: {proof}")
        if proof == "PASS":
            if not must_equal:
                failures.append(name)
            continue

        # Search for a differing output
        search, _ = run_sby(folder, "search", sby_file("bmc", SEARCH_DEPTH, False))
        step, names = differing_outputs(folder) if search == "FAIL" else (None, [])
        if search == "FAIL" and names:
            print(f"    outputs differ at step {step} of the search: {' '.join(names)}")
        else:
            print(f"    search of {SEARCH_DEPTH} steps on the outputs: {search}, no differing output found")
        if must_equal or not names:
            failures.append(name)

    if failures:
        print(f"FAIL row_sched_proof: {' '.join(failures)} did not give the expected result (see {arguments.out})")
        return 1
    print(f"PASS row_sched_proof: {' '.join(arguments.equal)} proved equal from reset, "
          f"and every other change is seen at an output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
