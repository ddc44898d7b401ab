#!/usr/bin/env python3
"""Abstract comparison of two releases."""
import argparse
import difflib
import sys

SHOWN_LINES = 40


def read_parts(path):
    """Lines of a LEF grouped by what they describe: a pin, the obstructions or the macro."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare_lef: FAIL cannot read {path}: {error.strerror}")
    if not any(line.split()[:1] == ["MACRO"] for line in lines):
        sys.exit(f"compare_lef: FAIL no MACRO in {path}")

    parts = {}
    owner = "header"
    macro = ""
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) > 1:
            macro = words[1]
            owner = f"macro {macro}"
        elif words[:1] == ["PIN"] and len(words) > 1 and macro:
            owner = f"pin {words[1]}"
        elif words[:1] == ["OBS"] and macro:
            owner = "obstructions"
        parts.setdefault(owner, []).append((number, line.rstrip()))
        if owner.startswith("pin ") and words == ["END", owner[4:]]:
            owner = f"macro {macro}"
        elif owner == "obstructions" and words == ["END"]:
            owner = f"macro {macro}"
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
            owner = "trailer"
            macro = ""
    return lines, parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="abstract of the earlier release")
    parser.add_argument("after", help="abstract of the later release")
    args = parser.parse_args()

    before_lines, before = read_parts(args.before)
    after_lines, after = read_parts(args.after)
    pins = sum(1 for name in after if name.startswith("pin "))
    print(f"compare_lef: {args.before}: {len(before_lines)} lines")
    print(f"compare_lef: {args.after}: {len(after_lines)} lines, {pins} pins")

    # Name every part that differs, with its lines
    failed = 0
    shown = 0
    for name in sorted(set(before) | set(after)):
        old = before.get(name, [])
        new = after.get(name, [])
        if [line for _, line in old] == [line for _, line in new]:
            continue
        failed += 1
        if not old:
            print(f"compare_lef: FAIL {name} is only in {args.after}")
        elif not new:
            print(f"compare_lef: FAIL {name} is only in {args.before}")
        else:
            changed = sum(1 for tag in difflib.ndiff([line for _, line in old], [line for _, line in new])
                          if tag[:1] in "+-")
            print(f"compare_lef: FAIL {name} differs in {changed} lines")
        matcher = difflib.SequenceMatcher(None, [line for _, line in old], [line for _, line in new], autojunk=False)
        for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
            if tag == "equal":
                continue
            for path, lines in ((args.before, old[old_start:old_end]), (args.after, new[new_start:new_end])):
                sign = "-" if path == args.before else "+"
                for number, line in lines:
                    if shown < SHOWN_LINES:
                        print(f"compare_lef: {sign} {path}:{number}: {line.strip()}")
                    shown += 1
    if shown > SHOWN_LINES:
        print(f"compare_lef: {shown - SHOWN_LINES} more differing lines not shown")
    if failed:
        print(f"compare_lef: FAIL {failed} parts and {shown} lines differ")
        sys.exit(1)

    # Note parts written in another order
    # LEF gives the pins of a macro no order, so a pin block that stands
    # elsewhere with the same lines is no change of the abstract.
    old_order = list(before)
    new_order = list(after)
    moved = []
    matcher = difflib.SequenceMatcher(None, old_order, new_order, autojunk=False)
    for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if tag != "equal":
            moved += [name for name in new_order[new_start:new_end] if name not in moved]
    for name in moved:
        print(f"compare_lef: note: {name} stands at line {after[name][0][0]} of {args.after}, "
              f"line {before[name][0][0]} of {args.before}, with the same {len(after[name])} lines")
    if moved:
        print(f"compare_lef: PASS, every part is equal line for line; {len(moved)} parts stand in another order "
              f"({len(after_lines)} lines, {pins} pins)")
    else:
        print(f"compare_lef: PASS, the abstracts are equal line for line ({len(after_lines)} lines, {pins} pins)")

if __name__ == "__main__":
    main()
