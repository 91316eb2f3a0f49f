# ==============================================================================
# manifest.py: hand-off manifest with sizes, hashes and reads
# ==============================================================================

import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def source_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    return commit + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="Writes the manifest of the hand-off folder.")
    parser.add_argument("folder")
    parser.add_argument("views", nargs="+", help="every view expected, relative to the folder")
    parser.add_argument("--reads", nargs="*", default=[], help="reports of the reading checks")
    parser.add_argument("--ignore", action="append", default=[], help="subfolder that holds no views, such as logs")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Every expected view, and nothing else
    errors = []
    present = set()
    for root, folders, files in os.walk(arguments.folder):
        folders[:] = [folder for folder in folders
                      if os.path.relpath(os.path.join(root, folder), arguments.folder) not in arguments.ignore]
        for name in files:
            present.add(os.path.relpath(os.path.join(root, name), arguments.folder))
    present.discard(os.path.relpath(arguments.output, arguments.folder))
    reads = {os.path.relpath(path, arguments.folder) for path in arguments.reads}
    for view in sorted(set(arguments.views) - present):
        errors.append(f"view {view} is missing")
    for extra in sorted(present - set(arguments.views) - reads):
        errors.append(f"file {extra} is no listed view")

    rows = []
    for view in sorted((set(arguments.views) | reads) & present):
        path = os.path.join(arguments.folder, view)
        size = os.path.getsize(path)
        if size == 0:
            errors.append(f"view {view} is empty")
        rows.append((view, size, sha256(path)))

    lines = [
        "barisal-lvd hand-off manifest",
        "",
        f"Source commit: {source_commit()}",
        "",
        f"{'View':<40} {'Bytes':>12}  SHA-256",
    ]
    lines += [f"{view:<40} {size:>12}  {digest}" for view, size, digest in rows]
    lines += ["", "Reads", ""]
    for path in arguments.reads:
        with open(path) as handle:
            lines += [line.rstrip() for line in handle]
        lines.append("")
    lines += [f"error: {error}" for error in errors]
    lines.append(f"manifest: {'FAIL' if errors else 'PASS'} {len(rows)} views, {sum(size for _, size, _ in rows)} bytes")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-1 - len(errors):]))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
