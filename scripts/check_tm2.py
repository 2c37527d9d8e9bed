# TopMetal2 check

import argparse
import os
import sys
from pathlib import Path

RULE_SPACE_UM = 5.0
RULE_WIDTH_UM = 5.0
RULE_RUN_UM = 50.0


class CheckError(Exception):
    pass


def say(message):
    print(f"check_tm2: {message}", flush=True)


def read_layer_map(path):
    # Drawing, pin, fill and obstruction purposes, and the text layer of TopMetal2 pins
    shapes = set()
    metal = set()
    texts = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "TopMetal2" and len(fields) == 4:
            layer = (int(fields[2]), int(fields[3]))
            shapes.add(layer)
            if {"NET", "FILL"} & set(fields[1].split(",")):
                metal.add(layer)
        elif fields[0] == "NAME" and len(fields) == 4 and fields[1].startswith("TopMetal2/"):
            texts.add((int(fields[2]), int(fields[3])))
    if not metal:
        raise CheckError(f"{path} maps no TopMetal2 drawing layer")
    return shapes | texts, metal


def main():
    parser = argparse.ArgumentParser(description="Count TopMetal2 shapes and measure the kit's TM2.bR rule on a GDS.")
    parser.add_argument("gds", nargs="?", default="build/flow/6_final.gds")
    parser.add_argument("--top", help="top cell; default the only top cell")
    parser.add_argument("--map", help="layer map; default the kit's KLayout map")
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        raise CheckError(f"{sys.executable} has no klayout module; run it with $PYTHON_EXE")

    # Find TopMetal2 in the kit's layer map
    map_path = arguments.map
    if map_path is None:
        if "PDK_ROOT" not in os.environ:
            raise CheckError("PDK_ROOT is not set")
        map_path = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
    if not Path(map_path).exists():
        raise CheckError(f"no layer map {map_path}")
    every_layer, metal_layers = read_layer_map(map_path)
    say(f"TopMetal2 in {map_path}: metal {sorted(metal_layers)}, all purposes {sorted(every_layer)}")

    # Read the layout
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
    say(f"read {arguments.gds}, top cell {top.name}, {layout.cells()} cells, database unit {layout.dbu} um")

    # Count every TopMetal2 shape through the hierarchy
    failures = 0
    counts = {}
    metal = db.Region()
    for layer_number, datatype in sorted(every_layer):
        index = layout.find_layer(layer_number, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        count = 0
        while not iterator.at_end():
            count += 1
            iterator.next()
        counts[(layer_number, datatype)] = count
        if (layer_number, datatype) in metal_layers:
            metal.insert(top.begin_shapes_rec(index))
    total = sum(counts.values())
    detail = ", ".join(f"{layer}/{datatype}: {count}" for (layer, datatype), count in counts.items() if count) or "none"
    if total:
        say(f"FAIL {total} TopMetal2 shape{'s' if total > 1 else ''} ({detail}); TopMetal2 is kept for the chip")
        failures += 1
    else:
        say("ok   no TopMetal2 shape")

    # TM2.bR: lines wider than 5 um that run side by side for over 50 um need 5 um between them
    metal.merge()
    to_units = lambda microns: int(round(microns / layout.dbu))
    half_width = to_units(RULE_WIDTH_UM / 2)
    wide = metal.sized(-half_width).sized(half_width) & metal

    # Measure without shielding, because each wide part lies inside the metal it is measured against and would hide every pair
    violations = wide.separation_check(metal, to_units(RULE_SPACE_UM), metrics=db.Metrics.Projection,
                                       min_projection=to_units(RULE_RUN_UM) + 1, shielded=False)
    say(f"TM2.bR on {metal.count()} merged TopMetal2 polygons, {wide.count()} of them with parts wider than {RULE_WIDTH_UM:g} um")
    # Each place is found from both sides, so keep one pair per place
    places = {}
    for pair in violations.each():
        box = pair.bbox()
        places.setdefault((box.left, box.bottom, box.right, box.top), pair)
    if places:
        say(f"FAIL TM2.bR: {len(places)} place{'s' if len(places) > 1 else ''} where wide TopMetal2 lines run over {RULE_RUN_UM:g} um under {RULE_SPACE_UM:g} um apart")
        for pair in list(places.values())[:5]:
            box = pair.bbox().to_dtype(layout.dbu)
            say(f"     space {pair.distance() * layout.dbu:.3f} um at ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})")
        failures += 1
    else:
        say("ok   TM2.bR")

    if failures:
        raise CheckError(f"{failures} of 2 checks failed")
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
