#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants", "faults.txt")
OUT = os.path.join(ROOT, os.environ.get("BUILD", "build"), "mutants")
COLUMNS = ["id", "file", "line", "hash", "context", "operator", "seed", "check", "status", "original", "mutated", "note"]
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"
COPY_SKIP = {".git", "build", ".pytest_cache", "__pycache__"}


# CHECKS
# Each check is one command run in the copy's root, and it has caught a
# fault only when it exits non-zero and its own failure marker is in its
# output or logs. A missing product means the copy did not build. The
# expected seconds only order the jobs.
class Check:
    def __init__(self, command, marker, seconds, products=(), folders=(), limit=240, detail=None,
                 tools=("make", "verilator")):
        self.command = command
        self.tools = tools
        self.marker = re.compile(marker, re.M)
        self.detail = re.compile(detail or marker, re.M)
        self.seconds = seconds
        self.products = products
        self.folders = folders
        self.limit = limit


TESTBENCH_MARKER = (r"^\s*(\d[\d.]*\s+)?(FAIL|ERROR)\b"
                    r"|^(\[[^\]]*\] )?%(Fatal|Error): \S+:\d+: Assertion failed"
                    r"|^FATAL: \S+:\d+: ")
CHECKS = {
    # A loaded machine slows these builds several times over, and the reset
    # check ran past 240 s at a load near 37 on 15 cores. These limits are
    # at least fifteen times the idle run time. The host testbench grew
    # with the host frames and management words to about 200 s of run time
    # alone, so it gets 900 s as well. The playout testbench passed its
    # 240 s limit unmutated at a load near 15.
    "unit-common": Check(["make", "--no-print-directory", "unit-common"], TESTBENCH_MARKER, 20,
                         products=["build/unit/common/tb"], limit=600),
    "unit-resets": Check(["make", "--no-print-directory", "unit-resets"], TESTBENCH_MARKER, 60,
                         products=["build/unit/resets/tb"], limit=900),
    "unit-top": Check(["make", "--no-print-directory", "unit-top"], TESTBENCH_MARKER, 40,
                      products=["build/unit/top/tb"]),
    "unit-host": Check(["make", "-C", "sim/unit/host", "host"], TESTBENCH_MARKER, 80,
                       products=["build/host/sim/obj/Vtb_host"], limit=900),
    "unit-link": Check(["make", "-C", "sim/unit/link", "test"], TESTBENCH_MARKER, 110,
                       products=["build/link/tb_8b10b/Vtb_8b10b", "build/link/tb_link_loop_512/Vtb_link_loop"],
                       folders=["build/link"]),
    "unit-mac": Check(["make", "-C", "sim/unit/mac", "crc", "xcheck", "loopback"], TESTBENCH_MARKER, 55,
                      tools=("make", "verilator", "iverilog", "vvp", "python3"),
                      products=["build/mac/sim/tb_crc32.vvp", "build/mac/sim/tb_mac_xcheck.vvp",
                                "build/mac/sim/obj_loopback/Vtb_mac_loopback"]),
    "unit-mapper": Check(["make", "-C", "sim/unit/packet", "test-mapper"], TESTBENCH_MARKER, 20,
                         products=["build/packet/tb_mapper/tb"], folders=["build/packet"]),
    "unit-playout": Check(["make", "-C", "sim/unit/packet", "test-playout"], TESTBENCH_MARKER, 110,
                          products=["build/packet/tb_playout/tb"], folders=["build/packet"], limit=900),
    "unit-classifier": Check(["make", "-C", "sim/unit/switch", "classifier"], TESTBENCH_MARKER, 25,
                             products=["build/mac/sim/obj_classifier/Vtb_classifier"]),
    "unit-scheduler": Check(["make", "-C", "sim/unit/switch", "scheduler"], TESTBENCH_MARKER, 25,
                            products=["build/mac/sim/obj_scheduler/Vtb_scheduler"]),
    "pins": Check(["python3", "flow/check_pins.py", "constraints/firethorn.lpf", "rtl/top/firethorn_top.sv"],
                  r"^check_pins: \d+ ports, [1-9]\d* errors$", 2, detail=r"^check_pins: ",
                  tools=("python3",)),
    "clocks": Check(["python3", "flow/check_clocks.py", "constraints/firethorn.lpf"],
                    r"^check_clocks: \d+ constraints, [1-9]\d* errors$", 1, detail=r"^check_clocks: ",
                    tools=("python3",)),
}

DEFAULT_CHECK = [
    (r"rtl/common/(sync_bit|sync_pulse|reset_sync)\.sv", "unit-resets"),
    (r"rtl/top/resets\.sv", "unit-resets"),
    (r"rtl/top/(clocking|divider_align|lane_io|meso_fifo|strobe_cross|time_replica|timebase)\.sv", "unit-top"),
    (r"rtl/common/.*\.sv", "unit-common"),
    (r"rtl/host/.*\.sv", "unit-host"),
    (r"rtl/link/.*\.sv", "unit-link"),
    (r"rtl/mac/.*\.sv", "unit-mac"),
    (r"rtl/packet/(mapper|secded_split)\.sv", "unit-mapper"),
    (r"rtl/packet/playout\.sv", "unit-playout"),
    (r"rtl/switch/classifier\.sv", "unit-classifier"),
    (r"rtl/switch/scheduler\.sv", "unit-scheduler"),
]


# TABLE
def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: "\t" if m.group(1) == "t" else m.group(1), text)


def line_hash(text):
    return hashlib.sha256(text.strip().encode()).hexdigest()[:12]


# The context is the hashes of the two lines above and the two below that
# are not blank, so that identical lines can be told apart.
def line_context(lines, index):
    above = [line_hash(lines[i]) for i in range(index - 1, -1, -1) if lines[i].strip()][:2]
    below = [line_hash(lines[i]) for i in range(index + 1, len(lines)) if lines[i].strip()][:2]
    return "/".join((above + ["", ""])[1::-1] + (below + ["", ""])[:2])


# Rows written before the context column read as if it held "-".
def read_table(path):
    rows = []
    if not os.path.exists(path):
        return rows
    for number, text in enumerate(open(path).read().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split("\t")
        if len(fields) == len(COLUMNS) - 1:
            fields.insert(COLUMNS.index("context"), "-")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"mutate: {path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["status"] not in ("live", "equivalent"):
            raise SystemExit(f"mutate: {path}:{number}: status {row['status']}, expected live or equivalent")
        row["line"] = int(row["line"])
        row["original"] = unescape(row["original"])
        row["mutated"] = unescape(row["mutated"])
        rows.append(row)
    return rows


def format_row(row):
    fields = [str(row[column]) for column in COLUMNS]
    fields[COLUMNS.index("original")] = escape(row["original"])
    fields[COLUMNS.index("mutated")] = escape(row["mutated"])
    return "\t".join(fields)


def append_row(path, row):
    new = not os.path.exists(path)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "a") as table:
        if new:
            table.write("# " + "\t".join(COLUMNS) + "\n")
        table.write(format_row(row) + "\n")


# A fault shown to be equivalent keeps its row, with the reason.
def mark_equivalent(args):
    lines = open(args.table).read().splitlines()
    for number, text in enumerate(lines):
        fields = text.split("\t")
        if fields[0] == args.id:
            if len(fields) == len(COLUMNS) - 1:
                fields.insert(COLUMNS.index("context"), "-")
            if "\t" in args.reason:
                raise SystemExit("mutate: no tabs in the reason")
            fields[COLUMNS.index("status")] = "equivalent"
            fields[COLUMNS.index("note")] = args.reason
            lines[number] = "\t".join(fields)
            open(args.table, "w").write("\n".join(lines) + "\n")
            print(f"{args.id}: equivalent, {args.reason}")
            return 0
    raise SystemExit(f"mutate: no row {args.id}")


# SOURCE SCANNING
# Strings and comments are blanked so that operators only see code, and
# the blanked text keeps every column in place.
def code_part(line):
    out = []
    index = 0
    while index < len(line):
        char = line[index]
        if line.startswith("//", index):
            out.append(" " * (len(line) - index))
            break
        if char == '"':
            end = index + 1
            while end < len(line) and line[end] != '"':
                end += 2 if line[end] == "\\" else 1
            out.append('"' + " " * (min(end, len(line)) - index - 1))
            if end < len(line):
                out.append('"')
            index = end + 1
            continue
        out.append(char)
        index += 1
    return "".join(out)


def bracket_depth(code):
    depth, levels = 0, []
    for char in code:
        if char == "]":
            depth -= 1
        levels.append(depth)
        if char == "[":
            depth += 1
    return levels


def matching_paren(code, start):
    depth = 0
    for index in range(start, len(code)):
        if code[index] == "(":
            depth += 1
        elif code[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


# RTL OPERATORS
# Each returns the list of possible edits on one line as (start, end, text).
def op_invert_condition(line, code, context):
    edits = []
    for match in re.finditer(r"\bif\s*\(", code):
        open_paren = match.end() - 1
        close_paren = matching_paren(code, open_paren)
        if close_paren is not None:
            inner = line[open_paren + 1:close_paren]
            edits.append((open_paren, close_paren + 1, f"(!({inner}))"))
    return edits


def op_swap_equality(line, code, context):
    edits = []
    for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
        edits.append((match.start(), match.end(), "!=" if match.group(1) == "==" else "=="))
    return edits


SIZED = re.compile(r"(?<![\w'$])(\d+)'([sS]?)([dDhHbB])([0-9a-fA-F_]+)\b")
DECIMAL = re.compile(r"(?<![\w'$.])(\d[\d_]*)\b(?!\s*')")


def op_constant_by_one(line, code, context):
    edits = []
    depth = bracket_depth(code)
    taken = set()
    for match in SIZED.finditer(code):
        taken.update(range(match.start(), match.end()))
        if depth[match.start()] > 0:
            continue
        width, signed, base, digits = match.groups()
        radix = {"d": 10, "h": 16, "b": 2}[base.lower()]
        value = int(digits.replace("_", ""), radix)
        size = len(digits.replace("_", ""))
        edits.append(("sized", match.start(), match.end(), int(width), signed + base, value,
                      size, digits != digits.lower()))
    for match in DECIMAL.finditer(code):
        if match.start() in taken or depth[match.start()] > 0:
            continue
        value = int(match.group(1).replace("_", ""))
        edits.append(("plain", match.start(), match.end(), None, None, value, 0, False))
    return edits


def render_by_one(edit, rng):
    kind, start, end, width, base, value, size, upper = edit
    limit = (1 << width) - 1 if kind == "sized" else None
    step = rng.choice([-1, 1])
    if value + step < 0 or (limit is not None and value + step > limit):
        step = -step
    new = value + step
    if kind == "plain":
        return start, end, str(new)
    letter = base[-1].lower()
    digits = {"d": str(new), "h": format(new, f"0{size}X" if upper else f"0{size}x"),
              "b": format(new, f"0{size}b")}[letter]
    return start, end, f"{width}'{base}{digits}"


OPERAND = r"(?:[A-Za-z_][\w.]*(?:\[[^\[\]]*\])*|\d+'[sS]?[dDhHbB][0-9a-fA-F_]+|\d+)"


def op_swap_subtraction(line, code, context):
    edits = []
    depth = bracket_depth(code)
    pattern = re.compile(rf"(?<![\w\].'])({OPERAND})(\s*-\s*)({OPERAND})(?![\w\[(])")
    for match in pattern.finditer(code):
        if depth[match.start()] > 0 or code[match.end():match.end() + 1] == ":":
            continue
        edits.append((match.start(), match.end(), line[match.start(3):match.end(3)] + match.group(2) +
                      line[match.start(1):match.end(1)]))
    return edits


def op_and_to_or(line, code, context):
    edits = []
    for match in re.finditer(r"&&", code):
        edits.append((match.start(), match.end(), "||"))
    for match in re.finditer(r"(?<=[\w)\]'}])(\s*)&(?![&=])", code):
        if code[match.start() - 1:match.start()] == "&":
            continue
        position = match.end() - 1
        edits.append((position, position + 1, "|"))
    return edits


RESET_IF = re.compile(r"\bif\s*\(\s*!?\s*\w*(rst|reset)\w*\s*\)")
NBA = re.compile(r"[\w.\[\]:+\-' ]+?\s*<=\s*[^;]+;")


def op_drop_reset_value(line, code, context):
    lines, index = context
    single = re.match(r"^(\s*(?:end\s+)?(?:else\s+)?)(if\s*\([^;]*?\)\s*)(.*)$", code)
    if single and RESET_IF.search(single.group(2)) and NBA.fullmatch(single.group(3).strip() or "x"):
        start = len(single.group(1)) + len(single.group(2))
        return [(start, len(line.rstrip()), ";")]
    if not NBA.fullmatch(code.strip()):
        return []
    for back in range(index - 1, max(index - 40, -1), -1):
        above = code_part(lines[back]).strip()
        if not above or NBA.fullmatch(above):
            continue
        if RESET_IF.search(above) and above.endswith("begin"):
            stripped = line.rstrip()
            return [(len(line) - len(line.lstrip()), len(stripped), "")]
        return []
    return []


RTL_OPERATORS = {
    "invert-condition": op_invert_condition,
    "swap-equality": op_swap_equality,
    "constant-by-one": op_constant_by_one,
    "swap-subtraction": op_swap_subtraction,
    "and-to-or": op_and_to_or,
    "drop-reset-value": op_drop_reset_value,
}


# CONSTRAINT OPERATORS
FREQUENCY_LADDER = ["10", "11.2", "12.5", "20", "25", "33.3", "50", "62.5", "100", "125",
                    "156.25", "200", "250", "312.5"]
IO_TYPES = ["LVCMOS33", "LVCMOS25", "LVCMOS18", "LVCMOS15", "LVCMOS12", "LVTTL33", "LVDS",
            "SSTL15_I", "SSTL18_I", "HSUL12"]


def op_frequency_value(line, code, context):
    match = re.search(r"^\s*FREQUENCY\s+(PORT|NET)\s+\"[^\"]+\"\s+([\d.]+)\s+MHz", code)
    if not match:
        return []
    return [("choice", match.start(2), match.end(2),
             [value for value in FREQUENCY_LADDER if float(value) != float(match.group(2))])]


def op_io_type(line, code, context):
    match = re.search(r"\bIO_TYPE=(\w+)", code)
    if not match:
        return []
    return [("choice", match.start(1), match.end(1), [kind for kind in IO_TYPES if kind != match.group(1)])]


def package_sites():
    return sorted(json.load(open(IODB))["packages"][PACKAGE])


def op_move_locate(line, code, context):
    match = re.search(r"^\s*LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\"(\w+)\"", code)
    if not match:
        return []
    return [("choice", match.start(1), match.end(1), [site for site in package_sites() if site != match.group(1)])]


def op_drop_diffresistor(line, code, context):
    match = re.search(r"\s+DIFFRESISTOR=\w+", code)
    return [(match.start(), match.end(), "")] if match else []


LPF_OPERATORS = {
    "frequency-value": op_frequency_value,
    "io-type": op_io_type,
    "move-locate": op_move_locate,
    "drop-diffresistor": op_drop_diffresistor,
}


def operators_for(path):
    if path.endswith((".sv", ".v")):
        return RTL_OPERATORS
    if path.endswith(".lpf"):
        return LPF_OPERATORS
    raise SystemExit(f"mutate: no operators for {path}")


def lpf_check(operator):
    return "clocks" if operator == "frequency-value" else "pins"


# DRAW
def candidates(path, operators):
    lines = open(os.path.join(ROOT, path)).read().split("\n")
    found = []
    for index, line in enumerate(lines):
        code = re.sub(r"#.*", lambda m: " " * len(m.group()), line) if path.endswith(".lpf") else code_part(line)
        if not code.strip():
            continue
        for name, operator in operators.items():
            edits = operator(line, code, (lines, index))
            if edits:
                found.append((index, name, edits))
    return lines, found


def realise(line, name, edit, rng):
    if name == "constant-by-one":
        start, end, text = render_by_one(edit, rng)
    elif edit[0] == "choice":
        _, start, end, choices = edit
        text = rng.choice(choices)
    else:
        start, end, text = edit
    return line[:start] + text + line[end:]


def draw(args):
    rng = random.Random(args.seed)
    files = sorted({os.path.relpath(path, ROOT) for pattern in args.files
                    for path in glob.glob(os.path.join(ROOT, pattern))})
    if not files:
        raise SystemExit("mutate: no file matches " + " ".join(args.files))

    # operator first, so that the many constants do not crowd out the rest
    pool = []
    for path in files:
        operators = operators_for(path)
        if args.operator:
            operators = {args.operator: operators[args.operator]} if args.operator in operators else {}
        lines, found = candidates(path, operators)
        pool += [(path, lines, index, name, edits) for index, name, edits in found]
    if not pool:
        raise SystemExit("mutate: no line takes any operator")
    operator = rng.choice(sorted({name for _, _, _, name, _ in pool}))
    path, lines, index, name, edits = rng.choice([entry for entry in pool if entry[3] == operator])
    edit = rng.choice(edits)
    original = lines[index]
    mutated = realise(original, name, edit, rng)

    check = args.check
    if check is None and path.endswith(".lpf"):
        check = lpf_check(name)
    if check is None:
        check = next((check for pattern, check in DEFAULT_CHECK if re.fullmatch(pattern, path)), None)
    if check not in CHECKS:
        raise SystemExit(f"mutate: name a check for {path} with --check ({', '.join(CHECKS)})")

    rows = read_table(args.table)
    number = max([int(row["id"][1:]) for row in rows] + [0]) + 1
    row = {"id": f"m{number:03d}", "file": path, "line": index + 1, "hash": line_hash(original),
           "context": line_context(lines, index), "operator": name, "seed": args.seed, "check": check,
           "status": "live",
           "original": original.strip(), "mutated": mutated.strip(), "note": "-"}
    append_row(args.table, row)
    print(f"{row['id']} {path}:{index + 1} {name} -> {check}")
    print(f"  - {original.strip()}")
    print(f"  + {mutated.strip()}")


# DROP
# A row leaves the table only when its line is gone or its copy does not
# build, and both are shown here before the row is removed.
def drop(args):
    rows = [row for row in read_table(args.table) if row["id"] == args.id]
    if not rows:
        raise SystemExit(f"mutate: no row {args.id}")
    verdict, detail, _ = run_row(rows[0])
    if verdict == "no-build":
        baseline, _, _ = run_baseline(rows[0]["check"])
        if baseline != "passed":
            print(f"{args.id}: the tree does not pass {rows[0]['check']} unmutated either, the row stays")
            return 1
    if verdict not in ("gone", "no-build"):
        print(f"{args.id}: {verdict} {detail}, the row stays")
        return 1
    lines = open(args.table).read().splitlines()
    kept = [text for text in lines if text.split("\t")[0] != args.id]
    open(args.table, "w").write("\n".join(kept) + "\n")
    print(f"{args.id}: removed, {detail}")
    return 0


# RUN
def copy_tree(destination):
    shutil.rmtree(destination, ignore_errors=True)
    shutil.copytree(ROOT, destination, symlinks=True,
                    ignore=lambda folder, names: [name for name in names if name in COPY_SKIP])


# A line found more than once is told apart by how many of its neighbours
# match, counted outwards from it on each side until one differs. The best
# count wins, and on a tie the recorded line. When no occurrence keeps a
# neighbour, the line is gone. A tie elsewhere, or a row without context,
# is ambiguous, which fails the run but never removes the row.
def context_score(lines, index, context):
    found = line_context(lines, index).split("/")
    wanted = context.split("/")
    score = 0
    for side in ((1, 0), (2, 3)):
        for position in side:
            if found[position] != wanted[position]:
                break
            score += 1
    return score


def locate(lines, row):
    recorded = row["line"] - 1
    matches = [i for i, text in enumerate(lines) if line_hash(text) == row["hash"]]
    if not matches:
        return None, "gone", "line gone"
    index = matches[0]
    if len(matches) > 1 and row["context"] == "-":
        if recorded not in matches:
            return None, "ambiguous", f"line text found {len(matches)} times, none at {row['line']}, no context"
        index = recorded
    elif len(matches) > 1:
        scores = {i: context_score(lines, i, row["context"]) for i in matches}
        best = [i for i in matches if scores[i] == max(scores.values())]
        if scores[best[0]] == 0:
            return None, "gone", f"line text found {len(matches)} times, none beside its neighbours"
        if len(best) > 1 and recorded not in best:
            return None, "ambiguous", (f"line text found {len(matches)} times, {len(best)} of them "
                                       f"equally beside its neighbours, none at {row['line']}")
        index = recorded if recorded in best else best[0]
    if index == recorded:
        return index, "found", ""
    told = f", told from {len(matches) - 1} identical by its neighbours" if len(matches) > 1 else ""
    return index, "moved", f"line moved from {row['line']} to {index + 1}{told}"


def apply_fault(tree, row):
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        return "gone", "file gone"
    text = open(path).read()
    lines = text.split("\n")
    index, state, note = locate(lines, row)
    if index is None:
        return state, note
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutated"] if row["mutated"] else ""
    open(path, "w").write("\n".join(lines))
    return state, note


def run_check(tree, name, log_path):
    check = CHECKS[name]
    missing = [tool for tool in check.tools if shutil.which(tool) is None]
    if missing:
        return "broken", "missing " + " ".join(missing), 0.0
    for folder in check.folders:
        os.makedirs(os.path.join(tree, folder), exist_ok=True)
    # The copy keeps its build folder to itself, and no jobserver of an
    # outer make is handed down.
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    environment["BUILD"] = "build"
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(check.command, cwd=tree, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=check.limit, env=environment)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            log.write(f"mutate: cannot start {check.command[0]}: {error}\n")
            code = -1
    seconds = time.time() - start
    if code is None:
        return "broken", f"no result within {check.limit} s", seconds
    if code == 0:
        return "passed", "", seconds

    # failure marker in the output or in any log the check wrote in its copy
    texts = [open(log_path, errors="replace").read()]
    texts += [open(path, errors="replace").read()
              for path in sorted(glob.glob(os.path.join(tree, "build", "**", "*.log"), recursive=True))]
    built = all(os.path.exists(os.path.join(tree, product)) for product in check.products)
    output = texts[0]
    stopped = re.findall(r"\*\*\* \[(?:[^\]:]*:\d+: )?([^\]]+)\] Error", output)
    if any(target.endswith(product) for target in stopped for product in check.products):
        return "no-build", f"{stopped[0]} did not build", seconds
    for text in texts:
        if check.marker.search(text):
            first = check.detail.search(text)
            return "failed", text[first.start():].strip().splitlines()[0][:90], seconds
    if not built:
        return "no-build", "the copy did not build", seconds
    return "broken", f"exit {code} without a failure marker", seconds


def run_baseline(name):
    tree = os.path.join(OUT, "baseline", name)
    copy_tree(tree)
    return run_check(tree, name, os.path.join(tree, "check.log"))


def run_row(row):
    tree = os.path.join(OUT, row["id"])
    copy_tree(tree)
    state, note = apply_fault(tree, row)
    if state in ("gone", "ambiguous"):
        return state, note, 0.0
    verdict, detail, seconds = run_check(tree, row["check"], os.path.join(tree, "check.log"))
    if note:
        detail = f"{note}, {detail}"
    return verdict, detail, seconds


def table_committed(path):
    relative = os.path.relpath(path, ROOT)
    tracked = subprocess.run(["git", "ls-files", "--error-unmatch", relative], cwd=ROOT,
                             capture_output=True).returncode == 0
    clean = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", relative], cwd=ROOT,
                           capture_output=True).returncode == 0
    return tracked and clean


def run(args):
    rows = read_table(args.table)
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
        if len(rows) != len(set(args.only)):
            print("mutants: no row for some of " + " ".join(args.only))
            return 1
    if not table_committed(args.table) and not args.draft:
        print(f"mutants: {os.path.relpath(args.table, ROOT)} differs from the last commit, "
              "commit it before the run (or --draft for a trial)")
        return 1
    live = [row for row in rows if row["status"] == "live"]
    for row in rows:
        if row["status"] != "live":
            print(f"{row['id']:<6} {row['file']}:{row['line']} {row['operator']}: {row['status']}, not run")
    for row in live:
        if row["check"] not in CHECKS:
            print(f"{row['id']:<6} unknown check {row['check']}")
            return 1
    os.makedirs(OUT, exist_ok=True)

    # Baselines and faults share one pool, the slow checks first.
    checks = sorted({row["check"] for row in live})
    jobs = [("baseline", name) for name in checks] + [("fault", row) for row in live]
    jobs.sort(key=lambda job: -CHECKS[job[1] if job[0] == "baseline" else job[1]["check"]].seconds)
    start = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [(job, pool.submit(run_baseline if job[0] == "baseline" else run_row, job[1]))
                   for job in jobs]
        results = [(job, future.result()) for job, future in futures]

    failures = 0
    print(f"{'check or fault':<16}{'file and line':<36}{'operator':<20}{'check':<16}{'seconds':>8}  verdict")
    for (kind, item), (verdict, detail, seconds) in results:
        if kind == "baseline":
            good = verdict == "passed"
            text = "passes unmutated" if good else f"BASELINE {verdict.upper()} {detail}".strip()
            print(f"{'baseline':<16}{'':<36}{'':<20}{item:<16}{seconds:>8.0f}  {text}")
        else:
            good = verdict == "failed"
            text = {"failed": "caught", "passed": "NOT CAUGHT", "no-build": "DOES NOT BUILD",
                    "gone": "LINE GONE", "ambiguous": "LINE AMBIGUOUS", "broken": "CHECK BROKE"}[verdict]
            where = f"{item['file']}:{item['line']}"
            print(f"{item['id']:<16}{where:<36}{item['operator']:<20}{item['check']:<16}{seconds:>8.0f}"
                  f"  {text}: {detail}")
        failures += not good

    kinds = {row["file"].startswith(("constraints/", "flow/")) for row in live}
    if not args.only and (len(live) < 3 or True not in kinds):
        print("mutants: fewer than three live faults, or none in constraints or flow settings")
        failures += 1
    caught = sum(1 for (kind, _), (verdict, _, _) in results if kind == "fault" and verdict == "failed")
    print(f"mutants: {caught} of {len(live)} faults caught, {len(rows) - len(live)} listed as equivalent, "
          f"{time.time() - start:.0f} s")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=TABLE)
    modes = parser.add_subparsers(dest="mode", required=True)
    draw_mode = modes.add_parser("draw")
    draw_mode.add_argument("files", nargs="+", help="files or patterns, relative to the repository")
    draw_mode.add_argument("--seed", type=int, default=None)
    draw_mode.add_argument("--operator")
    draw_mode.add_argument("--check", choices=sorted(CHECKS))
    equivalent_mode = modes.add_parser("equivalent")
    equivalent_mode.add_argument("id")
    equivalent_mode.add_argument("reason")
    drop_mode = modes.add_parser("drop")
    drop_mode.add_argument("id")
    run_mode = modes.add_parser("run")
    run_mode.add_argument("--jobs", type=int, default=4)
    run_mode.add_argument("--only", nargs="*")
    run_mode.add_argument("--draft", action="store_true", help="allow a table not yet committed")
    args = parser.parse_args()
    args.table = os.path.abspath(args.table)

    if args.mode == "draw":
        if args.seed is None:
            args.seed = int.from_bytes(os.urandom(4), "big")
        draw(args)
        return 0
    if args.mode == "equivalent":
        return mark_equivalent(args)
    if args.mode == "drop":
        return drop(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
