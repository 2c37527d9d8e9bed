# Hand-off read-in check

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_tm2 import read_layer_map  # noqa: E402

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
# Widest allowed difference between model and flat timing, in ns. Setup and the latest output get about a tenth
# of the 0.22 ns setup uncertainty, and hold and the earliest output a fifth of the 50 ps hold uncertainty.
TOLERANCES_NS = {"setup": 0.020, "late": 0.020, "hold": 0.010, "early": 0.010}
WARNING = re.compile(r"\[(WARNING|ERROR|CRITICAL)|^\s*(Warning|Error)\b", re.IGNORECASE)
GROUPS = {
    "s_axis_in": "s_axis_tdata, tvalid, tlast",
    "m_axis_tready": "m_axis_tready",
    "s_axis_tready": "s_axis_tready",
    "m_axis_out": "m_axis_tdata, tvalid, tlast",
    "reset": "rst_n to the outputs",
}


class CheckError(Exception):
    pass


def say(message):
    print(f"handoff_check: {message}", flush=True)


def view(views, name):
    path = views / name
    if not path.exists() or path.stat().st_size == 0:
        raise CheckError(f"missing or empty view {path}")
    return path


def run_session(arguments, step, log_name, **settings):
    # Run one fresh OpenROAD session and return its lines, failing on a crash, a warning or a missing end
    environment = dict(os.environ, CHECK_STEP=step, CHECK_VIEWS=str(arguments.views), QT_QPA_PLATFORM="offscreen")
    environment.update({f"CHECK_{key.upper()}": str(value) for key, value in settings.items()})
    command = ["openroad", "-no_init", "-threads", str(arguments.threads), "-exit", str(arguments.script)]
    say(f"session {log_name}")
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"session {log_name} ran past {arguments.timeout} s")
    log = arguments.work / f"{log_name}.log"
    log.write_text(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    warnings = [line for line in lines if WARNING.search(line)]
    problems = []
    if result.returncode != 0:
        problems.append(f"exit status {result.returncode}")
    if warnings:
        problems.append(f"{len(warnings)} warnings or errors, first: {warnings[0].strip()}")
    done = re.compile(rf"handoff_check: step {step}\b.* done")
    if not any(done.fullmatch(line.strip()) for line in lines):
        problems.append("the session did not reach its end")
    if problems:
        raise CheckError(f"session {log_name}: {'; '.join(problems)} (log {log})")
    return lines


def read_lef(path):
    # Macro size and every pin's layers and rectangles
    text = path.read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.MULTILINE)
    if macros != ["havre_esp"]:
        raise CheckError(f"{path} holds macros {macros}, expected only havre_esp")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        raise CheckError(f"{path} has no SIZE")
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise CheckError(f"{path} has ORIGIN {origin.group(1)} {origin.group(2)}, expected 0 0")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                shapes.append((layer, *map(float, fields[1:5])))
        pins[match.group(1).replace("\\", "")] = shapes
    return (float(size.group(1)), float(size.group(2))), pins


def read_pin_table(path):
    rows = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["port", "direction", "side", "layer", "x_um", "y_um"]:
        raise CheckError(f"{path} does not start with the pin table's heading")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 6:
            raise CheckError(f"{path} line {number} is not a pin row: {line!r}")
        rows.append({"port": fields[0], "direction": fields[1], "side": fields[2], "layer": fields[3],
                     "x": float(fields[4]), "y": float(fields[5])})
    return rows


def read_neighbor_order(path):
    # The order tables of the integration notes: one row a pin or a range of bits, west to east
    lines = Path(path).read_text().splitlines()
    try:
        start = lines.index("Neighbors' port order")
    except ValueError:
        raise CheckError(f"{path} has no section Neighbors' port order")
    end = next((index for index in range(start + 2, len(lines)) if re.fullmatch(r"-{3,}", lines[index])), len(lines)) - 1
    orders = {}
    row = re.compile(r"^(\d+)(?:\s+to\s+(\d+))?\s+((?:s|m)_axis_\w+)(?:\[(\d+)\]\s+to\s+\S+\[(\d+)\])?\s*$")
    for line in lines[start:end]:
        match = row.match(line.strip())
        if not match:
            continue
        first, last, name, low, high = match.groups()
        names = [name] if low is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        if int(last or first) - int(first) + 1 != len(names):
            raise CheckError(f"{path}: row {line.strip()!r} counts {len(names)} ports for positions {first} to {last}")
        stream = name.split("_axis")[0] + "_axis"
        orders.setdefault(stream, [])
        if int(first) != len(orders[stream]) + 1:
            raise CheckError(f"{path}: row {line.strip()!r} does not follow position {len(orders[stream])}")
        orders[stream].extend(names)
    if set(orders) != {"s_axis", "m_axis"}:
        raise CheckError(f"{path}: the order tables give streams {sorted(orders)}, expected s_axis and m_axis")
    return orders


def check_pins(arguments, lef_pins, size):
    # Compare the pin table with the LEF, the netlist's ports and the neighbors' order
    rows = read_pin_table(view(arguments.views, "havre_esp_pins.txt"))
    netlist = view(arguments.views, "havre_esp.v").read_text()
    header = re.search(r"^module\s+havre_esp\s*\((.*?)\);(.*?)^\s*(?:wire|sg13g2|RM_)", netlist, re.MULTILINE | re.DOTALL)
    if not header:
        raise CheckError("the netlist has no module havre_esp")
    ports = set()
    for direction, low, high, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                 header.group(2), re.MULTILINE):
        if low:
            ports.update(f"{name}[{bit}]" for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1))
        else:
            ports.add(name)
    listed = [row["port"] for row in rows]
    signal_pins = {name for name in lef_pins if name not in ("VDD", "VSS")}
    failures = []
    if len(listed) != len(set(listed)):
        failures.append("the pin table lists a port twice")
    if set(listed) != ports:
        failures.append(f"pin table and netlist ports differ: {sorted(set(listed) ^ ports)[:8]}")
    if signal_pins != ports:
        failures.append(f"LEF signal pins and netlist ports differ: {sorted(signal_pins ^ ports)[:8]}")

    # Each row's centre lies in a LEF rectangle of its layer, on the edge that it names
    width, height = size
    for row in rows:
        shapes = lef_pins.get(row["port"], [])
        inside = [shape for shape in shapes if shape[0] == row["layer"]
                  and shape[1] <= row["x"] <= shape[3] and shape[2] <= row["y"] <= shape[4]]
        if not inside:
            failures.append(f"{row['port']} at ({row['x']}, {row['y']}) on {row['layer']} is not a LEF pin shape")
            continue
        shape = inside[0]
        edge = {"south": shape[2] == 0, "west": shape[1] == 0,
                "north": abs(shape[4] - height) < 1e-3, "east": abs(shape[3] - width) < 1e-3}
        if not edge.get(row["side"]):
            failures.append(f"{row['port']} is not on the {row['side']} edge of the LEF")

    # South pins west to east in the neighbors' order, the input stream in the west half
    orders = read_neighbor_order(arguments.notes)
    south = [row for row in rows if row["side"] == "south"]
    for stream, expected in orders.items():
        built = [row["port"] for row in sorted(south, key=lambda row: row["x"]) if row["port"].startswith(stream)]
        if built != expected:
            place = next((index for index, (a, b) in enumerate(zip(built, expected)) if a != b), min(len(built), len(expected)))
            failures.append(f"{stream} pins differ from the neighbors' order at position {place + 1}: "
                            f"built {built[place:place + 2]}, notes {expected[place:place + 2]}")
    west_half = all(row["x"] < width / 2 for row in south if row["port"].startswith("s_axis"))
    east_half = all(row["x"] > width / 2 for row in south if row["port"].startswith("m_axis"))
    if not (west_half and east_half):
        failures.append("the input stream is not in the west half or the output stream not in the east half")
    others = [row["port"] for row in rows if row["side"] != "south" and row["side"] != "west"]
    if others:
        failures.append(f"pins on the north or east edge: {others[:5]}")
    return len(rows), failures


def check_gds(arguments, size):
    import klayout.db as db

    path = view(arguments.views, "havre_esp.gds")
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    failures = []
    if tops != ["havre_esp"]:
        failures.append(f"top cells {tops}, expected havre_esp alone")
        return failures, "no single top cell"
    top = layout.top_cell()
    box = top.dbbox()
    expected = (0.0, 0.0, size[0], size[1])
    found = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > layout.dbu / 2 for a, b in zip(found, expected)):
        failures.append(f"GDS box {found} differs from the LEF's {expected}")
    map_path = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
    every_layer, _ = read_layer_map(map_path)
    shapes = 0
    for layer_number, datatype in every_layer:
        index = layout.find_layer(layer_number, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
    if shapes:
        failures.append(f"{shapes} TopMetal2 shapes")
    return failures, f"top cell {top.name}, box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, {shapes} TopMetal2 shapes"


def parse_figures(lines, source):
    figures = {}
    for line in lines:
        if line.startswith("handoff_check: figure"):
            fields = line.split()
            if len(fields) != 7 or fields[2] != source:
                raise CheckError(f"unparsed figure line {line!r}")
            figures[(fields[3], fields[4], fields[5])] = float(fields[6])
    if not figures:
        raise CheckError(f"the {source} session printed no figures")
    return figures


def write_wrapper(arguments):
    # A top with the block's ports, holding one instance of the model
    netlist = view(arguments.views, "havre_esp.v").read_text()
    header = re.search(r"^module\s+havre_esp\s*\((.*?)\);(.*?)^\s*(?:wire|sg13g2|RM_)", netlist, re.MULTILINE | re.DOTALL)
    declarations = re.findall(r"^\s*((?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\w+))\s*;", header.group(2), re.MULTILINE)
    names = [name for _, name in declarations]
    text = [f"module havre_esp_wrapper ({', '.join(names)});"]
    text += [f"  {declaration};" for declaration, _ in declarations]
    text.append(f"  havre_esp u_block ({', '.join(f'.{name}({name})' for name in names)});")
    text.append("endmodule")
    path = arguments.work / "havre_esp_wrapper.v"
    path.write_text("\n".join(text) + "\n")
    return path


def compare(arguments, corner, wrapper):
    flat = parse_figures(run_session(arguments, "flat", f"flat_{corner}", corner=corner), "flat")
    model = parse_figures(run_session(arguments, "model", f"model_{corner}", corner=corner, wrapper=wrapper), "model")
    if set(flat) != set(model):
        raise CheckError(f"flat and model figures cover different ports: {sorted(set(flat) ^ set(model))[:5]}")
    rows = []
    misses = []
    for group in GROUPS:
        for kind in ("setup", "late", "hold", "early"):
            keys = [key for key in flat if key[0] == group and key[2] == kind]
            if not keys:
                continue
            worst = max if kind in ("setup", "late", "hold") else min
            differences = {key: model[key] - flat[key] for key in keys}
            widest = max(keys, key=lambda key: abs(differences[key]))
            rows.append((corner, GROUPS[group], kind, worst(model[key] for key in keys), worst(flat[key] for key in keys),
                         differences[widest], widest[1]))
            misses += [key for key in keys if abs(differences[key]) > TOLERANCES_NS[kind]]
    return rows, misses, flat, model


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views as the chip would.")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--notes", type=Path, default=Path("doc/integration.rst"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    arguments.script = Path(__file__).resolve().parent / "handoff_check.tcl"
    arguments.work.mkdir(parents=True, exist_ok=True)
    results = []
    report = []

    def record(name, failures, detail):
        results.append((name, not failures))
        say(f"{'ok  ' if not failures else 'FAIL'} {name}: {detail}")
        for failure in failures:
            say(f"     {failure}")
        report.append(f"{'ok  ' if not failures else 'FAIL'} {name}: {detail}")
        report.extend(f"     {failure}" for failure in failures)

    # Every view present
    names = ["havre_esp.gds", "havre_esp.lef", "havre_esp.v", "havre_esp_pins.txt"]
    names += [f"havre_esp_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"havre_esp_{mode}.sdc" for mode in MODES]
    missing = [name for name in names if not (arguments.views / name).exists() or (arguments.views / name).stat().st_size == 0]
    record("views", [f"missing or empty {name}" for name in missing], f"{len(names) - len(missing)} of {len(names)} present")
    if missing:
        raise CheckError(f"{len(missing)} views missing")

    # Each SDC stands alone
    for mode in MODES:
        text = view(arguments.views, f"havre_esp_{mode}.sdc").read_text()
        failures = []
        if re.search(r"^\s*source\b", text, re.MULTILINE):
            failures.append("sources a file")
        if re.search(r"(^|[\s{\"])/[A-Za-z]", text, re.MULTILINE):
            failures.append("names an absolute path")
        record(f"sdc {mode} alone", failures, f"{len(text.splitlines())} lines")

    # Run one check, and record a check that can't run as failed
    def attempt(name, check):
        try:
            failures, detail = check()
        except CheckError as error:
            failures, detail = [str(error)], "could not run"
        record(name, failures, detail)

    # Technology LEF and abstract
    abstract = {}

    def check_lef():
        lines = run_session(arguments, "lef", "lef")
        abstract["size"], abstract["pins"] = read_lef(view(arguments.views, "havre_esp.lef"))
        return [], next((line[15:] for line in lines if "macro havre_esp" in line), "read")
    attempt("lef read", check_lef)

    # Pins against the LEF, the netlist and the neighbors' order
    def check_pin_order():
        if not abstract:
            raise CheckError("no LEF read")
        count, failures = check_pins(arguments, abstract["pins"], abstract["size"])
        return failures, f"{count} pins, south order against {arguments.notes}"
    attempt("pins", check_pin_order)

    # GDS
    def check_layout():
        if not abstract:
            raise CheckError("no LEF read")
        size = abstract["size"]
        failures, detail = check_gds(arguments, size)
        return failures, f"{detail}, LEF size {size[0]:.3f} x {size[1]:.3f} um"
    attempt("gds", check_layout)

    # Each model alone
    def check_liberty(corner):
        lines = run_session(arguments, "liberty", f"liberty_{corner}", corner=corner)
        return [], next((line[15:] for line in lines if "model cell" in line), "read")
    for corner in CORNERS:
        attempt(f"liberty {corner}", lambda: check_liberty(corner))

    # Netlist with each mode's SDC and each corner's SPEF
    def check_netlist(corner, mode):
        lines = run_session(arguments, "netlist", f"netlist_{corner}_{mode}", corner=corner, mode=mode)
        summary = [re.fullmatch(r"handoff_check: annotation (\d+) unannotated drivers, (\d+) of them with a load, (\d+) partially annotated",
                                line.strip()) for line in lines]
        summary = [match for match in summary if match]
        failures = []
        if len(summary) != 1:
            failures.append("no annotation summary in the session's output")
        else:
            unannotated, loaded, partial = map(int, summary[0].groups())
            if loaded or partial:
                failures.append(f"{loaded} unannotated drivers with a load and {partial} partially annotated")
        linked = next((line[15:] for line in lines if "linked" in line), "")
        if failures:
            return failures, linked
        return failures, f"{linked}, every loaded net annotated ({unannotated} floating outputs without a wire)"
    for corner in CORNERS:
        for mode in MODES:
            attempt(f"netlist {corner} {mode}", lambda: check_netlist(corner, mode))

    # Models against flat timing
    table = []
    detail_lines = []
    limits = ", ".join(f"{kind} within {1000 * limit:.0f} ps" for kind, limit in TOLERANCES_NS.items())

    def check_model(corner):
        rows, misses, flat, model = compare(arguments, corner, write_wrapper(arguments))
        table.extend(rows)
        detail_lines.extend(f"{corner:5} {key[1]:20} {key[2]:6} model {model[key]:8.4f} flat {flat[key]:8.4f} "
                            f"difference {1000 * (model[key] - flat[key]):7.1f} ps" for key in sorted(flat))
        failures = [f"{key[1]} {key[2]} differs by {1000 * (model[key] - flat[key]):.1f} ps" for key in misses[:10]]
        if misses:
            failures.append(f"{len(misses)} figures over their tolerance")
        return failures, f"{len(flat)} figures judged, {limits}"
    for corner in CORNERS:
        attempt(f"model {corner} against flat", lambda: check_model(corner))

    # Write the report
    heading = f"{'corner':6} {'ports':28} {'figure':6} {'model ns':>9} {'flat ns':>9} {'widest ps':>10}  port"
    table_lines = [heading] + [f"{corner:6} {group:28} {kind:6} {model:9.3f} {flat:9.3f} {1000 * difference:10.1f}  {port}"
                               for corner, group, kind, model, flat, difference, port in table]
    passed = all(ok for _, ok in results)
    text = ["Hand-off read-in check", f"views {arguments.views}", ""] + report + [""] + table_lines + ["", "Every port"] + detail_lines
    text += ["", "PASSED" if passed else "FAILED"]
    arguments.report.write_text("\n".join(text) + "\n")
    print("\n".join(table_lines), flush=True)
    say(f"report {arguments.report}")
    if not passed:
        raise CheckError(f"{sum(not ok for _, ok in results)} of {len(results)} checks failed")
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
