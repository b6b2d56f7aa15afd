#!/usr/bin/env python3
import argparse
import pathlib
import random
import subprocess
import sys

# CASES
# Every compare form, signed and unsigned, with the constant on either
# side, at the widths the map takes and at one each side of them, and with
# the constant or the variable narrower than the other.
def write_cases(path):
    rng = random.Random(5)
    ports = []
    body = []
    index = 0
    for operator in ("<", "<=", ">", ">="):
        for signed in (False, True):
            for side in ("right", "left"):
                for width in (4, 5, 6, 7, 8, 9, 10, 11):
                    for variant in range(3):
                        variable_width = width if variant != 1 else rng.randint(3, width)
                        constant_width = width if variant != 2 else rng.randint(3, width)
                        value = (1 << (width - 1)) if variant == 0 else rng.randint(0, (1 << width) - 1)
                        value &= (1 << constant_width) - 1
                        kind = "signed " if signed else ""
                        ports.append(f"  input {kind}[{variable_width - 1}:0] v{index}")
                        constant = f"{constant_width}'d{value}"
                        if signed:
                            constant = f"$signed({constant})"
                        if side == "right":
                            body.append(f"  assign y[{index}] = v{index} {operator} {constant};")
                        else:
                            body.append(f"  assign y[{index}] = {constant} {operator} v{index};")
                        index += 1
    text = "module compares (\n" + ",\n".join(ports) + f",\n  output [{index - 1}:0] y\n);\n"
    text += "\n".join(body) + "\nendmodule\n"
    path.write_text(text)
    return index


def run(map_file, work):
    cases = work / "compares.v"
    count = write_cases(cases)
    script = work / "equivalence.ys"
    script.write_text(f"""read_verilog {cases}
proc
rename compares gold
read_verilog {cases}
proc
rename compares gate
techmap -map {map_file} gate
opt_clean
tee -o {work / 'mapped.txt'} stat gate
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
sat -verify -prove trigger 0 miter
""")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), str(script)],
                            capture_output=True, text=True)
    mapped = (work / "mapped.txt").read_text() if (work / "mapped.txt").exists() else ""
    remaining = sum(int(line.split()[0]) for line in mapped.splitlines()
                    if line.split()[1:2] and line.split()[1] in ("$lt", "$le", "$gt", "$ge"))
    return result.returncode, count, remaining


parser = argparse.ArgumentParser()
parser.add_argument("map")
parser.add_argument("work")
parser.add_argument("--planted", action="store_true", help="the map carries a planted fault and must fail")
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
status, count, remaining = run(pathlib.Path(args.map).resolve(), work)
mapped = count - remaining

if args.planted:
    if status == 0:
        sys.exit(f"compare map: the planted map passed the equivalence proof ({mapped} of {count} mapped)")
    if "proof did fail" not in (work / "yosys.log").read_text():
        sys.exit(f"compare map: the planted map did not reach the proof, see {work / 'yosys.log'}")
    print("compare map: the planted map fails the equivalence proof, as it must")
    sys.exit(0)

if status != 0:
    sys.exit(f"compare map: equivalence proof failed or did not run, see {work / 'yosys.log'}")
if mapped < count // 2:
    sys.exit(f"compare map: only {mapped} of {count} compares mapped")
print(f"compare map: {mapped} of {count} compares mapped, all equal to the originals")
