#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views with their checksums and origin")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--layout", required=True, help="checksums of the layout files the views were made from")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--gds", required=True, help="the layout's GDS, as sign-off names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = git("status", "--porcelain").splitlines()
        report = json.loads(pathlib.Path(args.signoff_report).read_text())
        layout = pathlib.Path(args.layout).read_text().splitlines()
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL manifest: {error}")
        return 1

    views = sorted(path for path in pathlib.Path(args.views).rglob("*")
                   if path.is_file() and path.name != pathlib.Path(args.out).name)
    if not views:
        print(f"FAIL manifest: no views in {args.views}")
        return 1

    signed_gds = report.get("inputs", {}).get(args.gds)
    if signed_gds is None:
        gds_line = f"sign-off names no {args.gds}"
    elif signed_gds == sha256(args.gds):
        gds_line = f"sign-off judged this {args.gds}"
    else:
        gds_line = f"sign-off judged another {args.gds} ({signed_gds})"
    paths = [line[3:] for line in changed]
    tree = "clean" if not paths else "modified (" + ", ".join(paths[:5]) + (", ..." if len(paths) > 5 else "") + ")"

    lines = [
        "# Written by scripts/handoff/manifest.py (make handoff)",
        f"# commit {commit}, tree {tree}",
        f"# sign-off verdict {report.get('verdict', 'missing')}, {gds_line}",
        "# views (sha256sum -c MANIFEST.txt checks them)",
    ]
    lines += [f"{sha256(path)}  {path.relative_to(args.views)}" for path in views]
    lines += ["# made from"]
    lines += [f"# {line}" for line in layout]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(views)} views, commit {commit[:12]}, tree {tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
