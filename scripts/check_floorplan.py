#!/usr/bin/env python3
"""Usage: check_floorplan.py [--report-utilization] [--pins-from DEF] CONFIG_MK DEF LEF...

--report-utilization prints the utilization with no bound, for a grade whose
netlist was synthesized at another period on the fixed outline;
--pins-from DEF asks every pin to stand where that DEF has it, with the same
layer and shape, for a grade that takes another's place in the chip.
CONFIG_MK is read with the files that it includes."""

import os
import re
import sys
from collections import defaultdict

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# strips from the top of each column, with the orientation that faces the
# pins to their channel (N for pins down, FS for pins up)
WEST_COLUMN = [("lb0", "N"), ("lb1", "FS"), ("lb2", "N"), ("lb3", "FS"), ("cr2", "N")]
EAST_COLUMN = [("cd0", "N"), ("cd1", "FS"), ("cr0", "N"), ("cr1", "FS"), ("cd2", "N")]
MAX_CHANNEL_UM = 197.8

# Global placement leaves cells unlegalized, and its repair drops buffers
# along nets that cross an SRAM. Beyond this share of cells on the SRAMs the
# placer did not see them as blocked.
MAX_ON_SRAM_PCT = 0.5

# 54 % at the floorplan; scan flops, port buffers and placement repair may
# add up to 6 points by the end of global placement
UTILIZATION_PCT = (50.0, 60.0)
ASPECT_RATIO = (1.55, 1.65)

WEST_PORTS = ("pix_clk", "pix_rst_n", "in_")
EAST_PORTS = ("out_",)
SOUTH_PORTS = ("hclk", "hresetn", "ahb_", "test_mode", "scan_en", "scan_in", "scan_out")
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
GRID_LAYERS = ("Metal1", "Metal5", "TopMetal1")
SUPPLY_PIN_LAYER = "TopMetal1"

# chains by clock port; the hclk chain is the last one
CHAIN_CLOCKS = {**{k: "pix_clk" for k in range(8)}, 8: "hclk"}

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


def read_lefs(paths):
    """Sizes of the masters and directions of their pins."""
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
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


def main(argv):
    report_only = "--report-utilization" in argv
    argv = [word for word in argv if word != "--report-utilization"]
    pins_from = None
    if "--pins-from" in argv:
        at = argv.index("--pins-from")
        if at + 1 >= len(argv):
            print(__doc__)
            return 2
        pins_from = argv[at + 1]
        argv = argv[:at] + argv[at + 2:]
    if len(argv) < 4:
        print(__doc__)
        return 2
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
    if not report_only and not UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1]:
        fail(f"utilization {utilization:.1f} % lies outside {UTILIZATION_PCT} %")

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
    for column, expected_x in ((WEST_COLUMN, core_llx), (EAST_COLUMN, core_urx - sram_width)):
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
            for number, width in enumerate(channels, 1):
                if width > MAX_CHANNEL_UM or width < 100.0:
                    fail(f"channel {number} is {width:.2f} um wide, the plan allows 100 to {MAX_CHANNEL_UM}")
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

    print(f"{sum(inside.values())} cells ({on_srams:.2f} %) stand on SRAMs before legalization")
    print(f"utilization {utilization:.1f} %, core {core_urx - core_llx:.2f} x {core_ury - core_lly:.2f} um")
    for message in failures:
        print(f"FAIL {message}")
    print(f"{len(failures)} failures" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
