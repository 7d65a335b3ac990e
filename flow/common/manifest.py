import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def sha256(path):
    with open(path, "rb") as source:
        return hashlib.file_digest(source, "sha256").hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True, help="final database of the layout run")
    parser.add_argument("--log", required=True, help="log of the final stage")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # The run is named by its final database and the stage's stamp, which holds the hashes of every input.
    with open(args.log) as log:
        generator = log.readline().strip()
    stamp = os.path.splitext(args.database)[0] + ".sha"
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    commit = git("rev-parse", "HEAD").strip()

    lines = [
        f"hand-off views of {args.level}",
        "",
        f"commit      {commit}" + (f", tree dirty ({len(changed)} paths changed)" if changed else ", tree clean"),
        f"written     {utc(datetime.datetime.now(datetime.timezone.utc).timestamp())}",
        f"layout run  {args.database}, written {utc(os.path.getmtime(args.database))}, sha256 {sha256(args.database)}",
        f"stage stamp {stamp}, sha256 {sha256(stamp)}",
        f"run by      {generator}",
        "",
        f"{'file':<28} {'bytes':>11}  sha256",
    ]
    for path in sorted(args.files):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"manifest: {path} is missing or empty")
        lines.append(f"{os.path.basename(path):<28} {os.path.getsize(path):>11}  {sha256(path)}")

    with open(args.out, "w") as sink:
        sink.write("\n".join(lines) + "\n")
    print(f"manifest: {len(args.files)} files of {args.level} in {args.out}")


if __name__ == "__main__":
    main()
