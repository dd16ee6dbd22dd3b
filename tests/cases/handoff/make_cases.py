#!/usr/bin/env python3
# ============================================================================
# make_cases.py : damaged hand-off copies that the read-back must fail
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("ssw_slice", "ssw_core", "ssw_top")
READBACK = Path(__file__).resolve().parents[3] / "scripts" / "handoff" / "readback.py"


def truncate(source, target):
    data = source.read_bytes()
    target.write_bytes(data[: len(data) * 2 // 5])


def drop_macro(source, target):
    text = source.read_text()
    kept, count = re.subn(r"^MACRO (\S+)\n.*?^END \1\n", "", text, flags=re.S | re.M)
    if count != 1:
        raise RuntimeError(f"{source} does not hold exactly one macro")
    target.write_text(kept)


def remove(source, target):
    pass


def rename_top(source, target):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    top.name = f"{top.name}_renamed"
    layout.write(str(target))


# Name, damaged file, damage, and the read-back line that must fail
CASES = (
    ("truncated_liberty", "ssw_slice/ssw_slice_typical.lib", truncate, "ssw_top_func/log: FAIL"),
    ("lef_without_macro", "ssw_core/ssw_core.lef", drop_macro, "ssw_core  lef/macro: FAIL"),
    ("missing_shift_sdc", "ssw_top/ssw_top.shift.sdc", remove, "ssw_top   files: FAIL"),
    ("renamed_gds_top", "ssw_slice/ssw_slice.gds", rename_top, "ssw_slice gds/top: FAIL"),
)


def build_case(handoff, folder, damaged, damage):
    for level in LEVELS:
        (folder / level).mkdir(parents=True, exist_ok=True)
        for source in sorted((handoff / level).iterdir()):
            target = folder / level / source.name
            if target.is_symlink() or target.exists():
                target.unlink()
            if f"{level}/{source.name}" == damaged:
                damage(source, target)
            else:
                target.symlink_to(source)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--case", help="only make this case's damaged copy in OUT/CASE, and run nothing")
    args = parser.parse_args()

    handoff = Path(args.handoff).resolve()
    out = Path(args.out).resolve()
    if args.case:
        found = [case for case in CASES if case[0] == args.case]
        if not found:
            print(f"case {args.case}: unknown")
            return 1
        name, damaged, damage, expected = found[0]
        build_case(handoff, out / name, damaged, damage)
        return 0
    if not args.platform:
        parser.error("--platform is needed to run the read-back")

    failed_as_expected = 0
    for name, damaged, damage, expected in CASES:
        if not (handoff / damaged).is_file():
            print(f"case {name}: FAIL (no {damaged} in {handoff} to damage)")
            continue
        folder = out / name
        build_case(handoff, folder, damaged, damage)
        log = folder / "readback.log"
        with open(log, "w") as output:
            status = subprocess.run([sys.executable, str(READBACK), "--handoff", str(folder),
                                     "--work", str(folder / "readback"), "--platform", args.platform,
                                     "--threads", str(args.threads)],
                                    stdout=output, stderr=subprocess.STDOUT).returncode
        lines = log.read_text().splitlines()
        hits = [line for line in lines if expected in line]
        if status != 0 and hits:
            failed_as_expected += 1
            print(f"case {name}: read-back failed as expected: {hits[0][:160]}")
        else:
            print(f"case {name}: FAIL (read-back exit {status}, no line with '{expected}'; see {log})")
    print(f"cases: {failed_as_expected} of {len(CASES)} damaged hand-offs failed the read-back as expected")
    return 0 if failed_as_expected == len(CASES) else 1


if __name__ == "__main__":
    sys.exit(main())
