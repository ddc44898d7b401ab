#!/usr/bin/env python3
"""Same floorplan check on faulty layouts."""
import pathlib
import re
import subprocess
import sys
import time

CHECK = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_same_floorplan.py"

# Each fault edits a copy of the new DEF once and must make the check fail
# with the message given. Moves are one 5 nm manufacturing grid step, the
# grid that macro origins are snapped to.
FAULTS = [
    ("macro moved one grid step north",
     r"(- \S+ sky130_sram_\S+ \+ FIXED \( -?\d+ )(-?\d+)",
     lambda m: f"{m.group(1)}{int(m.group(2)) + 5}",
     "FAIL block "),
    ("met4 strap end shortened at the south edge",
     r"(NEW met4 \d+ \+ SHAPE STRIPE \( (\d+) )0( \) \( \2 \d+ \))",
     lambda m: f"{m.group(1)}2000{m.group(3)}",
     "strap end met4"),
    ("met5 strap end moved one grid step north",
     r"(NEW met5 \d+ \+ SHAPE STRIPE \( 0 )(\d+)( \) \( \d+ )\2( \))",
     lambda m: f"{m.group(1)}{int(m.group(2)) + 5}{m.group(3)}{int(m.group(2)) + 5}{m.group(4)}",
     "strap end met5"),
    ("supply pin moved one grid step",
     r"(- VPWR \+ NET VPWR [^;]*?\+ FIXED \( )(-?\d+)",
     lambda m: f"{m.group(1)}{int(m.group(2)) + 5}",
     "FAIL pin VPWR shape"),
    ("signal pin moved one grid step",
     r"(- sample_valid \+ NET [^;]*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)",
     lambda m: f"{m.group(1)}{int(m.group(2)) + 5}",
     "FAIL pin sample_valid shape"),
]


def run_check(reference, new):
    started = time.time()
    result = subprocess.run([sys.executable, str(CHECK), reference, new], capture_output=True, text=True, timeout=600)
    return result, time.time() - started


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: same_floorplan_faults.py REFERENCE_DEF NEW_DEF WORK_DIR")
    reference, new, work = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])
    work.mkdir(parents=True, exist_ok=True)

    # check the clean pair
    clean, elapsed = run_check(reference, new)
    if clean.returncode != 0:
        print(clean.stdout[-3000:] + clean.stderr[-2000:])
        sys.exit("same_floorplan_faults: the check fails on the clean pair, so the faults prove nothing")
    print(f"same_floorplan_faults: clean pair passes ({elapsed:.1f} s)", flush=True)

    # run each fault on its own copy
    text = pathlib.Path(new).read_text()
    missed = 0
    for name, pattern, edit, message in FAULTS:
        faulty_text, count = re.subn(pattern, edit, text, count=1)
        if count != 1:
            sys.exit(f"same_floorplan_faults: {name}: the pattern found nothing to change")
        faulty = work / (re.sub(r"\W+", "_", name) + ".def")
        faulty.write_text(faulty_text)
        result, elapsed = run_check(reference, str(faulty))
        failures = [line for line in result.stdout.splitlines() if " FAIL " in line]
        caught = result.returncode == 1 and any(message in line for line in failures)
        print(f"same_floorplan_faults: {name}: {'caught' if caught else 'MISSED'} "
              f"(exit {result.returncode}, {len(failures)} FAIL lines, {elapsed:.1f} s)", flush=True)
        for line in failures:
            print(f"    {line}")
        missed += not caught
    if missed:
        sys.exit(f"same_floorplan_faults: {missed} of {len(FAULTS)} faults missed")
    print(f"same_floorplan_faults: all {len(FAULTS)} faults caught")


if __name__ == "__main__":
    main()
