#!/usr/bin/env python3
"""Usage: check_floorplan.py [--target base|compact|uhd] [--report-utilization]
       [--pins-from DEF] [--pin-order-from DEF] [--spares NEED]
       CONFIG_MK DEF LEF...

--target picks the targets that the layout is held to, the base's by default;
--report-utilization prints the utilization with no bound, for a grade whose
netlist was synthesized at another period on the fixed outline;
--pins-from DEF asks every pin to stand where that DEF has it, with the same
layer and shape, for a grade that takes another's place in the chip;
--pin-order-from DEF asks every pin to be on the edge that DEF has it on and
in the same order along it, for a derivative with an outline of its own;
--spares NEED asks each item of a trial change's need, one a line as
"item master clock x y" (clock "-" for a gate, place in um), to find two
spare cells of its master, and for a flop of its clock domain, within
150 um of its place, no spare serving two items, and counts the layout's
spares by master and by clock domain.
CONFIG_MK is read with the files that it includes."""

import os
import re
import sys
from collections import defaultdict

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
UHD_SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# strips from the top of each column, with the orientation that faces the
# pins to their channel (N for pins down, FS for pins up)
WEST_COLUMN = [("lb0", "N"), ("lb1", "FS"), ("lb2", "N"), ("lb3", "FS"), ("cr2", "N")]
EAST_COLUMN = [("cd0", "N"), ("cd1", "FS"), ("cr0", "N"), ("cr1", "FS"), ("cd2", "N")]

# Global placement leaves cells unlegalized, and its repair drops buffers
# along nets that cross an SRAM. Beyond this share of cells on the SRAMs the
# placer did not see them as blocked.
MAX_ON_SRAM_PCT = 0.5

ASPECT_RATIO = (1.55, 1.65)

# Targets by form. The compact derivative is held to fixed figures and its
# core is taken from the DEF's rows, so that nothing it is measured against
# comes from the configuration under check.
BASE_DIE_UM2 = 3997292.0
TARGETS = {
    "base": {
        # 54 % at the floorplan; scan flops, port buffers and placement
        # repair may add up to 6 points by the end of global placement
        "utilization_pct": (50.0, 60.0),
        "channel_um": ((100.0, 197.8),) * 3,
        "middle_channel_widest": False,
        "core_from_rows": False,
        "column_x_um": None,
        "max_die_um2": None,
        "die_ratio": None,
        "min_central_um": None,
        "min_south_pitch_um": None,
        "sram": SRAM,
        "die_um2": None,
    },
    "compact": {
        # 68 % at the floorplan, about 73 % after global placement
        "utilization_pct": (70.0, 77.0),
        "channel_um": ((125.0, 140.0), (150.0, 165.0), (100.0, 110.0)),
        "middle_channel_widest": True,
        "core_from_rows": True,
        "column_x_um": (30.24, 1434.72),
        "max_die_um2": 0.8 * BASE_DIE_UM2,
        "die_ratio": (1.55, 1.65),
        "min_central_um": 600.0,
        "min_south_pitch_um": 5.76,
        "sram": SRAM,
        "die_um2": None,
    },
    # The UHD derivative's outline is its own, fixed at its RTL freeze:
    # about 51 % at the floorplan, about 53 % after global placement.
    "uhd": {
        "utilization_pct": (50.0, 57.0),
        "channel_um": ((95.0, 102.0), (128.0, 137.0), (72.0, 80.0)),
        "middle_channel_widest": True,
        "core_from_rows": True,
        "column_x_um": (30.24, 2398.56),
        "max_die_um2": None,
        "die_ratio": (1.55, 1.65),
        "min_central_um": 1500.0,
        # the base's 6.0 um, on the 0.48 um tracks
        "min_south_pitch_um": 5.76,
        "sram": UHD_SRAM,
        "die_um2": (6620000.0, 6620700.0),
    },
}
# rounding of pin places
PITCH_TOLERANCE_UM = 0.01

WEST_PORTS = ("pix_clk", "pix_rst_n", "in_")
EAST_PORTS = ("out_",)
SOUTH_PORTS = ("hclk", "hresetn", "ahb_", "test_mode", "scan_en", "scan_in", "scan_out")
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
GRID_LAYERS = ("Metal1", "Metal5", "TopMetal1")
SUPPLY_PIN_LAYER = "TopMetal1"

# chains by clock port; the hclk chain is the last one
CHAIN_CLOCKS = {**{k: "pix_clk" for k in range(8)}, 8: "hclk"}

# Each item of a trial change keeps a second spare in reach, for when a
# neighbouring item takes its nearest or routes hem it in; the reach (um) is
# the one the spare plan places its groups by, so that the two agree.
SPARES_PER_NEED = 2
SPARE_REACH_UM = 150.0
# spare cells by group kind; a register group's kind names its flops' clock
# domain and a generic group's flops are on pix_clk
SPARE_NAME = re.compile(r"spare_(?:register_(hclk|pix_clk|gated)|arithmetic|generic)_\d+_\w+_\d+$")
SPARE_TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi", "sg13g2_antennanp")
FLOP_PREFIXES = ("sg13g2_sdf", "sg13g2_df")
# clock domains by the clock that a need names
NEED_CLOCK_DOMAINS = {"hclk": "hclk", "pix_clk": "pix_clk", "u_smoother.u_clock_gate.u_cell": "gated"}
# need items short of spares that are named, the rest only counted
SPARE_FAIL_ITEMS = 10

failures = []


def fail(message):
    failures.append(message)


def read_settings(path):
    """export lines of a make include, after those of the files it includes
    from its own folder, so that a later setting wins"""
    settings = {}
    for line in open(path):
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        if re.match(r"\s*-?include\s", line):
            fail(f"{path}: cannot follow '{line.strip()}'")
            continue
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def pin_shapes(path):
    """each signal pin's layer, shape and place in a DEF"""
    _, found = sections(path)
    shapes = {}
    for words in found["PINS"]:
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        shapes[words[1]] = " ".join(words[words.index("LAYER"):]) if "LAYER" in words else None
    return shapes


def pin_edges(path):
    """each signal pin's edge of the die, and its place along the edge"""
    header, found = sections(path)
    if "UNITS" not in header or "DIEAREA" not in header:
        return {}
    dbu = float(header["UNITS"][0][3])
    die = [int(v) / dbu for v in header["DIEAREA"][0][2:8] if v.lstrip("-").isdigit()]
    edges = {}
    for words in found["PINS"]:
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        where = placement(words)
        if where is None:
            edges[words[1]] = (None, 0.0)
            continue
        x, y = where[0] / dbu, where[1] / dbu
        if x <= die[0] + 1.0:
            edges[words[1]] = ("west", -y)
        elif x >= die[2] - 1.0:
            edges[words[1]] = ("east", -y)
        elif y <= die[1] + 1.0:
            edges[words[1]] = ("south", x)
        elif y >= die[3] - 1.0:
            edges[words[1]] = ("north", x)
        else:
            edges[words[1]] = (None, 0.0)
    return edges


def read_lefs(paths):
    """Sizes of the masters and sites, and directions of the masters' pins."""
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and len(words) == 2):
                master = words[1]
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    return sizes, directions


def sections(path):
    """The DEF's statements grouped by section, each statement a list of words."""
    found = defaultdict(list)
    header = {}
    current = None
    statement = []
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if current is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"):
                current = words[0]
                continue
            if words[0] in ("UNITS", "DIEAREA", "ROW"):
                header.setdefault(words[0], []).append(words)
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
            continue
        for word in words:
            if word == ";":
                if statement:
                    found[current].append(statement)
                statement = []
            else:
                statement.append(word)
    return header, found


def placement(words):
    """(x, y, orientation) of a statement with + PLACED or + FIXED."""
    for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            return int(words[at + 2]), int(words[at + 3]), words[at + 5]
    return None


def read_need(path):
    """(item, master, clock, x, y) a line of a trial change's need"""
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: cannot read the need ({getattr(error, 'strerror', None) or error})")
        return []
    need = []
    listed = 0
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        listed += 1
        try:
            item, master, clock, x, y = words
            x, y = float(x), float(y)
        except ValueError:
            fail(f"{path}:{number}: malformed need line '{line.strip()}'")
            continue
        if clock != "-" and clock not in NEED_CLOCK_DOMAINS:
            fail(f"{path}:{number}: clock {clock} of {item} is in no known domain")
            continue
        need.append((item, master, clock, x, y))
    if not listed:
        fail(f"{path} lists no need")
    return need


def spare_domain(name, master):
    """clock domain of a spare flop, None for any other cell"""
    if not master.startswith(FLOP_PREFIXES):
        return None
    match = SPARE_NAME.match(name)
    if match and match.group(1):
        return match.group(1)
    return "pix_clk" if name.startswith("spare_generic_") else None


def match_slots(adjacency):
    """Maximum matching of slots to spares by augmenting paths; adjacency
    lists each slot's spares, nearest first. Returns the owner slot of each
    matched spare."""
    owner = {}
    for start in range(len(adjacency)):
        seen = set()
        # the path so far: each frame's last tried spare is owned by the slot
        # of the frame above it
        stack = [[start, 0]]
        while stack:
            frame = stack[-1]
            slot, at = frame
            if at == len(adjacency[slot]):
                stack.pop()
                continue
            frame[1] += 1
            spare = adjacency[slot][at]
            if spare in seen:
                continue
            seen.add(spare)
            if spare in owner:
                stack.append([owner[spare], 0])
                continue
            for slot, at in stack:
                owner[adjacency[slot][at - 1]] = slot
            break
    return owner


def check_spares(path, layout, components, dbu):
    """Each need item's spares within reach, as a b-matching per class of
    master and clock domain."""
    spares = {}
    for name, (master, where) in components.items():
        if name.startswith("spare_") and master not in SPARE_TIE_MASTERS:
            spares[name] = (master, spare_domain(name, master), where)
    need = read_need(path)
    if not spares:
        fail(f"{layout} has no spare cells")
    if not spares or not need:
        return
    by_master = defaultdict(int)
    by_domain = defaultdict(int)
    for master, domain, _ in spares.values():
        by_master[master] += 1
        if master.startswith(FLOP_PREFIXES):
            by_domain[domain or "-"] += 1
    print(f"spares in the layout: {len(spares)} cells, "
          + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    print("spare flops in the layout by clock domain: "
          + (", ".join(f"{domain} {count}" for domain, count in sorted(by_domain.items())) or "none"))

    classes = defaultdict(list)
    for item in need:
        classes[(item[1], item[2])].append(item)
    short = []
    for (master, clock), items in sorted(classes.items()):
        domain = NEED_CLOCK_DOMAINS.get(clock)
        # a gate takes any spare of its master, a flop only one of its domain
        pool = [(name, where) for name, (spare_master, spare_clock, where) in sorted(spares.items())
                if spare_master == master and (domain is None or spare_clock == domain)]
        placed = [(name, where[0] / dbu, where[1] / dbu) for name, where in pool if where is not None]
        reach = []
        for _, _, _, x, y in items:
            near = sorted((((sx - x) ** 2 + (sy - y) ** 2) ** 0.5, name) for name, sx, sy in placed)
            reach.append(near)
        adjacency = [[name for distance, name in near if distance <= SPARE_REACH_UM]
                     for near in reach for _ in range(SPARES_PER_NEED)]
        owner = match_slots(adjacency)
        served = defaultdict(int)
        for slot in owner.values():
            served[slot // SPARES_PER_NEED] += 1
        slots = SPARES_PER_NEED * len(items)
        print(f"spares {master} {clock}: need {len(items)}, {len(pool)} in the layout, "
              f"{len(owner)} of {slots} within {SPARE_REACH_UM:g} um")
        if len(owner) < slots:
            fail(f"spares {master} {clock}: {len(owner)} of {slots} within {SPARE_REACH_UM:g} um")
        for index, (item, _, _, x, y) in enumerate(items):
            if served[index] < SPARES_PER_NEED:
                short.append((item, master, clock, x, y, served[index], reach[index], domain))

    for item, master, clock, x, y, got, near, domain in short[:SPARE_FAIL_ITEMS]:
        within = sum(1 for distance, _ in near if distance <= SPARE_REACH_UM)
        detail = f"{got} of {SPARES_PER_NEED} spares within {SPARE_REACH_UM:g} um"
        if not near:
            detail += ", no spare of its class in the layout"
        elif within > got:
            detail += f", {within - got} more of its class within reach serve other items"
        elif len(near) > got:
            detail += f", the next of its class stands {near[got][0]:.1f} um away"
        else:
            detail += f", {len(near)} of its class in the layout"
        if domain is not None:
            others = sum(1 for spare_master, spare_clock, where in spares.values()
                         if spare_master == master and spare_clock != domain and where is not None
                         and ((where[0] / dbu - x) ** 2 + (where[1] / dbu - y) ** 2) ** 0.5 <= SPARE_REACH_UM)
            if others:
                detail += f", {others} on other clocks within reach"
        fail(f"spare for {item} ({master} {clock}) at {x:.1f} {y:.1f}: {detail}")
    if len(short) > SPARE_FAIL_ITEMS:
        fail(f"spares: {len(short) - SPARE_FAIL_ITEMS} more need items short of spares")


def main(argv):
    report_only = "--report-utilization" in argv
    argv = [word for word in argv if word != "--report-utilization"]
    options = {"--target": "base", "--pins-from": None, "--pin-order-from": None, "--spares": None}
    for option in options:
        if option in argv:
            at = argv.index(option)
            if at + 1 >= len(argv):
                print(__doc__)
                return 2
            options[option] = argv[at + 1]
            argv = argv[:at] + argv[at + 2:]
    if options["--target"] not in TARGETS or len(argv) < 4:
        print(__doc__)
        return 2
    target = TARGETS[options["--target"]]
    global SRAM
    SRAM = target["sram"]
    pins_from = options["--pins-from"]
    order_from = options["--pin-order-from"]
    settings = read_settings(argv[1])
    sizes, directions = read_lefs(argv[3:])
    header, found = sections(argv[2])
    if "UNITS" not in header or "DIEAREA" not in header or "ROW" not in header:
        print(f"FAIL {argv[2]} has no units, die area or rows")
        return 1
    dbu = float(header["UNITS"][0][3])

    # outline and routing settings
    core = [float(v) for v in settings.get("CORE_AREA", "").split()]
    if len(core) != 4:
        fail("CORE_AREA is not set as four numbers")
        core = [0.0, 0.0, 1.0, 1.0]
    core_llx, core_lly, core_urx, core_ury = core
    core_area = (core_urx - core_llx) * (core_ury - core_lly)
    aspect = (core_urx - core_llx) / (core_ury - core_lly)
    if not ASPECT_RATIO[0] <= aspect <= ASPECT_RATIO[1]:
        fail(f"core aspect ratio {aspect:.3f} lies outside {ASPECT_RATIO}")
    if settings.get("MAX_ROUTING_LAYER") != "Metal5":
        fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, signals end on Metal5")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        fail(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, not a signal layer")
    die = [int(v) / dbu for v in header["DIEAREA"][0][2:8] if v.lstrip("-").isdigit()]
    die_urx, die_ury = die[2], die[3]

    rows = [(int(words[3]) / dbu, int(words[4]) / dbu) for words in header["ROW"]]
    if min(x for x, _ in rows) < core_llx - 0.01 or min(y for _, y in rows) < core_lly - 0.01:
        fail("rows start outside CORE_AREA")

    # outline of the layout itself
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    die_ratio = (die[2] - die[0]) / (die[3] - die[1])
    if target["max_die_um2"] is not None:
        print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {die_area:.0f} um2, {die_ratio:.3f}:1")
        if die_area > target["max_die_um2"]:
            fail(f"die area {die_area:.0f} um2 is more than {target['max_die_um2']:.0f} um2")
    if target["die_um2"] is not None:
        low, high = target["die_um2"]
        print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {die_area:.0f} um2, {die_ratio:.3f}:1")
        if not low <= die_area <= high:
            fail(f"die area {die_area:.0f} um2 lies outside {low:.0f} to {high:.0f} um2")
    if target["die_ratio"] is not None and not target["die_ratio"][0] <= die_ratio <= target["die_ratio"][1]:
        fail(f"die ratio {die_ratio:.3f} lies outside {target['die_ratio']}")

    # core as the rows cover it
    if target["core_from_rows"]:
        heights = {sizes.get(words[2], (0.0, 0.0))[1] for words in header["ROW"]}
        if len(heights) != 1 or 0.0 in heights:
            fail(f"rows of sites {sorted({words[2] for words in header['ROW']})} have no single height in the LEFs")
        else:
            core_llx = min(x for x, _ in rows)
            core_lly = min(y for _, y in rows)
            core_urx = max(int(words[3]) + int(words[7]) * int(words[11]) for words in header["ROW"]) / dbu
            core_ury = max(y for _, y in rows) + heights.pop()
            core_area = (core_urx - core_llx) * (core_ury - core_lly)

    # components
    components = {}
    for words in found["COMPONENTS"]:
        where = placement(words)
        components[words[1]] = (words[2], where)
    unplaced = [name for name, (_, where) in components.items() if where is None]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    missing = sorted({master for master, _ in components.values() if master not in sizes})
    if missing:
        fail(f"masters without a LEF: {missing}")

    cell_area = 0.0
    for master, _ in components.values():
        if master in sizes and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            width, height = sizes[master]
            cell_area += width * height
    utilization = 100.0 * cell_area / core_area
    print(f"utilization {utilization:.1f} %")
    bounds = target["utilization_pct"]
    if not report_only and not bounds[0] <= utilization <= bounds[1]:
        fail(f"utilization {utilization:.1f} % lies outside {bounds} %")

    # SRAM columns and orientations
    srams = {}
    for name, (master, where) in components.items():
        if master != SRAM:
            continue
        match = re.search(r"u_sram_(lb|cd|cr)(\d)", name)
        if not match or where is None:
            fail(f"SRAM {name} has no place in the floorplan")
            continue
        srams[match.group(1) + match.group(2)] = (name, where[0] / dbu, where[1] / dbu, where[2])
    sram_width, sram_height = sizes.get(SRAM, (0.0, 0.0))
    site = 0.48
    column_x = target["column_x_um"] or (core_llx, core_urx - sram_width)
    for side, column, expected_x in zip(("west", "east"), (WEST_COLUMN, EAST_COLUMN), column_x):
        previous_y = None
        strips = []
        for key, orientation in column:
            if key not in srams:
                fail(f"SRAM {key} is missing")
                continue
            name, x, y, placed = srams[key]
            strips.append((y, placed))
            if abs(x - expected_x) > site:
                fail(f"{name} stands at x {x:.2f}, its column at {expected_x:.2f}")
            if placed != orientation:
                fail(f"{name} is turned {placed}, its pins need {orientation}")
            if previous_y is not None and y >= previous_y:
                fail(f"{name} is not below the SRAM above it in its column")
            previous_y = y
        if len(strips) == 5:
            tops = [y + sram_height for y, _ in strips]
            channels = [strips[0][0] - tops[1], strips[2][0] - tops[3], strips[4][0] - core_lly]
            for number, (width, (low, high)) in enumerate(zip(channels, target["channel_um"]), 1):
                if not low <= width <= high:
                    fail(f"channel {number} is {width:.2f} um wide, the plan allows {low:g} to {high:g}")
            if target["middle_channel_widest"]:
                print(f"{side} channels " + " ".join(f"{width:.2f}" for width in channels) + " um")
                if channels[1] <= channels[0]:
                    fail(f"{side} channel 2 is {channels[1]:.2f} um wide, no wider than channel 1 at {channels[0]:.2f}")
    if len(srams) != 10:
        fail(f"found {len(srams)} SRAMs, the floorplan has places for 10")

    inside = defaultdict(int)
    for name, (master, where) in components.items():
        if master == SRAM or where is None or master not in sizes:
            continue
        width, height = sizes[master]
        x, y = where[0] / dbu + width / 2, where[1] / dbu + height / 2
        for sram, sram_x, sram_y, _ in srams.values():
            if sram_x < x < sram_x + sram_width and sram_y < y < sram_y + sram_height:
                inside[sram] += 1
    on_srams = 100.0 * sum(inside.values()) / max(1, len(components) - len(srams))
    if on_srams > MAX_ON_SRAM_PCT:
        fail(f"{on_srams:.2f} % of the cells stand on SRAMs, more than {MAX_ON_SRAM_PCT} %")
    halos = {words[words.index("COMPONENT") + 1] for words in found["BLOCKAGES"] if "COMPONENT" in words}
    for sram, *_ in srams.values():
        if sram not in halos:
            fail(f"{sram} has no halo")
    mouths = [words for words in found["BLOCKAGES"] if "PLACEMENT" in words and "PARTIAL" in words]
    if len(mouths) < 6:
        fail(f"{len(mouths)} channel mouths have a density limit, 6 should")

    # pins by edge, centred on channel 2 at the sides and between the columns at the south
    if len(srams) == 10:
        w2 = (srams["lb3"][2] + sram_height, srams["lb2"][2])
        e2 = (srams["cr1"][2] + sram_height, srams["cr0"][2])
        central = (srams["lb0"][1] + sram_width, srams["cd0"][1])
    else:
        w2 = e2 = central = (0.0, 0.0)
    if target["min_central_um"] is not None:
        print(f"central area {central[1] - central[0]:.2f} um wide")
        if central[1] - central[0] < target["min_central_um"]:
            fail(f"central area is {central[1] - central[0]:.2f} um wide, less than {target['min_central_um']} um")
    for words in found["PINS"]:
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        where = placement(words)
        if use in ("POWER", "GROUND"):
            if layer != SUPPLY_PIN_LAYER:
                fail(f"supply pin {name} is on {layer}, not {SUPPLY_PIN_LAYER}")
            continue
        if where is None:
            fail(f"pin {name} is not placed")
            continue
        if layer not in SIGNAL_LAYERS:
            fail(f"pin {name} is on {layer}")
        x, y = where[0] / dbu, where[1] / dbu
        port = re.sub(r"\\?\[.*", "", name)
        if port.startswith(WEST_PORTS):
            if x > 1.0 or not w2[0] <= y <= w2[1]:
                fail(f"pin {name} at {x:.1f} {y:.1f} is not on the west edge beside channel W2")
        elif port.startswith(EAST_PORTS):
            if x < die_urx - 1.0 or not e2[0] <= y <= e2[1]:
                fail(f"pin {name} at {x:.1f} {y:.1f} is not on the east edge beside channel E2")
        elif port.startswith(SOUTH_PORTS):
            if y > 1.0 or not central[0] <= x <= central[1]:
                fail(f"pin {name} at {x:.1f} {y:.1f} is not on the south edge between the SRAM columns")
        else:
            fail(f"pin {name} has no edge in the floorplan")

    if pins_from is not None:
        reference = pin_shapes(pins_from)
        own = pin_shapes(argv[2])
        if not reference:
            fail(f"{pins_from} has no signal pins")
        for name in sorted(set(reference) | set(own)):
            if reference.get(name) != own.get(name):
                fail(f"pin {name} differs from {pins_from}: {own.get(name)} against {reference.get(name)}")

    # pin order along each edge: west and east from the top, south and north
    # from the left
    if order_from is not None:
        reference = pin_edges(order_from)
        own = pin_edges(argv[2])
        if not reference:
            fail(f"{order_from} has no placed signal pins")
        edge_of = {name: own.get(name, (None, 0.0))[0] for name in set(own) | set(reference)}
        reference_edge_of = {name: reference.get(name, (None, 0.0))[0] for name in edge_of}
        for name in sorted(edge_of):
            if edge_of[name] != reference_edge_of[name]:
                fail(f"pin {name} is on the {edge_of[name] or 'no'} edge, "
                     f"{order_from} has it on the {reference_edge_of[name] or 'no'} edge")
        shared = {name for name in edge_of if edge_of[name] and edge_of[name] == reference_edge_of[name]}
        for edge in ("west", "east", "south", "north"):
            names = sorted((name for name in shared if edge_of[name] == edge), key=lambda name: own[name][1])
            expected = sorted((name for name in shared if edge_of[name] == edge), key=lambda name: reference[name][1])
            for position, (name, other) in enumerate(zip(names, expected), 1):
                if name != other:
                    fail(f"{edge} edge has {name} as pin {position}, {order_from} has {other} there")
                    break

    if target["min_south_pitch_um"] is not None:
        south = sorted(x for edge, x in pin_edges(argv[2]).values() if edge == "south")
        pitch = min((b - a for a, b in zip(south, south[1:])), default=0.0)
        print(f"south edge: {len(south)} pins, {pitch:.2f} um apart at least")
        if pitch < target["min_south_pitch_um"] - PITCH_TOLERANCE_UM:
            fail(f"south pins are {pitch:.2f} um apart, less than {target['min_south_pitch_um']} um")

    # supply grid: straps on its own layers, vias and their patches between them,
    # and no shape on TopMetal2
    grid_layers = set()
    for words in found["SPECIALNETS"]:
        for at, word in enumerate(words[:-2]):
            if word not in ("ROUTED", "NEW", "FIXED", "COVER"):
                continue
            layer, width = words[at + 1], words[at + 2]
            if layer == "TopMetal2":
                fail(f"supply net {words[1]} has a shape on TopMetal2")
                break
            # patches that join split via landings are not straps
            if words[at + 3:at + 6] == ["+", "SHAPE", "DRCFILL"]:
                continue
            if width.isdigit() and int(width) > 0:
                grid_layers.add(layer)
    if grid_layers != set(GRID_LAYERS):
        fail(f"supply straps lie on {sorted(grid_layers)}, the grid has {list(GRID_LAYERS)}")

    # nets: drivers and loads by pin
    pin_net = {}
    net_pins = {}
    for words in found["NETS"]:
        name = words[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        net_pins[name] = pins
        for instance, pin in pins:
            pin_net[(instance, pin)] = name
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and words[at + 1] not in SIGNAL_LAYERS:
                fail(f"net {name} is routed on {words[at + 1]}")
                break

    def driver(net):
        for instance, pin in net_pins.get(net, []):
            if instance == "PIN":
                continue
            master = components.get(instance, ("", None))[0]
            if directions.get(master, {}).get(pin) == "OUTPUT":
                return instance, master
        return None, None

    def clock_of(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(50):
            if net is None:
                return None
            ports = [pin for owner, pin in net_pins.get(net, []) if owner == "PIN"]
            source, master = driver(net)
            if source is None:
                return ports[0] if ports else None
            if master.startswith(("sg13g2_buf", "sg13g2_inv")):
                net = pin_net.get((source, "A"))
            elif "lgcp" in master:
                net = pin_net.get((source, "CLK"))
            else:
                return None
        return None

    def loads(net, pin_name):
        return [instance for instance, pin in net_pins.get(net, []) if pin == pin_name and instance != "PIN"]

    def follow(net, depth=0):
        """The next scan flop or the scan output behind a net, through buffers."""
        ports = [p for o, p in net_pins.get(net, []) if o == "PIN" and p.startswith("scan_out")]
        if ports:
            return "port", ports[0]
        flops = loads(net, "SCD")
        if len(flops) == 1:
            return "flop", flops[0]
        if flops or depth > 3:
            return None
        for buffer in loads(net, "A"):
            if components[buffer][0].startswith("sg13g2_buf"):
                step = follow(pin_net.get((buffer, "X")), depth + 1)
                if step:
                    return step
        return None

    # scan chains from scan_in[k] to scan_out[k], through buffers
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("sg13g2_sdf")}
    if not scan_flops:
        fail("no scan flops in the design")
    chained = set()
    chain_count = 0
    for port_net, pins in net_pins.items():
        for owner, pin in pins:
            match = re.match(r"scan_in\\?\[(\d+)\\?\]$", pin) if owner == "PIN" else None
            if not match:
                continue
            chain = int(match.group(1))
            chain_count += 1
            net = port_net
            members = []
            end_port = None
            for _ in range(len(scan_flops) + 20):
                step = follow(net)
                if step is None:
                    fail(f"scan chain {chain} breaks at net {net}")
                    break
                kind, target = step
                if kind == "port":
                    end_port = target
                    break
                members.append(target)
                net = pin_net.get((target, "Q"))
            if end_port is None:
                continue
            end = re.search(r"(\d+)", end_port).group(1)
            if int(end) != chain:
                fail(f"scan chain {chain} ends at {end_port}")
            clocks = {clock_of(flop) for flop in members}
            expected = CHAIN_CLOCKS.get(chain)
            if clocks != {expected}:
                fail(f"scan chain {chain} holds flops of {sorted(str(c) for c in clocks)}, it should hold {expected} alone")
            if members and "meta_q" in members[-1]:
                fail(f"scan chain {chain} ends on the synchronizer stage {members[-1]}")
            chained.update(members)
            print(f"chain {chain}: {len(members)} flops on {expected}")
    if chain_count != len(CHAIN_CLOCKS):
        fail(f"{chain_count} scan chains, the plan has {len(CHAIN_CLOCKS)}")
    left_out = scan_flops - chained
    if left_out:
        fail(f"{len(left_out)} scan flops are in no chain, such as {sorted(left_out)[0]}")

    if options["--spares"] is not None:
        check_spares(options["--spares"], argv[2], components, dbu)

    print(f"{sum(inside.values())} cells ({on_srams:.2f} %) stand on SRAMs before legalization")
    print(f"utilization {utilization:.1f} %, core {core_urx - core_llx:.2f} x {core_ury - core_lly:.2f} um")
    for message in failures:
        print(f"FAIL {message}")
    print(f"{len(failures)} failures" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
