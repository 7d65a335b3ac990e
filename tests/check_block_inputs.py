import argparse
import hashlib
import os
import sys


def sha256(path):
    with open(path, "rb") as source:
        return hashlib.file_digest(source, "sha256").hexdigest()


def fail(message):
    print(f"FAIL: {message}")
    print("block inputs: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Checks that the top's stages were built on the handed-off views.")
    parser.add_argument("--stamps", nargs="+", required=True, help="stage stamps of the top")
    parser.add_argument("--sources", nargs="+", required=True,
                        help="the partition's files as the top's flow names them (views folder and GDS)")
    parser.add_argument("--views", nargs="+", required=True, help="hand-off copies that the top must have read")
    args = parser.parse_args()

    # Each stamp line is a checksum and a path, as sha256sum writes them; the last line is the stage's command.
    inputs = {}
    for stamp in args.stamps:
        if not os.path.isfile(stamp):
            fail(f"no stamp {stamp}")
        stage = os.path.splitext(os.path.basename(stamp))[0]
        with open(stamp) as source:
            for line in source.read().splitlines()[:-1]:
                fields = line.split()
                if len(fields) != 2 or len(fields[0]) != 64:
                    fail(f"unparsed line in {stamp}: {line}")
                inputs.setdefault(fields[1], []).append((stage, fields[0]))

    failures = []
    handed = {sha256(path): path for path in args.views}
    named = 0
    for source in args.sources:
        for stage, digest in inputs.get(source, []):
            named += 1
            if digest not in handed:
                failures.append(f"{stage} read {source} with checksum {digest[:12]}, which no hand-off file has")
    if not named:
        fail("no stamp names any of the partition's files")

    lines = [f"{'hand-off file':<28} stages of the top that read it"]
    for digest, path in sorted(handed.items(), key=lambda item: item[1]):
        stages = sorted({stage for entries in inputs.values() for stage, seen in entries if seen == digest})
        lines.append(f"{os.path.basename(path):<28} {', '.join(stages) if stages else 'none'}")
        if not stages:
            failures.append(f"{path} was read by no stage of the top")
    print("\n".join(lines))
    for failure in failures:
        print(f"  {failure}")
    print(f"block inputs: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
