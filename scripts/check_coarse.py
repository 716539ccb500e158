# ============================================================================
# check_coarse.py : proofs of the coarse clock-gate enable assertions
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

LABEL = re.compile(r"\b(\w+_coarse)\s*:\s*assert\b")
MODULE = re.compile(r"\b(module|endmodule)\b(?:\s+(\w+))?")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
RTLIL_SOURCE = re.compile(r'^\s*attribute\s+\\src\s+"([^"]*)"')
RTLIL_CHECK = re.compile(r"^\s*cell\s+\$check\s+\\?(\S+)")
RTLIL_CONNECT = re.compile(r"^\s*connect\s+\\(\w+)\s+(.*)$")
SOURCE_SPAN = re.compile(r"^(.*):(\d+)\.\d+-\d+\.\d+$")
TABLE_ROW = re.compile(r"^\s+(init|\d+)\s+(\S.*?)\s+(\S+)\s+(\S+)\s+([01xz]+)\s*$")

SLANG_FLAGS = ["--allow-use-before-declare", "--no-implicit-memories", "--ignore-initial"]
SHOWN_SIGNALS = 40


class CoarseError(Exception):
    pass


def natural_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


# ----------------------------------------------------------------------------
# Source labels
# ----------------------------------------------------------------------------

def blank_comments(text):
    return COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def source_assertions(files):
    found = []
    for path in files:
        try:
            text = blank_comments(open(path).read())
        except OSError as error:
            raise CoarseError(f"cannot read {path}: {error.strerror}")
        modules = []
        current = None
        for match in MODULE.finditer(text):
            if match.group(1) == "module":
                current = (match.group(2), match.start())
            elif current:
                modules.append((current[0], current[1], match.start()))
                current = None
        for match in LABEL.finditer(text):
            owner = [name for name, start, end in modules if start < match.start() < end]
            found.append({
                "file": path,
                "module": owner[0] if owner else "-",
                "label": match.group(1),
                "first_line": text.count("\n", 0, match.start()) + 1,
                "last_line": text.count("\n", 0, match.end()) + 1,
            })
    return found


# ----------------------------------------------------------------------------
# Yosys runs
# ----------------------------------------------------------------------------

def run_yosys(yosys, script, log, limit):
    with open(log, "w") as out:
        try:
            result = subprocess.run([yosys, "-s", script], stdout=out, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            return "timeout"
        except OSError as error:
            raise CoarseError(f"cannot start {yosys}: {error.strerror}")
    return result.returncode


def first_error(log):
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError:
        return "no log"
    errors = [line.strip() for line in lines if re.search(r":\d+:\d+: error:", line)]
    errors += [line.strip() for line in lines if "ERROR" in line]
    return errors[0] if errors else (lines[-1].strip() if lines else "empty log")


def elaborate(arguments, files, work_dir):
    script = os.path.join(work_dir, "elaborate.ys")
    design = os.path.join(work_dir, "elaborated.il")
    log = os.path.join(work_dir, "elaborate.log")
    commands = []
    if arguments.models:
        commands.append("read_verilog -lib " + " ".join(arguments.models))
    commands += [
        "read_slang " + " ".join(SLANG_FLAGS + ["--top", arguments.top] + files),
        f"hierarchy -top {arguments.top}",
    ]

    # Kept, since the merge in prep folds the entries of a bank whose
    # assertions come out equal into one cell and hides the others
    commands += [
        "setattr -set keep 1 t:$check",
        f"prep -top {arguments.top}",
    ]

    # Registers, memories and macro outputs free
    commands += [
        "cutpoint -blackbox",
        "cutpoint t:$*ff* t:$*latch* t:$mem*",
        f"hierarchy -top {arguments.top}",
        f"write_rtlil {design}",
    ]

    with open(script, "w") as out:
        out.write("\n".join(commands) + "\n")
    status = run_yosys(arguments.yosys, script, log, arguments.elaborate_timeout)
    if status == "timeout":
        raise CoarseError(f"elaboration timed out after {arguments.elaborate_timeout} s, see {log}")
    if status != 0:
        raise CoarseError(f"elaboration failed: {first_error(log)} (see {log})")
    return design


def elaborated_checks(design):
    checks = []
    source = None
    check = None
    for line in open(design):
        match = RTLIL_SOURCE.match(line)
        if match:
            source = match.group(1)
            continue
        match = RTLIL_CHECK.match(line)
        if match:
            span = SOURCE_SPAN.match((source or "").split("|")[0])
            check = {
                "cell": match.group(1),
                "file": span.group(1) if span else None,
                "line": int(span.group(2)) if span else 0,
                "ports": {},
            }
            checks.append(check)
        elif check:
            match = RTLIL_CONNECT.match(line)
            if match:
                check["ports"][match.group(1)] = match.group(2).strip()
            elif line.strip() == "end":
                check = None
        if not line.lstrip().startswith("attribute"):
            source = None
    return checks


# Each proof keeps one assertion and its input cone. An assertion that is not
# combinational leaves the induction open, and four steps bound the search.
def prove(arguments, design, cell, number):
    script = os.path.join(arguments.work_dir, f"proof_{number}.ys")
    log = os.path.join(arguments.work_dir, f"proof_{number}.log")
    commands = [
        f"read_rtlil {design}",
        f"select -assert-count 1 t:$check c:{cell} %i",
        f"delete t:$check c:{cell} %d",
        f"delete c:{cell} %ci* %n",
        "opt_clean",
        "async2sync",
        "chformal -lower",
        "select -assert-count 1 t:$assert",
        "sat -tempinduct -prove-asserts -verify -seq 1 -maxsteps 4 -show-public",
    ]
    with open(script, "w") as out:
        out.write("\n".join(commands) + "\n")
    start = time.monotonic()
    status = run_yosys(arguments.yosys, script, log, arguments.timeout)
    seconds = time.monotonic() - start
    if status == "timeout":
        return "FAIL", f"time-out after {arguments.timeout} s", [], seconds
    if status == 0:
        return "PASS", "", [], seconds
    text = open(log, errors="replace").read()
    if "proof did fail" not in text:
        return "FAIL", f"yosys error: {first_error(log)}", [], seconds
    if "model found for base case" not in text:
        return "FAIL", "induction did not close, no counterexample", [], seconds
    return "FAIL", "counterexample", counterexample(text), seconds


# The check flop that async2sync adds samples the select and the coarse term
# one step late, so the values that break the assertion are those of the
# step before the last one of the model.
def counterexample(text):
    rows = []
    for line in text.splitlines():
        match = TABLE_ROW.match(line)
        if match and match.group(1) != "init":
            rows.append((int(match.group(1)), match.group(2).lstrip("\\"), match.group(5)))
    if not rows:
        return []
    step = max(1, max(row[0] for row in rows) - 1)
    values = [f"{name} = {len(bits)}'h{int(bits, 2):x}" for time_step, name, bits in rows
              if time_step == step and len(bits) <= 64 and set(bits) <= {"0", "1"}]
    shown = values[:SHOWN_SIGNALS]
    if len(values) > SHOWN_SIGNALS:
        shown.append(f"{len(values) - SHOWN_SIGNALS} more in the log")
    return [f"step {step}:"] + shown


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Prove the _coarse assertions of the RTL with Yosys")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--files", nargs="+", help="RTL files in place of those of the design")
    parser.add_argument("--top", help="top module, by default that of the design")
    parser.add_argument("--models", nargs="*", help="cell and macro models, read as black boxes")
    parser.add_argument("--work-dir", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each proof")
    parser.add_argument("--elaborate-timeout", type=int, default=600)
    arguments = parser.parse_args()

    lines = []
    faults = 0
    passed = 0
    try:
        if arguments.files and not arguments.top:
            raise CoarseError("--files needs --top")
        if not arguments.files or not arguments.top:
            try:
                design = json.load(open(arguments.design))
                root = os.path.dirname(arguments.design)
                design_files = [os.path.join(root, path) for path in design["files"]]
                design_top = design["top"]
            except (OSError, ValueError, KeyError) as error:
                raise CoarseError(f"cannot read the files and top of {arguments.design}: {error}")
        files = arguments.files or design_files
        arguments.top = arguments.top or design_top
        if arguments.models is None:
            arguments.models = sorted(glob.glob("models/*.v") + glob.glob("tb/cells/*.v"))
        os.makedirs(arguments.work_dir, exist_ok=True)

        assertions = source_assertions(files)
        if not assertions:
            raise CoarseError(f"no assertion labelled *_coarse in {len(files)} files, nothing to prove")
        print(f"check_coarse: {len(assertions)} assertions in the source, top {arguments.top}")

        design_path = elaborate(arguments, files, arguments.work_dir)
        checks = elaborated_checks(design_path)
        print(f"check_coarse: {len(checks)} assertion cells after elaboration")

        # Proofs, one for each instance of an assertion
        number = 0
        for assertion in assertions:
            cells = [check for check in checks
                     if check["file"] and same_file(check["file"], assertion["file"])
                     and assertion["first_line"] <= check["line"] <= assertion["last_line"]
                     and check["cell"].split(".")[-1] == assertion["label"]]
            cells.sort(key=lambda check: natural_order(check["cell"]))
            if not cells:
                faults += 1
                lines.append(f"FAIL  {assertion['module']}  {assertion['label']}  -  -  "
                             f"not in the elaborated design ({assertion['file']}:{assertion['first_line']})")
                continue
            for check in cells:
                number += 1
                if check["ports"].get("EN") == "1'0":
                    faults += 1
                    lines.append(f"FAIL  {assertion['module']}  {assertion['label']}  {check['cell']}  -  "
                                 "never enabled as elaborated, a proof would be empty")
                    continue
                verdict, note, detail, seconds = prove(arguments, design_path, check["cell"], number)
                if verdict == "PASS" and check["ports"].get("A") == "1'1":
                    note = "true as elaborated"
                line = f"{verdict}  {assertion['module']}  {assertion['label']}  {check['cell']}  {seconds:.1f} s"
                lines.append(f"{line}  {note}" if note else line)
                lines += ["    " + item for item in detail]
                if verdict == "PASS":
                    passed += 1
                else:
                    faults += 1
    except CoarseError as error:
        lines.append(f"FAIL  -  -  -  -  {error}")
        faults += 1

    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    if faults:
        print(f"check_coarse: {faults} failed")
        return 1
    print(f"check_coarse: {passed} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
