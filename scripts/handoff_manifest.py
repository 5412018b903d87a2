#!/usr/bin/env python3
"""Write the manifest of one level's hand-off folder: checksums, the commit and the tool versions."""
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def tool_versions(readme):
    """(tool, version) rows of the first simple table in the tools README."""
    lines = Path(readme).read_text().splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        raise SystemExit(f"{readme}: no table of tools")
    columns = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        name = line[columns[0][0]:columns[0][1]].strip()
        version = line[columns[1][0]:columns[2][0]].strip()
        if name:
            rows.append([name, version])
        elif rows and version:
            rows[-1][1] += " " + version
    if not rows:
        raise SystemExit(f"{readme}: the table of tools is empty")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--inputs", required=True, help="the level's input folder")
    parser.add_argument("--tools", default="tools/README.rst")
    args = parser.parse_args()

    files = sorted(path for path in args.folder.rglob("*")
                   if path.is_file() and path.name != "manifest.txt" and "logs" not in path.relative_to(args.folder).parts)
    if not files:
        raise SystemExit(f"{args.folder}: no views")
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]

    lines = [f"level {args.level}", f"inputs {args.inputs}", f"commit {commit}",
             f"tree {'clean' if not changed else 'changed in ' + str(len(changed)) + ' tracked files'}"]
    lines += [f"  changed {path}" for path in changed]
    lines += [f"tool {name}: {version}" for name, version in tool_versions(args.tools)]
    lines += [f"{sha256(path)}  {path.relative_to(args.folder)}" for path in files]
    (args.folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"{args.folder / 'manifest.txt'}: {len(files)} files, commit {commit[:12]}, "
          f"{'clean tree' if not changed else f'{len(changed)} tracked files changed'}")


if __name__ == "__main__":
    sys.exit(main())
