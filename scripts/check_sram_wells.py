import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

MARGIN_UM = 20.0
DECK = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run_deck(work_dir, name):
    gds = os.path.join(work_dir, f"{name}.gds")
    report = os.path.join(work_dir, f"{name}.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", DECK, "-rd", f"input={gds}", "-rd", f"report={report}",
               "-rd", f"top_cell={name}", "-rd", f"topcell={name}", "-rd", "thr=1", "-rd", "threads=1",
               "-rd", "run_mode=deep", "-rd", "log=/dev/null", "-rd", "no_recommended=false",
               "-rd", "no_feol=true", "-rd", "no_beol=true", "-rd", "no_offgrid=true", "-rd", "no_angle=true",
               "-rd", "no_pin=true", "-rd", "no_forbidden=true", "-rd", "tables=nwell nbulay"]
    with open(os.path.join(work_dir, f"{name}.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not os.path.exists(report):
        return name, None
    text = open(report).read()
    if "NW.b1" not in text:
        return name, None
    markers = re.findall(r"<item>.*?<category>'?([^<']+)'?</category>", text, re.S)
    return name, markers


def main():
    if len(sys.argv) != 3:
        fail("usage: check_sram_wells.py GDS WORK_DIR")
    gds_path, work_dir = sys.argv[1:]
    if not os.path.isfile(DECK):
        fail(f"deck {DECK} not found")
    if not os.path.isfile(gds_path):
        fail(f"GDS {gds_path} not found")
    os.makedirs(work_dir, exist_ok=True)

    # CLIPS
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    margin = int(MARGIN_UM / layout.dbu)
    names = []
    for index, instance in enumerate(top.each_inst()):
        cell = layout.cell(instance.cell_index)
        if not cell.name.startswith("RM_IHPSG13_"):
            continue
        box = instance.bbox().enlarged(margin, margin)
        clip = layout.clip(top.cell_index(), box)
        name = f"sram{len(names)}_{cell.name}"
        layout.cell(clip).name = name
        options = db.SaveLayoutOptions()
        options.add_cell(clip)
        layout.write(os.path.join(work_dir, f"{name}.gds"), options)
        corner = instance.bbox()
        names.append((name, corner.left * layout.dbu, corner.bottom * layout.dbu))
    if len(names) != 12:
        fail(f"found {len(names)} SRAM instances in {gds_path}, expected 12")

    # DECK
    failures = 0
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = dict(pool.map(lambda entry: run_deck(work_dir, entry[0]), names))
    for name, x, y in names:
        markers = results[name]
        if markers is None:
            print(f"FAIL {name} at ({x:.2f}, {y:.2f}): the deck did not run or wrote no NW.b1 result")
            failures += 1
        elif markers:
            counts = {rule: markers.count(rule) for rule in sorted(set(markers))}
            print(f"FAIL {name} at ({x:.2f}, {y:.2f}): {counts}")
            failures += 1
        else:
            print(f"pass {name} at ({x:.2f}, {y:.2f}): no N-well marker")
    if failures:
        sys.exit(1)
    print("PASS N-wells around the SRAMs")


if __name__ == "__main__":
    main()
