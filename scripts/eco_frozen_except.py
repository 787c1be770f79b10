# ==============================================================================
# eco_frozen_except.py
# Frozen-placement exceptions of the changed tile, from the ECO stage's list
# ==============================================================================

# The forwarding ECO writes the names of the dead cells that it removes
# (6_eco_forward_removed.txt). Sign-off's frozen check counts each removed
# cell as a change of placement, so the configuration lists them under
# frozen.except. This script writes that list into the configuration in
# place of the one there, and fails on a file that names no cell, on a name
# that is not a plain instance name, and on a configuration without exactly
# one except list in its [frozen] table.

import argparse
import re
import sys

NAME = re.compile(r"^[A-Za-z0-9_.$\[\]\\]+$")
PER_LINE = 9


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--removed", required=True, help="names written by the ECO stage")
    parser.add_argument("--config", required=True, help="sign-off configuration to rewrite")
    parser.add_argument("--check", action="store_true",
                        help="only compare, and fail when the configuration differs")
    args = parser.parse_args()

    with open(args.removed) as handle:
        names = sorted({line.strip() for line in handle if line.strip()})
    if not names:
        sys.exit(f"{args.removed}: no removed cell named")
    for name in names:
        if not NAME.match(name) or '"' in name:
            sys.exit(f"{args.removed}: not an instance name: {name!r}")

    with open(args.config) as handle:
        text = handle.read()
    frozen = re.search(r"^\[frozen\]\n(.*?)(?=^\[)", text, re.S | re.M)
    if not frozen:
        sys.exit(f"{args.config}: no [frozen] table")
    lists = list(re.finditer(r"^except = \[\n.*?^\]\n", frozen.group(1), re.S | re.M))
    if len(lists) != 1:
        sys.exit(f"{args.config}: {len(lists)} except lists in [frozen], 1 expected")

    quoted = [f'"{name}"'.replace("\\", "\\\\") for name in names]
    rows = [", ".join(quoted[i:i + PER_LINE]) for i in range(0, len(quoted), PER_LINE)]
    block = "except = [\n" + ",\n".join("  " + row for row in rows) + "\n]\n"
    start = frozen.start(1) + lists[0].start()
    end = frozen.start(1) + lists[0].end()
    new = text[:start] + block + text[end:]

    if args.check:
        if new != text:
            sys.exit(f"{args.config}: frozen.except differs from {args.removed} ({len(names)} names)")
        print(f"{args.config}: frozen.except holds the {len(names)} removed cells")
        return
    with open(args.config, "w") as handle:
        handle.write(new)
    print(f"{args.config}: frozen.except now lists {len(names)} removed cells")


if __name__ == "__main__":
    main()
