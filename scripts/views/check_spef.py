"""SPEF view contents"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", nargs="+")
    parser.add_argument("--top", default="llc_bank")
    args = parser.parse_args()
    failed = False

    for path in args.spef:
        design = None
        nets = 0
        try:
            with open(path, errors="replace") as handle:
                for line in handle:
                    if line.startswith("*DESIGN "):
                        design = line.split(None, 1)[1].strip().strip('"')
                    elif line.startswith("*D_NET "):
                        nets += 1
        except OSError as error:
            print(f"check_spef: FAILED, {path}: {error}")
            failed = True
            continue
        print(f"check_spef: {path}: design {design}, {nets} nets")
        if design != args.top or not nets:
            print(f"check_spef: FAILED, {path} is not an extraction of {args.top}")
            failed = True

    if failed:
        sys.exit(1)
    print("check_spef: passed")


if __name__ == "__main__":
    main()
