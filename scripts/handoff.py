#!/usr/bin/env python3
"""Hand-off views of one level and revision"""

import argparse
import hashlib
import os
import re
import shutil
import sys

CORNERS = {"ss": "0.63", "tt": "0.70", "ff": "0.77"}
BUILDERS = {
    ("bfd_engine", "A"): "make engine-backend",
    ("bfd_engine", "B"): "make engine-eco-revb engine-eco-views",
    ("bfd_cluster", "A"): "make cluster-backend",
    ("bfd_cluster", "B"): "make cluster-eco-revb cluster-eco-views",
}


def views(level):
    """(file in the build folder, name in the hand-off, stage that wrote it, kind)"""
    rows = [("6_final.gds", f"{level}.gds", "6_final", "gds"),
            (f"{level}.lef", f"{level}.lef", "6_views_ss", "lef")]
    for corner in CORNERS:
        if level == "bfd_engine":
            rows.append((f"{level}_{corner}.lib", f"{level}_{corner}.lib", f"6_views_{corner}", "lib"))
        else:
            rows.append((f"handoff_{corner}.lib", f"{level}_{corner}.lib", f"6_handoff_{corner}", "lib"))
    rows.append(("6_final.v", f"{level}.v", "6_final", "netlist"))
    rows.append(("6_final.spef", f"{level}.spef", "6_spef (one extraction for SS, TT and FF)", "spef"))
    for mode in ("func", "shift"):
        rows.append((f"handoff_{mode}.sdc", f"{level}_{mode}.sdc", f"6_sdc_{mode}", "sdc"))
    return rows


def head(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size).decode("latin-1")


def text(path):
    with open(path, encoding="latin-1") as handle:
        return handle.read()


def check(kind, path, top, name):
    """A list of faults of one view file."""
    if kind == "gds":
        with open(path, "rb") as handle:
            data = handle.read()
        if data[:4] != b"\x00\x06\x00\x02":
            return ["no GDSII header record"]
        if top.encode() not in data:
            return [f"no structure named {top}"]
        return []
    if kind == "lef":
        content = text(path)
        faults = []
        if not re.search(rf"^MACRO {top}\s*$", content, re.M):
            faults.append(f"no MACRO {top}")
        if not re.search(r"^\s+SIZE [0-9.]+ BY [0-9.]+ ;", content, re.M):
            faults.append("no SIZE")
        return faults
    if kind == "lib":
        corner = name.rsplit("_", 1)[1].split(".")[0]
        content = head(path, 8192)
        faults = []
        if not re.search(rf"^library \({top}_{corner}\)", content, re.M):
            faults.append(f"library is not {top}_{corner}")
        voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", content)
        if not voltage or voltage.group(1) != CORNERS[corner]:
            faults.append(f"nominal voltage {voltage.group(1) if voltage else 'missing'}, "
                          f"expected {CORNERS[corner]} V at {corner.upper()}")
        if not re.search(rf"^\s+cell \(\"?{top}\"?\)", text(path), re.M):
            faults.append(f"no cell {top}")
        return faults
    if kind == "netlist":
        if not re.search(rf"^module {top} \(", text(path), re.M):
            return [f"no module {top}"]
        return []
    if kind == "spef":
        if f'*DESIGN "{top}"' not in head(path):
            return [f"*DESIGN is not {top}"]
        return []
    if kind == "sdc":
        content = text(path)
        faults = []
        if not re.search(rf"^current_design {top}$", content, re.M):
            faults.append(f"current_design is not {top}")
        if "create_clock" not in content:
            faults.append("no clock")
        if "-reference_pin" not in content:
            faults.append("no port budget counts from a register's clock pin")
        calls = re.findall(r"^.*(?:at_mean_arrival|clock_arrival|/opt/).*$", content, re.M)
        if calls:
            faults.append(f"{len(calls)} lines call the sign-off command's SDC procedures, first: {calls[0][:80]}")
        return faults
    raise ValueError(kind)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["bfd_engine", "bfd_cluster"])
    parser.add_argument("--revision", required=True, choices=["A", "B"])
    parser.add_argument("--build", default="build")
    args = parser.parse_args()

    level = args.level
    folder = os.path.join(args.build, level if args.revision == "A" else f"{level}_eco")
    into = os.path.join(args.build, "handoff", level, args.revision)
    label = f"{level} revision {args.revision}"
    print(f"== handoff {label} from {folder}", flush=True)

    # find every view first, so that one run names every missing file
    rows = views(level)
    missing = [source for source, _, _, _ in rows
               if not os.path.isfile(os.path.join(folder, source)) or not os.path.getsize(os.path.join(folder, source))]
    for source in missing:
        print(f"FAIL handoff {label}: {os.path.join(folder, source)} is missing or empty")
    if missing:
        print(f"FAIL handoff {label}: {len(missing)} of {len(rows)} views missing; "
              f"build them with {BUILDERS[(level, args.revision)]}")
        return 1

    # check each view
    failed = 0
    for source, name, _, kind in rows:
        faults = check(kind, os.path.join(folder, source), level, name)
        for fault in faults:
            print(f"FAIL handoff {label}: {os.path.join(folder, source)}: {fault}")
        failed += len(faults)
    if failed:
        print(f"FAIL handoff {label}: {failed} faults in the views")
        return 1

    # copy the views that changed, and list them
    os.makedirs(into, exist_ok=True)
    names = {name for _, name, _, _ in rows} | {"MANIFEST"}
    for stale in sorted(set(os.listdir(into)) - names):
        os.remove(os.path.join(into, stale))
    manifest = []
    for source, name, stage, _ in rows:
        source_path = os.path.join(folder, source)
        target = os.path.join(into, name)
        digest = sha256(source_path)
        if not (os.path.isfile(target) and os.path.getsize(target) == os.path.getsize(source_path)
                and sha256(target) == digest):
            shutil.copyfile(source_path, target)
            print(f"   copied {source_path} to {target}", flush=True)
        manifest.append((name, os.path.getsize(target), digest, f"{os.path.join(folder, source)}, stage {stage}"))
    width = max(len(row[0]) for row in manifest)
    with open(os.path.join(into, "MANIFEST"), "w") as handle:
        handle.write(f"{label}: hand-off views from {folder}/\n\n")
        handle.write(f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  made by\n")
        for name, size, digest, origin in manifest:
            handle.write(f"{name:<{width}}  {size:>11,}  {digest}  {origin}\n")
    print(f"PASS handoff {label}: {len(manifest)} files in {into}, listed in {into}/MANIFEST")
    return 0


if __name__ == "__main__":
    sys.exit(main())
