import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(command, inputs):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for path in sorted(inputs):
        total.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    split = sys.argv.index("--")
    parser = argparse.ArgumentParser(description="Run a stage when its command or the content of an input has changed.")
    parser.add_argument("stamp", help="holds a SHA-256 over the command and the inputs")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log", required=True)
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.stamp}: missing inputs {' '.join(missing)}")
    wanted = digest(command, args.inputs)
    if os.path.isfile(args.stamp) and open(args.stamp).read().strip() == wanted \
            and all(os.path.exists(path) for path in args.outputs):
        print(f"{os.path.basename(args.stamp)}: up to date")
        return

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    start = time.time()
    with open(args.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        sys.exit(f"{os.path.basename(args.stamp)}: failed after {minutes:.1f} min, see {args.log}")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{os.path.basename(args.stamp)}: did not write {' '.join(missing)}")
    with open(args.stamp, "w") as stamp:
        stamp.write(wanted + "\n")
    print(f"{os.path.basename(args.stamp)}: done in {minutes:.1f} min")


main()
