# Macro-edge DRC: the kit's main and extra rule decks on cuts around every macro's outline

import argparse
import os
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

MACRO_PREFIX = "RM_IHPSG13_"
OUTLINE_LAYER = (189, 4)


class CheckError(Exception):
    pass


def say(message):
    print(f"check_macro_drc: {message}", flush=True)


def find_macros(layout, top, db):
    # Every instance of a kit SRAM in the top cell: its cell, its placement and its outline in the top's coordinates
    outline_index = layout.find_layer(*OUTLINE_LAYER)
    macros = []
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith(MACRO_PREFIX):
            continue
        if outline_index is None or cell.bbox_per_layer(outline_index).empty():
            raise CheckError(f"{cell.name} has no outline on layer {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}")
        if instance.is_regular_array() or instance.is_complex():
            raise CheckError(f"{cell.name} is placed as an array or with a magnification")
        trans = instance.trans
        macros.append((cell, trans, cell.bbox_per_layer(outline_index).transformed(trans)))
    return macros


def edge_bands(box, band, db):
    # A band across each edge of an outline, inside and outside
    return [db.Box(box.left - band, box.bottom - band, box.right + band, box.bottom + band),
            db.Box(box.left - band, box.top - band, box.right + band, box.top + band),
            db.Box(box.left - band, box.bottom - band, box.left + band, box.top + band),
            db.Box(box.right - band, box.bottom - band, box.right + band, box.top + band)]


def write_cut(layout, top, boxes, name, path, db):
    # Cut the bands out, each a cell of its own under a new top; shapes where bands overlap come twice and merge
    clips = layout.multi_clip(top.cell_index(), boxes)
    cut_top = layout.create_cell(name)
    for clip in clips:
        cut_top.insert(db.CellInstArray(clip, db.Trans()))
    options = db.SaveLayoutOptions()
    options.select_cell(cut_top.cell_index())
    layout.write(str(path), options)
    return cut_top.name


def start_runner(runner, gds, top_name, run_dir, threads, log_path):
    # The kit's runner with its main and extra rules, flat so that markers come in the top's coordinates
    shutil.rmtree(run_dir, ignore_errors=True)
    command = [sys.executable, str(runner), f"--path={gds}", f"--topcell={top_name}", f"--run_dir={run_dir}",
               "--run_mode=flat", "--no_density", f"--mp={threads}"]
    say("running " + " ".join(command))
    log = open(log_path, "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log


def finish_runner(process, log, run_dir, db, dbu):
    # Each part of the decks writes a log of its own, which ends in a line of completion
    returncode = process.wait()
    log.close()
    logs = [path for path in sorted(run_dir.glob("*.log")) if not path.name.startswith("drc_run_")]
    unfinished = [path.name for path in logs if "completed in" not in path.read_text(errors="replace")]
    if not any(path.name.endswith("_sg13g2_maximal.log") for path in logs):
        raise CheckError(f"the kit's runner (exit {returncode}) ran no extra rules; see {run_dir}")
    if len(logs) < 2:
        raise CheckError(f"the kit's runner (exit {returncode}) ran no main rules; see {run_dir}")
    if unfinished:
        raise CheckError(f"the kit's runner (exit {returncode}) did not finish {', '.join(unfinished)}")
    databases = sorted(run_dir.glob("*_full.lyrdb"))
    if len(databases) != 1:
        raise CheckError(f"the kit's runner (exit {returncode}) left {len(databases)} merged marker databases in {run_dir}")
    ElementTree.parse(databases[0])
    markers = read_markers(databases[0], db, dbu)
    if returncode != 0 and not markers:
        raise CheckError(f"the kit's runner failed (exit {returncode}) with no marker; see {log.name}")
    say(f"the kit's runner finished {len(logs)} parts of its main and extra rules in {run_dir}: {len(markers)} markers")
    return markers, databases[0]


def read_markers(path, db, dbu):
    # Each marker of a flat run as (rule, box in database units); an item with no shape is an error
    import klayout.rdb as rdb
    database = rdb.ReportDatabase("")
    database.load(str(path))
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        boxes = []
        for value in item.each_value():
            if value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_box():
                boxes.append(value.box())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
            elif value.is_path():
                boxes.append(value.path().bbox())
        if not boxes:
            raise CheckError(f"{path}: a {rule} marker with no shape")
        box = boxes[0]
        for other in boxes[1:]:
            box = box + other
        markers.append((rule, box.to_itype(dbu)))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__ or "Run the kit's DRC decks on cuts around the macros of a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default the only top cell")
    parser.add_argument("--band", type=float, default=15.0, help="cut this far on both sides of each macro edge, um")
    parser.add_argument("--margin", type=float, default=2.0,
                        help="markers this close to the cut line come from the cut and are listed, not judged, um")
    parser.add_argument("--work", default="build/checks/macro_drc")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        raise CheckError(f"{sys.executable} has no klayout module; run it with $PYTHON_EXE")
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    runner = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    if not runner.exists():
        raise CheckError(f"no kit DRC runner {runner}")
    if not Path(arguments.gds).exists():
        raise CheckError(f"no GDS {arguments.gds}")

    layout = db.Layout()
    layout.read(arguments.gds)
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            raise CheckError(f"{arguments.gds} has no cell {arguments.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{arguments.gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    macros = find_macros(layout, top, db)
    if not macros:
        raise CheckError(f"{arguments.gds} places no {MACRO_PREFIX}* macro in {top.name}")
    say(f"read {arguments.gds}, top cell {top.name}, {len(macros)} macros")
    units = lambda microns: int(round(microns / layout.dbu))
    band = units(arguments.band)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("*"):
        if old.is_file():
            old.unlink()

    # The design's cut
    boxes = []
    for cell, trans, box in macros:
        outline = box.to_dtype(layout.dbu)
        say(f"macro {cell.name} {trans} outline ({outline.left:.3f} {outline.bottom:.3f}) ({outline.right:.3f} {outline.top:.3f})")
        boxes += edge_bands(box, band, db)
    boxes = [box & top.bbox() for box in boxes]
    cut_region = db.Region()
    for box in boxes:
        cut_region.insert(box)
    cut_region.merge()
    judged = cut_region.sized(-units(arguments.margin))
    say(f"cut {len(boxes)} bands of {2 * arguments.band:g} um, {cut_region.area() * layout.dbu ** 2 / 1e6:.3f} mm2")
    design_gds = work / "macro_edges.gds"
    design_top = write_cut(layout, top, boxes, f"{top.name}_macro_edges", design_gds, db)

    # The kit's own markers: each macro and orientation alone, far from the others, cut in the same way
    alone = layout.create_cell(f"{top.name}_macros_alone")
    slots = {}
    pitch = max(max(box.width(), box.height()) for _, _, box in macros) + units(1000.0)
    for cell, trans, box in macros:
        key = (cell.name, trans.rot)
        if key not in slots:
            slot = db.Trans(trans.angle, trans.is_mirror(), db.Vector(len(slots) * pitch, 0))
            alone.insert(db.CellInstArray(cell.cell_index(), slot))
            slots[key] = slot
    alone_boxes = []
    for (name, _), slot in slots.items():
        alone_boxes += edge_bands(layout.cell(name).bbox_per_layer(layout.find_layer(*OUTLINE_LAYER)).transformed(slot), band, db)
    alone_gds = work / "macros_alone.gds"
    alone_top = write_cut(layout, alone, alone_boxes, f"{top.name}_macros_alone_edges", alone_gds, db)
    say(f"{len(slots)} macros alone, one for each master and orientation, cut in the same way")

    threads = max(1, arguments.threads // 2)
    design_run = start_runner(runner, design_gds, design_top, work / "run", threads, work / "run_drc.log")
    alone_run = start_runner(runner, alone_gds, alone_top, work / "run_alone", threads, work / "run_drc_alone.log")
    markers, database = finish_runner(*design_run, work / "run", db, layout.dbu)
    alone_markers, _ = finish_runner(*alone_run, work / "run_alone", db, layout.dbu)

    # Carry each lone macro's markers to every instance of that master and orientation
    kit_own = set()
    for rule, box in alone_markers:
        for cell, trans, _ in macros:
            slot = slots[(cell.name, trans.rot)]
            local = box.transformed(slot.inverted())
            kit_own.add((rule, local.transformed(trans)))

    judged_markers = {}
    cut_markers = {}
    kit_markers = {}
    for rule, box in markers:
        if judged.interacting(db.Region(box.enlarged(1, 1))).is_empty():
            cut_markers.setdefault(rule, []).append(box)
        elif (rule, box) in kit_own:
            kit_markers.setdefault(rule, []).append(box)
        else:
            judged_markers.setdefault(rule, []).append(box)
    for rule, found in sorted(cut_markers.items()):
        say(f"note {len(found)} {rule} marker{'s' if len(found) > 1 else ''} within {arguments.margin:g} um of the cut line, not judged")
    for rule, found in sorted(kit_markers.items()):
        say(f"note {len(found)} {rule} marker{'s' if len(found) > 1 else ''} that the kit's macro makes alone, not judged")
    for rule, found in sorted(judged_markers.items()):
        places = "; ".join(f"({box.center().x * layout.dbu:.3f}, {box.center().y * layout.dbu:.3f})" for box in found[:3])
        say(f"FAIL {rule}: {len(found)} marker{'s' if len(found) > 1 else ''}, at {places}{' and more' if len(found) > 3 else ''}")
    if judged_markers:
        raise CheckError(f"{sum(len(found) for found in judged_markers.values())} markers of "
                         f"{len(judged_markers)} rules along the macro edges; markers in {database}")
    say(f"ok   no marker of the kit's main and extra rules along {len(macros)} macro outlines")
    say("PASSED")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAILED: {error}")
        sys.exit(1)
    except Exception as error:
        say(f"FAILED: the check crashed: {error!r}")
        sys.exit(2)
