# Kit DRC across the facing edges of the coder SRAMs, against the same macro alone
# Usage: $PYTHON_EXE scripts/macro_edge_drc.py [--odb FILE] [--case tests/cases/FILE.tcl]

import argparse
import collections
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

CHECK = "macro-edge-drc"


class CheckError(Exception):
    pass


def parse_arguments():
    build_dir = os.environ.get("BUILD_DIR") or "build/lanarkite_ra"
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(build_dir, "2_1_floorplan.odb"))
    parser.add_argument("--case", default="")
    parser.add_argument("--band", type=float, default=5.0, help="um on each side of the facing edges")
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--out", default="build/own-checks/macro_edge_drc")
    return parser.parse_args()


def kit_paths():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    kit = Path(pdk_root) / "ihp-sg13g2"
    run_drc = kit / "libs.tech" / "klayout" / "tech" / "drc" / "run_drc.py"
    if not run_drc.is_file():
        raise CheckError(f"missing {run_drc}")
    return run_drc, kit / "libs.ref" / "sg13g2_sram" / "gds"


def facing_macros(odb, case, out_dir):
    if not Path(odb).is_file():
        raise CheckError(f"missing database {odb}")
    if case and not Path(case).is_file():
        raise CheckError(f"missing case {case}")
    placement = out_dir / "placement.txt"
    environment = dict(os.environ, EDGE_ODB=str(odb), EDGE_OUT=str(placement), EDGE_CASE=case)
    command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-exit", "scripts/macro_edge_pairs.tcl"]
    with open(out_dir / "placement.log", "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not placement.is_file():
        raise CheckError(f"placement query failed, see {out_dir / 'placement.log'}")

    pairs = collections.OrderedDict()
    dbu = None
    for line in placement.read_text().splitlines():
        fields = line.split()
        if fields[0] == "dbu":
            dbu = float(fields[1])
        elif fields[0] == "macro":
            pair, name, master, orientation = fields[1:5]
            origin_x, origin_y, x_min, y_min, x_max, y_max = [int(value) / dbu for value in fields[5:11]]
            pairs.setdefault(int(pair), []).append({
                "name": name.replace("\\", ""),
                "master": master,
                "orientation": orientation,
                "origin": (origin_x, origin_y),
                "box": db.DBox(x_min, y_min, x_max, y_max),
            })
    if not pairs or any(len(macros) != 2 for macros in pairs.values()):
        raise CheckError(f"no facing pairs in {placement}")
    return pairs


# Database orientations without a rotation, as KLayout codes
ORIENTATIONS = {"R0": db.DTrans.R0, "R180": db.DTrans.R180, "MX": db.DTrans.M0, "MY": db.DTrans.M90}


def placed_transform(macro):
    if macro["orientation"] not in ORIENTATIONS:
        raise CheckError(f"{macro['name']} is in {macro['orientation']}, which this check does not map")
    return db.DTrans(ORIENTATIONS[macro["orientation"]], db.DVector(*macro["origin"]))


def write_gds(path, top_name, macros, sram_gds):
    layout = db.Layout()
    layout.dbu = 0.001
    cells = {}
    for macro in macros:
        master = macro["master"]
        if master not in cells:
            source = sram_gds / f"{master}.gds"
            if not source.is_file():
                raise CheckError(f"missing {source}")
            layout.read(str(source))
            cells[master] = layout.cell(master)
            if cells[master] is None:
                raise CheckError(f"{source} has no cell {master}")
    top = layout.create_cell(top_name)
    for macro in macros:
        transform = placed_transform(macro).to_itype(layout.dbu)
        top.insert(db.CellInstArray(cells[macro["master"]].cell_index(), transform))
    layout.write(str(path))


def run_kit_drc(run_drc, gds, top_name, run_dir, cores):
    if run_dir.exists():
        shutil.rmtree(run_dir)
    run_dir.mkdir(parents=True)
    log_path = run_dir.with_suffix(".log")

    # The kit's decks take their thread count from --density_thr and default to every core.
    # In deep mode a report keeps one marker for all instances of a cell with one example placement, so
    # the markers of 128 columns along an abutted edge showed as 10. Flat mode reports each where it is.
    # The extra rules are left out because flat they did not finish in 8 minutes on one macro alone, and
    # in deep mode they marked nothing on an abutted pair. Density needs the chip's fill, so it is left out too.
    command = [sys.executable, str(run_drc), f"--path={gds}", f"--topcell={top_name}", f"--run_dir={run_dir}",
               f"--mp={cores}", "--density_thr=1", "--run_mode=flat", "--no_density", "--disable_extra_rules"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start

    # Exit 1 only means markers, while a failed table is logged and left out of the merged report
    text = log_path.read_text(errors="replace")
    if result.returncode not in (0, 1) or "Traceback" in text or "generated an exception" in text:
        raise CheckError(f"kit DRC failed on {gds.name}, see {log_path}")
    table_logs = list(run_dir.glob(f"{gds.stem}_*.log"))
    unfinished = [table_log.name for table_log in table_logs
                  if "completed in" not in table_log.read_text(errors="replace")]
    if not table_logs or unfinished:
        raise CheckError(f"unfinished tables in {run_dir}: {' '.join(sorted(unfinished))}")
    reports = list(run_dir.glob("*.lyrdb"))
    if len(reports) != 1:
        raise CheckError(f"{len(reports)} reports instead of one in {run_dir}")
    return reports[0], seconds


def value_box(value):
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    if value.is_text():
        return value.text().bbox()
    return None


def flat_markers(report_path):
    report = rdb.ReportDatabase("")
    report.load(str(report_path))
    top_name = report.top_cell_name
    to_top = {}

    def transforms(cell_id):
        if cell_id not in to_top:
            cell = report.cell_by_id(cell_id)
            references = list(cell.each_reference())
            if cell.name() == top_name or not references:
                to_top[cell_id] = [db.DCplxTrans()]
            else:
                to_top[cell_id] = [parent * reference.trans
                                   for reference in references
                                   for parent in transforms(reference.parent_cell_id)]
        return to_top[cell_id]

    markers = []
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        box = db.DBox()
        for value in item.each_value():
            value_bbox = value_box(value)
            if value_bbox is not None:
                box += value_bbox
        if box.empty():
            raise CheckError(f"a {rule} marker in {report_path} has no shape")
        for transform in transforms(item.cell_id()):
            markers.append((rule, transform * box))
    return markers


def facing_band(pair, band):
    first, second = (macro["box"] for macro in pair)
    x_overlap = min(first.right, second.right) - max(first.left, second.left)
    y_overlap = min(first.top, second.top) - max(first.bottom, second.bottom)
    if x_overlap > 0 and y_overlap <= 0:
        lower, upper = sorted((first, second), key=lambda box: box.bottom)
        gap = upper.bottom - lower.top
        box = db.DBox(max(first.left, second.left), lower.top - band, min(first.right, second.right), upper.bottom + band)
    elif y_overlap > 0 and x_overlap <= 0:
        left, right = sorted((first, second), key=lambda box: box.left)
        gap = right.left - left.right
        box = db.DBox(left.right - band, max(first.bottom, second.bottom), right.left + band, min(first.top, second.top))
    else:
        raise CheckError(f"{pair[0]['name']} and {pair[1]['name']} do not face each other across a gap")
    return box, gap


def marker_key(rule, box):
    return (rule, round(box.left * 1000), round(box.bottom * 1000), round(box.right * 1000), round(box.top * 1000))


def band_counter(markers, band):
    return collections.Counter(marker_key(rule, box) for rule, box in markers if box.touches(band))


def by_rule(counter):
    rules = collections.Counter()
    for key, count in counter.items():
        rules[key[0]] += count
    return rules


def check(arguments):
    out_dir = Path(arguments.out) / (Path(arguments.case).stem if arguments.case else "floorplan")
    out_dir.mkdir(parents=True, exist_ok=True)
    run_drc, sram_gds = kit_paths()
    pairs = facing_macros(arguments.odb, arguments.case, out_dir)
    drc_seconds = 0.0

    # Each master alone, at the origin in R0
    lone_markers = {}
    for master in sorted({macro["master"] for pair in pairs.values() for macro in pair}):
        gds = out_dir / f"alone_{master}.gds"
        top_name = "alone"
        write_gds(gds, top_name, [{"name": master, "master": master, "orientation": "R0", "origin": (0.0, 0.0)}], sram_gds)
        report, seconds = run_kit_drc(run_drc, gds, top_name, out_dir / f"alone_{master}", arguments.cores)
        drc_seconds += seconds
        lone_markers[master] = flat_markers(report)
        print(f"{master} alone: {len(lone_markers[master])} markers, {seconds:.0f} s")

    # Each facing pair at its placed location
    edge_total = collections.Counter()
    band_total = collections.Counter()
    gaps = []
    for index, pair in pairs.items():
        band, gap = facing_band(pair, arguments.band)
        gaps.append(gap)
        top_name = f"facing_{index}"
        gds = out_dir / f"{top_name}.gds"
        write_gds(gds, top_name, pair, sram_gds)
        report, seconds = run_kit_drc(run_drc, gds, top_name, out_dir / top_name, arguments.cores)
        drc_seconds += seconds

        pair_markers = flat_markers(report)
        placed_lone_markers = [(rule, placed_transform(macro) * box)
                               for macro in pair
                               for rule, box in lone_markers[macro["master"]]]
        found = band_counter(pair_markers, band)
        own = band_counter(placed_lone_markers, band)
        edge = found - own

        # Beyond the band the pair should repeat the lone macro's markers exactly
        everywhere = db.DBox(-1e9, -1e9, 1e9, 1e9)
        elsewhere = sum((band_counter(pair_markers, everywhere) - band_counter(placed_lone_markers, everywhere)
                         - edge).values())
        band_total += by_rule(found)
        edge_total += by_rule(edge)

        print(f"pair {index}: {pair[0]['name']} {pair[0]['orientation']} and {pair[1]['name']} {pair[1]['orientation']}, "
              f"gap {gap:.3f} um, band {band}, {len(pair_markers)} markers, {elsewhere} new outside the band, "
              f"{seconds:.0f} s")
        found_rules = by_rule(found)
        own_rules = by_rule(own)
        edge_rules = by_rule(edge)
        if not found_rules and not own_rules:
            print("  no marker in the band")
        for rule in sorted(set(found_rules) | set(own_rules)):
            print(f"  {rule:24s} in band {found_rules[rule]:6d}  alone {own_rules[rule]:6d}  edge {edge_rules[rule]:6d}")

    figures = (f"{len(pairs)} facing pairs, gap {min(gaps):.3f} to {max(gaps):.3f} um, band {arguments.band} um, "
               f"kit DRC {drc_seconds:.0f} s")
    if edge_total:
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(edge_total.items()))
        print(f"FAIL {CHECK}: markers in the band that the macro alone does not have: {listed} ({figures})")
        return 1
    listed = ", ".join(f"{rule} {count}" for rule, count in sorted(band_total.items())) or "none"
    print(f"PASS {CHECK}: no marker in the band beyond the macro's own ({listed}) ({figures})")
    return 0


def main():
    sys.stdout.reconfigure(line_buffering=True)
    arguments = parse_arguments()
    try:
        return check(arguments)
    except Exception as error:
        print(f"FAIL {CHECK}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
