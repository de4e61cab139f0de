"""Antenna ratios of a GDS by the kit's antenna deck, counted strictly.

The sign-off's antenna check is the router's (check_antennas): it sees neither the metal nor the
gates inside an SRAM macro. The kit's own antenna deck reads
the GDS, macros included, but protects a gate with any diode or driver that the whole net joins,
however high the metal that joins it. This check runs a copy of the kit's deck, written at run time
beside the report, in which a diode or a driver protects a gate at a layer only where that layer's
metal and those below it join them (Ant.b at every layer, no Ant.e). Its ratios can stand a little
over the kit's: a metal ratio (Ant.b) up to 220 against the kit's 200 may stand, and is printed as
standing. The check fails on any other marker, on a marker whose ratio it cannot read, on a deck
whose text no longer holds the lines that it changes, on a deck run that fails or leaves no report,
and on a report without every rule's category.

    antenna_gds.py GDS TOP OUT_DIR [THREADS]
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
# every category that the deck writes, found or not
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]
              + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])
# the highest metal ratio (Ant.b) that may stand
STANDING_RATIO = 220.0
# the deck run's time-out, in seconds
TIME_OUT = 3 * 3600


def fail(message):
    print(f"antenna_gds: FAIL {message}")
    sys.exit(1)


# each change: the kit's text, what it becomes, and how often the text must occur
CHANGES = [
        # the net-wide diode flag is never set, so every gate is held to Ant.b
        ("area(d) > 0.16 ? 1 : 0", "0", 1),
        # each layer's ratio is evaluated with the diodes that the same layers join ...
        ("{ var =>", '{ "d" => diode, var =>', 1),
        # ... and counts nothing where such a diode is there
        ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]
# the property that holds a rule's cumulative ratio
RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
          "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
          "TopVia2": "sum_v1_tv2"}


def strict_deck(kit_deck, deck_dir):
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new, count in CHANGES:
        found = text.count(old)
        if found != count:
            fail(f"{kit_deck} holds '{old}' {found} times, not {count}")
        text = text.replace(old, new)
    # the deck finds its rule values beside itself
    text, found = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{deck_dir}'", text)
    if found != 1:
        fail(f"{kit_deck} sets script_dir {found} times, not once")
    return text


def main(arguments):
    if len(arguments) not in (3, 4):
        fail("usage: antenna_gds.py GDS TOP OUT_DIR [THREADS]")
    gds, top, out = arguments[:3]
    # klayout reads and writes paths from its own folder
    gds = os.path.abspath(gds)
    out = os.path.abspath(out)
    threads = arguments[3] if len(arguments) == 4 else "4"
    if not os.path.isfile(gds):
        fail(f"no {gds}")
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", ""), DECK_DIR)
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no kit antenna deck {kit_deck} (PDK_ROOT)")
    os.makedirs(out, exist_ok=True)
    deck = os.path.join(out, "strict_antenna.drc")
    with open(deck, "w") as handle:
        handle.write(strict_deck(kit_deck, deck_dir))
    report = os.path.join(out, "antenna.lyrdb")
    log = os.path.join(out, "antenna_deck.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={log}"]
    print("antenna_gds: " + " ".join(command))
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=TIME_OUT)
    except FileNotFoundError:
        fail("no klayout on PATH")
    except subprocess.TimeoutExpired:
        fail(f"the deck ran over {TIME_OUT} s")
    with open(os.path.join(out, "klayout.log"), "w") as handle:
        handle.write(run.stdout)
    if run.returncode != 0:
        print(run.stdout[-2000:])
        fail(f"klayout ended with {run.returncode}")
    if not os.path.isfile(report):
        fail(f"the deck wrote no {report}")

    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"can't read {report}: {error}")
    names = {category.findtext("name", "").strip("'") for category in root.iter("category")
             if category.find("name") is not None}
    missing = [name for name in CATEGORIES if name not in names]
    if missing:
        fail(f"the report has no category {', '.join(missing)}")
    counts = {}
    standing = []
    failing = []
    items = root.find("items")
    for item in (items if items is not None else []):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        place = ""
        ratio = None
        wanted = RATIOS.get(category.split("_", 1)[-1])
        for value in item.iter("value"):
            text = value.text or ""
            found = re.match(r"polygon: \(([-\d.]+),([-\d.]+);", text)
            if found:
                place = f"gate at ({found.group(1)}, {found.group(2)})"
            if wanted and text.startswith(f"[#{wanted}] float: "):
                ratio = float(text.split(": ")[1])
        marker = f"{category} {place}" + (f", ratio {ratio:.1f}" if ratio is not None else ", no ratio read")
        if category.startswith("Ant.b_") and ratio is not None and ratio <= STANDING_RATIO:
            standing.append(marker)
        else:
            failing.append(marker)
    for category in CATEGORIES:
        print(f"antenna_gds: {category} {counts.get(category, 0)}")
    for category in sorted(set(counts) - set(CATEGORIES)):
        print(f"antenna_gds: {category} {counts[category]} (a category that the check does not know)")
    for marker in standing[:100]:
        print(f"antenna_gds:   {marker}, stands (up to {STANDING_RATIO:g})")
    for marker in failing[:200]:
        print(f"antenna_gds:   {marker}")
    if failing:
        fail(f"{len(failing)} markers in {gds} ({top}), {len(standing)} more standing")
    if standing:
        print(f"antenna_gds: PASS {gds} ({top}), {len(standing)} markers standing at a metal ratio up to "
              f"{STANDING_RATIO:g}, none above")
        return
    print(f"antenna_gds: PASS {gds} ({top}), no marker in {len(CATEGORIES)} rules")


if __name__ == "__main__":
    main(sys.argv[1:])
