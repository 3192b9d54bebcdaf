import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("package")
    parser.add_argument("items", nargs="+", help="every file the package must hold, relative to it")
    args = parser.parse_args()

    # ITEMS
    faults = []
    for item in args.items:
        path = os.path.join(args.package, item)
        if not os.path.isfile(path):
            faults.append(f"missing {item}")
        elif os.path.getsize(path) == 0:
            faults.append(f"empty {item}")
    found = sorted(os.path.relpath(os.path.join(folder, name), args.package)
                   for folder, _, names in os.walk(args.package) for name in names)
    for item in found:
        if item != "MANIFEST" and item not in args.items:
            faults.append(f"unlisted {item}")
    if faults:
        for fault in faults:
            print(f"HAND-OFF PACKAGE: {fault}")
        print(f"HAND-OFF PACKAGE FAILED: {len(faults)} faults, no manifest written")
        return 1

    # MANIFEST
    with open(os.path.join(args.package, "MANIFEST"), "w") as out:
        out.write(f"commit {args.commit}\n")
        for item in sorted(args.items):
            path = os.path.join(args.package, item)
            out.write(f"{sha256(path)}  {os.path.getsize(path):>10}  {item}\n")
    print(f"HAND-OFF PACKAGE: {len(args.items)} files from commit {args.commit}, listed in "
          f"{os.path.join(args.package, 'MANIFEST')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
