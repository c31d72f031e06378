import hashlib
import json
import os
import shutil
import subprocess
import sys

import klayout.db as kdb

import handoff_sdc

TOP = "bremen_rx"
PARTITION = "rx_port"
LEVELS = (TOP, PARTITION)
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
PARTITION_COPIES = 4

SRAM_LAYOUT = "the SRAM cells are the kit's abstract fakeram7_64x256, not a drawn SRAM"
SRAM_OUTLINE = "size and pins of the SRAMs, and so of the partition, come from the kit's abstract view"
SRAM_TIMING = "the SRAM arcs come from the kit's typical-only view, derated for every corner"


def fail(message):
    print(f"handoff: {message}")
    sys.exit(1)


def views(build):
    """Every file of the hand-off, with its place in the folder and its source."""
    found = []
    for level in LEVELS:
        source = os.path.join(build, level)

        def add(target, path, kind, corner="", mode="", estimate=""):
            found.append({"file": target, "level": level, "view": kind, "corner": corner, "mode": mode,
                          "source": path, "estimate": estimate})

        add(f"{level}/{level}.gds", f"{source}/7_final.gds", "layout", estimate=SRAM_LAYOUT)
        add(f"{level}/{level}.lef", f"{source}/{level}.lef", "abstract", estimate=SRAM_OUTLINE)
        for corner in CORNERS:
            add(f"{level}/{level}_{corner}.lib", f"{source}/{level}_{corner}.lib", "timing", corner=corner,
                estimate=SRAM_TIMING)
        add(f"{level}/{level}.v", f"{source}/7_final.v", "netlist")
        add(f"{level}/{level}.spef", f"{source}/7_final.spef", "parasitics", corner="every")
        for mode in MODES:
            sdc = f"constraints/{level}_{mode}.sdc"
            add(sdc, sdc, "constraints", mode=mode)
            for included in sourced_constraints(sdc):
                if included not in [view["file"] for view in found]:
                    add(included, included, "constraint data", mode=mode)
    return found


# Files of the project's own that an SDC reads (the partition's port budgets)
# go with it, under the same path. The sign-off command's own helpers do not.
def sourced_constraints(sdc):
    if not os.path.isfile(sdc):
        return []
    with open(sdc) as handle:
        return [line.split()[1] for line in handle
                if line.split()[:1] == ["source"] and line.split()[1].startswith("constraints/")]


def head_has(path, text, size=1 << 20):
    with open(path, "rb") as handle:
        return text.encode() in handle.read(size)


# CONTENT CHECKS
# Each view must name its own level, so that an empty file or one of the
# wrong level is caught before it is handed on.
def check_text(path, kind, level):
    expected = {
        "abstract": f"MACRO {level}",
        "timing": f'cell ("{level}")',
        "netlist": f"module {level}",
        "parasitics": f'*DESIGN "{level}"',
        "constraints": "create_clock",
        "constraint data": "set ",
    }[kind]
    if os.path.getsize(path) == 0:
        return f"{path} is empty"
    if not head_has(path, expected):
        return f"{path} does not hold '{expected}'"
    return ""


# Geometry by layer and child instances of every cell below one cell.
def structure(layout, cell_index):
    layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
    found = {}
    for index in [cell_index] + list(layout.cell(cell_index).called_cells()):
        cell = layout.cell(index)
        shapes = {f"{info.layer}/{info.datatype}": cell.shapes(layer) for layer, info in layers
                  if cell.shapes(layer).size()}
        found[cell.name] = (shapes, cell.child_instances())
    return found


# Cells whose geometry differs, and cells that hold the same geometry in a
# different number of shapes.
def compare(merged, own):
    differ = sorted(set(merged) ^ set(own))
    repeated = []
    for name in sorted(set(merged) & set(own)):
        (merged_shapes, merged_children), (own_shapes, own_children) = merged[name], own[name]
        if merged_children != own_children or set(merged_shapes) != set(own_shapes):
            differ.append(name)
            continue
        for layer, shapes in own_shapes.items():
            if shapes.size() == merged_shapes[layer].size():
                continue
            if not (kdb.Region(shapes) ^ kdb.Region(merged_shapes[layer])).is_empty():
                differ.append(name)
                break
            if name not in repeated:
                repeated.append(name)
    return differ, repeated


# The top's GDS must hold the merged layout: one top cell, the partition
# instantiated four times, and the partition's cell equal in shapes to the
# partition's own GDS.
def check_layout(top_gds, partition_gds):
    partition = kdb.Layout()
    partition.read(partition_gds)
    tops = [cell.name for cell in partition.top_cells()]
    if tops != [PARTITION]:
        return [f"{partition_gds} has top cells {tops}, not {PARTITION} alone"], {}

    layout = kdb.Layout()
    layout.read(top_gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        return [f"{top_gds} has top cells {tops}, not {TOP} alone"], {}
    cell = layout.cell(PARTITION)
    if cell is None:
        return [f"{top_gds} has no cell {PARTITION}"], {}
    copies = 0
    for inst in layout.top_cell().each_inst():
        if inst.cell_index == cell.cell_index():
            copies += inst.na * inst.nb if inst.is_regular_array() else 1
    problems = []
    if copies != PARTITION_COPIES:
        problems.append(f"{top_gds} places {PARTITION} {copies} times, not {PARTITION_COPIES}")
    merged = structure(layout, cell.cell_index())
    own = structure(partition, partition.top_cell().cell_index())
    differ, repeated = compare(merged, own)
    if differ:
        problems.append(f"{PARTITION} in {top_gds} differs from {partition_gds} in cells {differ[:6]}")
    figures = {"top_cell": TOP, "partition_cell": PARTITION, "partition_copies": copies,
               "partition_cells": len(own),
               "cells_with_repeated_shapes": len(repeated)}
    if repeated:
        print(f"handoff: note: {len(repeated)} cells below {PARTITION} hold each shape more than once in {top_gds},"
              f" such as {repeated[:3]}")
    return problems, figures


def outline(lef):
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["SIZE"] and len(words) >= 4:
                return f"{words[1]} x {words[3]}"
    fail(f"{lef} gives no SIZE")


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


README = """bremen-rx hand-off views

This folder holds the views of the bremen-rx receive cluster (top level
bremen_rx, {size} um with a notch at its north-east corner) and of
its partition rx_port, which the cluster places four times (u_port0 to
u_port3). bremen_rx/bremen_rx.gds already holds the partitions' layout under
its one top cell. The partition's own views are given for integration checks
and flat timing.

Run label: {run}. The views were collected in a checkout at commit
{commit}{dirty}.

Each level has its GDS, LEF abstract, Liberty at the slow, typical and fast
corners, final netlist and SPEF. The kit has one RC set, so one SPEF serves
every corner.

Each level's folder also has its SDCs for the functional (func) and scan
shift (shift) modes, one for each corner (LEVEL_MODE_CORNER.sdc). They stand
alone: the partition's port budgets are written in, and each port delay
names the register clock pin that sign-off takes at that corner as its
reference. A chip flow reads these. The constraints folder keeps the SDCs as
sign-off reads them, which source the sign-off command's helper
(/opt/signoff/sdc.tcl) and name rx_port_budgets.tcl by its path here.

The SRAMs are the kit's fakeram7_64x256, an abstract view with typical timing
only. The Liberty figures, the abstracts' sizes and pins and the SRAM cells in
the GDS rest on that view and are estimates. manifest.json marks each of these
files and gives every file's size and sha256.
"""


def main():
    build = os.environ.get("BUILD", "build")
    folder = os.environ.get("HANDOFF_DIR", os.path.join(build, "handoff"))
    run = os.environ.get("HANDOFF_RUN") or "unlabelled"
    logs = os.environ.get("HANDOFF_LOGS", os.path.join(build, "reports", "handoff_sdc"))

    files = views(build)
    missing = [view["source"] for view in files if not os.path.isfile(view["source"])]
    if missing:
        for source in missing:
            print(f"handoff: missing {source}")
        fail(f"{len(missing)} of {len(files)} views are missing")

    problems = [check_text(view["source"], view["view"], view["level"]) for view in files
                if view["view"] != "layout"]
    problems = [problem for problem in problems if problem]
    layout_problems, layout = check_layout(f"{build}/{TOP}/7_final.gds", f"{build}/{PARTITION}/7_final.gds")
    problems += layout_problems
    if problems:
        for problem in problems:
            print(f"handoff: {problem}")
        fail(f"{len(problems)} views fail their checks")

    # COPY
    # The folder is written beside the old one, and make swaps it in only
    # when it is complete and its SDCs pass their check, so that a failed run
    # never leaves a partial hand-off.
    partial = folder + ".partial"
    shutil.rmtree(partial, ignore_errors=True)
    for view in files:
        path = os.path.join(partial, view["file"])
        os.makedirs(os.path.dirname(path), exist_ok=True)
        shutil.copyfile(view["source"], path)
        view["bytes"] = os.path.getsize(path)
        view["sha256"] = sha256(path)
        if view["sha256"] != sha256(view["source"]):
            fail(f"{path} differs from {view['source']} after the copy")

    # RESOLVED SDCS
    # Each level's SDCs with the mean-arrival reference written out, timed on
    # the views just copied.
    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain")
    try:
        resolved = handoff_sdc.resolve(partial, logs, run, commit)
    except handoff_sdc.Failed as error:
        fail(str(error))
    for view in resolved:
        path = os.path.join(partial, view["file"])
        view["bytes"] = os.path.getsize(path)
        view["sha256"] = sha256(path)
    files += resolved
    manifest = {
        "design": TOP,
        "run": run,
        "commit": commit,
        "dirty": bool(changes),
        "build": os.path.abspath(build),
        "layout": layout,
        "parasitics": "one RC set in the kit, so each level's one SPEF serves the slow, typical and fast corners",
        "estimates": "files with an estimate rest on the kit's abstract, typical-only SRAM view",
        "files": files,
    }
    with open(os.path.join(partial, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    with open(os.path.join(partial, "README.txt"), "w") as handle:
        handle.write(README.format(run=run, commit=commit, size=outline(f"{build}/{TOP}/{TOP}.lef"),
                                   dirty=", with uncommitted changes in the tree" if changes else ""))

    for view in files:
        mark = " (estimate)" if view["estimate"] else ""
        print(f"{view['bytes']:>12} {view['sha256'][:16]} {view['file']}{mark}")
    print(f"handoff: {len(files)} views in {partial}, run {run}, commit {commit[:7]}{' (dirty)' if changes else ''}")


if __name__ == "__main__":
    main()
