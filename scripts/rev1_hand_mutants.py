#!/usr/bin/env python3
# Hand mutants of metal revision 1

import argparse
import json
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SEQUENCER = "mpe_sequencer.v"
RUN = "+test=ctrl_busy +revision=1"
LOG = "test=ctrl_busy,revision=1.log"

KEEPS = ("wire ctrl_keeps_format = ~(reg_write_data[1] ^ ctrl_format) & "
         "~(reg_write_data[2] ^ ctrl_index_width);")
WRITE = "wire ctrl_write = reg_access & reg_write & select_ctrl & (~engine_busy | ctrl_keeps_format);"
ERROR = "select_ctrl & reg_write & engine_busy & ~ctrl_keeps_format;"
ID = "localparam [31:0] ID_VALUE = 32'h4D50_0100 + LANES;"

# Name, change, text of the patched sequencer and its replacement
MUTANTS = [
    ("keeps_no_format", "ctrl_keeps_format ignores format",
     KEEPS, "wire ctrl_keeps_format = ~(reg_write_data[2] ^ ctrl_index_width);"),
    ("keeps_no_width", "ctrl_keeps_format ignores index width",
     KEEPS, "wire ctrl_keeps_format = ~(reg_write_data[1] ^ ctrl_format);"),
    ("keeps_format_inverted", "format term of ctrl_keeps_format inverted",
     KEEPS, "wire ctrl_keeps_format = (reg_write_data[1] ^ ctrl_format) & ~(reg_write_data[2] ^ ctrl_index_width);"),
    ("keeps_width_inverted", "index width term of ctrl_keeps_format inverted",
     KEEPS, "wire ctrl_keeps_format = ~(reg_write_data[1] ^ ctrl_format) & (reg_write_data[2] ^ ctrl_index_width);"),
    ("keeps_enable_bit", "format term of ctrl_keeps_format reads write data bit 0",
     KEEPS, "wire ctrl_keeps_format = ~(reg_write_data[0] ^ ctrl_format) & ~(reg_write_data[2] ^ ctrl_index_width);"),
    ("keeps_stuck_0", "ctrl_keeps_format stuck at 0",
     KEEPS, "wire ctrl_keeps_format = 1'b0;"),
    ("keeps_stuck_1", "ctrl_keeps_format stuck at 1",
     KEEPS, "wire ctrl_keeps_format = 1'b1;"),
    ("write_busy_only", "ctrl_write loses its ctrl_keeps_format term",
     WRITE, "wire ctrl_write = reg_access & reg_write & select_ctrl & ~engine_busy;"),
    ("write_ignores_busy", "ctrl_write loses its busy term",
     WRITE, "wire ctrl_write = reg_access & reg_write & select_ctrl;"),
    ("write_and", "ctrl_write needs an idle engine and the same format and index width",
     WRITE, "wire ctrl_write = reg_access & reg_write & select_ctrl & (~engine_busy & ctrl_keeps_format);"),
    ("error_busy_only", "reg_error busy term loses ctrl_keeps_format",
     ERROR, "select_ctrl & reg_write & engine_busy;"),
    ("error_not_busy", "reg_error busy term loses engine_busy",
     ERROR, "select_ctrl & reg_write & ~ctrl_keeps_format;"),
    ("error_keeps_inverted", "reg_error busy term takes ctrl_keeps_format uninverted",
     ERROR, "select_ctrl & reg_write & engine_busy & ctrl_keeps_format;"),
    ("error_no_busy_term", "reg_error loses its busy term",
     ERROR, "1'b0;"),
    ("id_revision_0", "ID_VALUE revision field 0",
     ID, "localparam [31:0] ID_VALUE = 32'h4D50_0000 + LANES;"),
    ("id_revision_2", "ID_VALUE revision field 2",
     ID, "localparam [31:0] ID_VALUE = 32'h4D50_0200 + LANES;"),
]


def make_copy(root, source, folder, mutant):
    """Copy the patched RTL into folder/rtl, change one text and write a design description for it."""
    rtl = os.path.join(folder, "rtl")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    shutil.copytree(source, rtl)
    if mutant is not None:
        name, _, old, new = mutant
        path = os.path.join(rtl, SEQUENCER)
        with open(path) as handle:
            text = handle.read()
        if text.count(old) != 1:
            raise SystemExit("%s: the text to change is found %d times in %s" % (name, text.count(old), path))
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))
    with open(os.path.join(root, "designs", "mpe_top_rev1.json")) as handle:
        design = json.load(handle)
    design["files"] = [pattern.replace(source, rtl) for pattern in design["files"]]
    design["inc"] = [path.replace(source, rtl) for path in design["inc"]]
    design["bench"]["inc"] = [path.replace(source, rtl) for path in design["bench"]["inc"]]
    description = os.path.join(folder, "design.json")
    with open(description, "w") as handle:
        json.dump(design, handle, indent=2)
    return description


def run_bench(root, folder, description):
    """Run the revision 1 CTRL run on one copy; return PASS, FAIL with its first error, or None if it did not run."""
    environment = dict(os.environ, DESIGN=description, CONFIG="signoff/mpe_top_rev1.toml", OUT=folder, JOBS="1")
    environment.pop("NO_BUILD", None)
    with open(os.path.join(folder, "run.out"), "w") as output:
        subprocess.run(["bash", "tb/run.sh", RUN], cwd=root, env=environment, stdout=output,
                       stderr=subprocess.STDOUT)
    log = os.path.join(folder, "logs", LOG)
    if not os.path.isfile(log):
        return None, "no run log, see %s" % os.path.join(folder, "run.out")
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("- ")]
    if lines and lines[-1] == "BENCH PASS" and not any("ERROR" in line or "%Error" in line for line in lines):
        return "PASS", ""
    errors = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line or "%Error" in line]
    if not errors:
        errors = ["no BENCH PASS and no error: the run stopped or hung"]
    return "FAIL", errors[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/rev1_hand_mutants")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", help="names of mutants, with commas between them")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    source = "build/mpe_top_rev1/rtl"
    print("hand mutants: making %s" % source, flush=True)
    if subprocess.run(["make", "rev1-rtl"], stdout=subprocess.DEVNULL).returncode != 0:
        sys.exit("hand mutants: make rev1-rtl failed")

    mutants = MUTANTS
    if arguments.only:
        names = arguments.only.split(",")
        unknown = [name for name in names if name not in [mutant[0] for mutant in MUTANTS]]
        if unknown:
            sys.exit("hand mutants: unknown %s" % ", ".join(unknown))
        mutants = [mutant for mutant in MUTANTS if mutant[0] in names]

    # Build every copy first, so that a missing text stops the script before any run
    jobs = [("unchanged", None)] + [(mutant[0], mutant) for mutant in mutants]
    descriptions = {}
    for name, mutant in jobs:
        folder = os.path.join(arguments.out, name)
        descriptions[name] = (folder, make_copy(root, source, folder, mutant))

    def one(job):
        name = job[0]
        folder, description = descriptions[name]
        print("hand mutants: %s: building and running %s" % (name, RUN), flush=True)
        verdict, detail = run_bench(root, folder, description)
        print("hand mutants: %s: %s %s" % (name, verdict or "DID NOT RUN", detail), flush=True)
        return name, verdict, detail

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(one, jobs))

    # The unchanged copy must pass and every mutant must fail
    print()
    print("%-24s %-8s %s" % ("mutant", "outcome", "first error"))
    problems = 0
    changes = {mutant[0]: mutant[1] for mutant in MUTANTS}
    for name, verdict, detail in results:
        if name == "unchanged":
            outcome = "passes" if verdict == "PASS" else "FAILS"
            problems += verdict != "PASS"
        elif verdict == "FAIL":
            outcome = "caught"
        else:
            outcome = "SURVIVES" if verdict == "PASS" else "NOT RUN"
            problems += 1
        print("%-24s %-8s %s" % (name, outcome, detail[:150] if detail else changes.get(name, "")))
    caught = sum(1 for name, verdict, _ in results if name != "unchanged" and verdict == "FAIL")
    print("hand mutants: %d of %d caught" % (caught, len(results) - 1))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
