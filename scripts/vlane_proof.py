#!/usr/bin/env python3
# Lane proofs against changed copies

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ["rtl/vlane_pkg.sv", "rtl/mem_2p_256x32.sv", "rtl/vlane_decode.sv", "rtl/vlane_product.sv",
       "rtl/vlane_reversible.sv", "rtl/vlane_step.sv", "rtl/vlane.sv"]
DEPTH = 3
SEARCH_DEPTH = 20
SECONDS = 600
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"

PORTS = """  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        sample_valid,
  input  logic [15:0] sample_data,
  input  logic [6:0]  sample_column,
  input  logic [29:0] sample_tag,
  output logic        coef_valid,
  output logic        coef_high_valid,
  output logic [15:0] coef_low,
  output logic [15:0] coef_high,
  output logic [2:0]  coef_level,
  output logic [6:0]  coef_column,
  output logic [7:0]  coef_row,
  output logic [1:0]  coef_bank,
  output logic        coef_last_low,
  output logic        coef_last_high"""
FIELDS = {"coef_low": 16, "coef_high": 16, "coef_level": 3, "coef_column": 7, "coef_row": 8, "coef_bank": 2,
          "coef_last_low": 1, "coef_last_high": 1}

# Views of the lane's pins as the chip reads them. In reset the chip's readers are held in reset too, and out of
# reset they take the other coefficient fields only with coef_valid.
VIEWS = {
    "pins": {},
    "out_of_reset": {"coef_valid": "rst_n & lane_coef_valid", "coef_high_valid": "rst_n & lane_coef_high_valid"},
    "valid_fields": {name: f"lane_coef_valid ? lane_{name} : {width}'d0" for name, width in FIELDS.items()},
}


# Replace one line of the lane, which must occur exactly once
def replace_line(text, old, new):
    if text.count(old) != 1:
        return None
    return text.replace(old, new)


# Drop a register's reset and clock it in a block of its own, as the mutant check does
def move_to_plain_flop(text, register, next_value):
    text = replace_line(text, f"      {register} <= 1'b0;\n", "")
    text = text and replace_line(text, f"      {register} <= {next_value};\n", "")
    if text is None:
        return None
    end = text.rindex("endmodule")
    block = f"  always_ff @(posedge clk) begin\n    {register} <= {next_value};\n  end\n\n"
    return text[:end] + block + text[end:]


VALID_LINE = "      coef_high_valid <= emission_pipe[12].high;\n"

# Changes, each with the view under which it is compared and the register left out of the comparison
CASES = {
    "m90": ("mutant 90, coef_high_valid never reset", "out_of_reset", "coef_high_valid",
            lambda text: move_to_plain_flop(text, "coef_high_valid", "emission_pipe[12].high")),
    "m112": ("mutant 112, coef_valid never reset", "out_of_reset", "coef_valid",
             lambda text: move_to_plain_flop(text, "coef_valid", "emission_pipe[12].low")),
    "m92": ("mutant 92, coef_bank taken in every cycle", "valid_fields", "coef_bank",
            lambda text: replace_line(replace_line(text, "        coef_bank <= emission_pipe[12].bank;\n", "") or "",
                                      VALID_LINE, VALID_LINE + "      coef_bank <= emission_pipe[12].bank;\n")),
    "m97": ("mutant 97, coef_last_high cleared while coef_valid is low", "valid_fields", "coef_last_high",
            lambda text: replace_line(text, VALID_LINE, VALID_LINE + "      coef_last_high <= 1'b0;\n")),
    "m93": ("mutant 93, low state written in every cycle", "out_of_reset", "low_write_enable",
            lambda text: replace_line(text, "      low_write_enable <= |write_pipe[11].fields[1:0];\n",
                                      "      low_write_enable <= 1'b1;\n")),
    "m90_pins": ("mutant 90 with every pin compared", "pins", "coef_high_valid",
                 lambda text: move_to_plain_flop(text, "coef_high_valid", "emission_pipe[12].high")),
    "m92_pins": ("mutant 92 with every pin compared", "pins", "coef_bank",
                 lambda text: replace_line(replace_line(text, "        coef_bank <= emission_pipe[12].bank;\n", "") or "",
                                           VALID_LINE, VALID_LINE + "      coef_bank <= emission_pipe[12].bank;\n")),
    "valid_reset_one": ("coef_valid reset to 1", "out_of_reset", "coef_valid",
                        lambda text: replace_line(text, "      coef_valid <= 1'b0;\n", "      coef_valid <= 1'b1;\n")),
}
EQUAL = ["m90", "m112", "m92", "m97"]


# Write a lane view that instantiates one copy and shows its pins as the chip reads them
def view_module(name, lane, view):
    lines = [f"module {name} (", PORTS, ");", ""]
    outputs = ["coef_valid", "coef_high_valid"] + list(FIELDS)
    connections = [".clk", ".rst_n", ".scan_en", ".scan_in", ".scan_out", ".sample_valid", ".sample_data",
                   ".sample_column", ".sample_tag"] + [f".{port}(lane_{port})" for port in outputs]
    for port in outputs:
        width = FIELDS.get(port, 1)
        lines.append(f"  logic [{width - 1}:0] lane_{port};")
    lines.append(f"  {lane} lane ({', '.join(connections)});")
    for port in outputs:
        lines.append(f"  assign {port} = {VIEWS[view].get(port, f'lane_{port}')};")
    return "\n".join(lines) + "\nendmodule\n"


# Write a port stub of the state memory, whose read data the two copies then share
def macro_stub():
    ports = re.findall(r"\.([AB]_[A-Z_]+)\(", (ROOT / "rtl/mem_2p_256x32.sv").read_text())
    declarations = []
    for port in ports:
        width = 8 if port.endswith("ADDR") else 32 if re.search(r"(DIN|BM|DOUT)$", port) else 1
        direction = "output" if port.endswith("DOUT") else "input"
        declarations.append(f"  {direction} [{width - 1}:0] {port}")
    return f"(* blackbox *)\nmodule {MACRO} (\n" + ",\n".join(declarations) + "\n);\nendmodule\n"


# Write the top that asserts the two views equal
def equal_module():
    inputs = [line.strip().rstrip(",") for line in PORTS.splitlines() if "input" in line]
    names = [declaration.split()[-1] for declaration in inputs]
    connections = ", ".join(f".in_{name}({name})" for name in names)
    return (f"module vlane_equal (\n  " + ",\n  ".join(inputs) + "\n);\n\n  logic differ;\n\n"
            f"  vlane_compare compare ({connections}, .trigger(differ));\n\n"
            "  // Compare every cycle from a start of zeros\n"
            "  always_comb begin\n    copies_equal: assert (!differ);\n  end\n\nendmodule\n")


# Write a SymbiYosys job that compares the two views
def sby_file(view, left_out, mode, depth):
    reads = " ".join(pathlib.Path(name).name for name in RTL)
    return "\n".join([
        "[options]", f"mode {mode}", f"depth {depth}", f"timeout {SECONDS}", "",
        "[engines]", "smtbmc yices", "",
        "[script]",
        "read_verilog -lib macro_stub.v",
        f"read_slang --top view_original --top view_changed --ignore-assertions {reads} vlane_changed.sv views.sv",
        "proc",
        "flatten view_original view_changed",
        "opt_clean",
        f"expose -evert view_original/t:{MACRO} view_changed/t:{MACRO}",
        f"expose -dff w:* w:lane.{left_out} %d",
        "setundef -init -zero",
        "miter -equiv -flatten view_original view_changed vlane_compare",
        "read_verilog -formal -sv vlane_equal.sv",
        "prep -top vlane_equal", "",
        "[files]",
    ] + [str(ROOT / name) for name in RTL] + ["macro_stub.v", "vlane_changed.sv", "views.sv", "vlane_equal.sv"]) + "\n"


# Run a job and give its verdict
def run_sby(folder, name, text):
    (folder / f"{name}.sby").write_text(text)
    try:
        result = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=folder, capture_output=True, text=True,
                                timeout=SECONDS + 60)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "DONE (TIMEOUT)"
    except FileNotFoundError:
        output = "DONE (NO_SBY)"
    (folder / f"{name}.log").write_text(output)
    done = re.search(r"DONE \((\w+)", output)
    return done.group(1) if done else "NO VERDICT"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("equal", nargs="*", default=EQUAL,
                        help=f"cases that must prove equal (default {' '.join(EQUAL)}); every other case must differ")
    parser.add_argument("--out", default="build/vlane_proof")
    arguments = parser.parse_args()

    source = (ROOT / "rtl/vlane.sv").read_text()
    failures = []
    for name, (change, view, left_out, patch) in CASES.items():
        must_equal = name in arguments.equal
        folder = ROOT / arguments.out / name
        folder.mkdir(parents=True, exist_ok=True)
        print(f"vlane_proof: {name}: {change}, view {view}, expecting {'equal' if must_equal else 'a difference'}")

        # Write the changed copy, the views and the stub
        changed = patch(source)
        if not changed:
            print("    the change does not apply to rtl/vlane.sv")
            failures.append(name)
            continue
        (folder / "vlane_changed.sv").write_text(changed.replace("module vlane\n", "module vlane_changed\n", 1))
        (folder / "views.sv").write_text(view_module("view_original", "vlane", view) + "\n"
                                         + view_module("view_changed", "vlane_changed", view))
        (folder / "macro_stub.v").write_text(macro_stub())
        (folder / "vlane_equal.sv").write_text(equal_module())

        # Prove pins, memory pins and registers equal by induction
        proof = run_sby(folder, "proof", sby_file(view, left_out, "prove", DEPTH))
        print(f"    induction on pins, memory pins and registers, depth {DEPTH}: {proof}")
        if proof == "PASS":
            if not must_equal:
                failures.append(name)
            continue

        # Search from a start of zeros for a difference
        search = run_sby(folder, "search", sby_file(view, left_out, "bmc", SEARCH_DEPTH))
        step = re.search(r"failed assertion .* step (\d+)", (folder / "search.log").read_text())
        if search == "FAIL" and step:
            print(f"    the copies differ at step {step.group(1)} of the search")
        else:
            print(f"    search of {SEARCH_DEPTH} steps: {search}, no difference found")
        if must_equal or search != "FAIL":
            failures.append(name)

    if failures:
        print(f"FAIL vlane_proof: {' '.join(failures)} did not give the expected result (see {arguments.out})")
        return 1
    print(f"PASS vlane_proof: {' '.join(arguments.equal)} proved equal in their views, and every other change differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
